# The sixth flop of chain 0 taken out: the fifth flop's output feeds the seventh flop's scan input.
foreach line [split [read_file $chain_file] "\n"] {
  if {[lindex $line 0] eq "flop" && [lindex $line 1] == 0 && [lindex $line 2] in {4 5 6}} {
    dict set picked [lindex $line 2] [lindex $line 3]
  }
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict for {position flop} $picked {
    if {$name eq $flop} {
      dict set flops $position $inst
    }
  }
}
[[dict get $flops 5] findITerm SI] disconnect
[[dict get $flops 6] findITerm SI] connect [[[dict get $flops 4] findITerm QN] getNet]
