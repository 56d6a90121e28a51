# A standard cell moved to 1 um west of engine 12's queue macro, inside its halo.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp $queue_macro_engine [$inst getName] -> engine] && $engine == 12} {
    set macro [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$macro xMin] - 1000}] [expr {[$macro yMin] + 5400}]
    break
  }
}
