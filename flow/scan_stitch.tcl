source [file join [file dirname [info script]] common.tcl]

open_stage place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DOMAINS
set domain {}
foreach clock [dict keys $scan_chains] {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[dict exists $domain $inst]} {
      error "[$inst getName] is clocked by [dict get $domain $inst] and $clock"
    }
    dict set domain $inst $clock
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $domain $inst]} {
    error "scan flop [$inst getName] has no scan clock"
  }
  if {[dict exists $domain $inst] && ![string match SDFH* $master]} {
    error "register [$inst getName] ($master) is not a scan flop"
  }
}

# SYNCHRONIZER FIRST STAGES
# A chain must not end on a flop that samples an asynchronous input, so these are kept away
# from the scan outputs.
set first_stages {}
foreach port $async_inputs {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $domain $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set first_stages $inst 1
        }
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages"

# ORDER
# Each chain runs down the west half of its strip and back up the east half, snaking across
# bands, so it starts and ends below its ports on the north edge.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

proc snake {items band downward} {
  set items [lsort -real -index 1 [expr {$downward ? "-decreasing" : "-increasing"}] $items]
  set ordered {}
  set row {}
  set row_start {}
  set forward 1
  foreach item $items {
    if {$row_start ne "" && abs([lindex $item 1] - $row_start) > $band} {
      lappend ordered {*}[lsort -real -index 0 [expr {$forward ? "-increasing" : "-decreasing"}] $row]
      set forward [expr {!$forward}]
      set row {}
      set row_start {}
    }
    if {$row_start eq ""} {
      set row_start [lindex $item 1]
    }
    lappend row $item
  }
  lappend ordered {*}[lsort -real -index 0 [expr {$forward ? "-increasing" : "-decreasing"}] $row]
  return $ordered
}

set band [expr {round($scan_band * $dbu)}]
set chains {}
foreach clock [dict keys $scan_chains] {
  set items {}
  dict for {inst inst_clock} $domain {
    if {$inst_clock eq $clock} {
      lappend items [centre $inst]
    }
  }
  set items [lsort -real -index 0 $items]
  set count [llength [dict get $scan_chains $clock]]
  set start 0
  foreach chain [dict get $scan_chains $clock] {
    set index [lsearch [dict get $scan_chains $clock] $chain]
    set end [expr {([llength $items] * ($index + 1)) / $count}]
    set strip [lrange $items $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $strip] / 2}]
    set ordered [concat [snake [lrange $strip 0 [expr {$half - 1}]] $band 1] \
      [snake [lrange $strip $half end] $band 0]]
    set flops [lmap item $ordered {lindex $item 2}]
    if {[dict exists $first_stages [lindex $flops end]]} {
      set flops [linsert [lrange $flops 0 end-2] end [lindex $flops end] [lindex $flops end-1]]
    }
    if {[dict exists $first_stages [lindex $flops end]]} {
      error "chain $chain ends on synchronizer first stage [[lindex $flops end] getName]"
    }
    dict set chains $chain [list $clock $flops]
  }
}

# STITCH
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock flops
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan ports of chain $chain are missing"
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # The output is tied low in the netlist; its tie cell goes once nothing else uses it.
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          set driver [$iterm getInst]
          if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $scan_out connect $net
}

# CHAIN FILE
file mkdir [file dirname $scan_chain_file]
set channel [open $scan_chain_file w]
puts $channel "# Generated by flow/scan_stitch.tcl from the placed design; do not edit."
puts $channel "# chain CHAIN CLOCK FLOPS PARITY: PARITY 1 means scan_out shows the complement of what was shifted in."
puts $channel "# flop CHAIN POSITION INSTANCE, position 0 next to scan_in."
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock flops
  puts $channel "chain $chain $clock [llength $flops] [expr {[llength $flops] % 2}]"
  set length 0
  set previous {}
  foreach inst $flops {
    set here [centre $inst]
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  puts [format "scan stitch: chain %d on %s, %d flops, %.0f um between flops" $chain $clock [llength $flops] [expr {$length / double($dbu)}]]
}
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach inst [lindex [dict get $chains $chain] 1] {
    puts $channel "flop $chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $channel

check_constraints $pnr_dir/reports/scan_stitch_check_setup.rpt
save_stage scan_stitch
