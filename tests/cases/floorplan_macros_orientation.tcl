# Engine 3's queue macro turned back to R0, so its pins face west into the outer column.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp $queue_macro_engine [$inst getName] -> engine] && $engine == 3} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
