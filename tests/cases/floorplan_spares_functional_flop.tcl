# The first flop of chain 2 listed as a spare of the first cluster, as a used spare left in the list would be.
foreach line [split [read_file $chain_file] "\n"] {
  if {[lindex $line 0] eq "flop" && [lindex $line 1] == 2 && [lindex $line 2] == 0} {
    set flop [lindex $line 3]
  }
}
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $flop} {
    dict set spare_listed $flop [list [[$inst getMaster] getName] [lindex [dict keys $spare_clusters] 0]]
  }
}
