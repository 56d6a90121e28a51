# The first listed spare flop clocked from the leaf of the first flop of chain 0, as a used spare
# left in the list would be.
foreach line [split [read_file $chain_file] "\n"] {
  if {[lindex $line 0] eq "flop" && [lindex $line 1] == 0 && [lindex $line 2] == 0} {
    set flop [lindex $line 3]
  }
}
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $flop} {
    set leaf [[$inst findITerm CLK] getNet]
  }
}
foreach name [dict keys $spare_listed] {
  set spare [$block findInst $name]
  if {$spare ne "NULL" && [string match SDFH* [[$spare getMaster] getName]]} {
    [$spare findITerm CLK] connect $leaf
    break
  }
}
