source [file join [file dirname [info script]] common.tcl]

open_stage_corners detail_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The platform prices clock wires at 51 ohm/um; the tree is routed on M4 to M7, M5 has 19.
set_wire_rc -clock -layer $clock_wire_layer

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own that reaches them far ahead of the registers,
# so their clock pins leave the clock net until the register tree is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      error "[$inst getName]/$pin is not on a clock port"
    }
    dict lappend macro_clocks $inst $iterm [[lindex [$net getBTerms] 0] getName]
    $iterm disconnect
  }
}
puts "clock tree: [dict size $macro_clocks] macros off the clock nets"

# TREE
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside its clock pins, driven by the net that drives the
# nearest leaf buffer, so that it is clocked at the depth of the registers around it. A leaf
# buffer is not loaded with the macro itself, because its two clock pins take 50 fF.
proc tree_leaves {port} {
  global clock_buffers clock_root_buffer
  set tree_cells [concat $clock_buffers $clock_root_buffer]
  set leaves {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $tree_cells} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

set macro_buffer_master [$db findMaster $macro_clock_buffer]
set index 0
dict for {inst pins} $macro_clocks {
  set iterms [lmap {iterm port} $pins {set iterm}]
  set port [lindex $pins 1]
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  if {![info exists leaves($port)]} {
    set leaves($port) [tree_leaves $port]
  }
  set nearest ""
  set distance 0
  foreach leaf $leaves($port) {
    lassign [$leaf getLocation] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $leaf
      set distance $d
    }
  }
  if {$nearest eq ""} {
    error "no leaf of the $port tree for [$inst getName]"
  }
  set parent [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s on %s, %.1f um from leaf %s" [$inst getName] [$parent getName] \
    [expr {$distance / double($dbu)}] [$nearest getName]]
  incr index
}
global_connect
detailed_placement

# PROPAGATED CLOCKS
# The port budgets count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file

# BALANCE
# The crossings between the two clocks are timed in every cycle, so the smaller tree is delayed at
# its root, one buffer at a time, until it arrives with the larger one at the slow corner.
lassign $balance_clocks early late
set gap [expr {[mean_clock_arrival $late slow] - [mean_clock_arrival $early slow]}]
set step 0
set count 0
while {$gap > $step / 2} {
  set root [[$block findBTerm $early] getNet]
  set first [lindex [lmap iterm [$root getITerms] {$iterm getInst}] 0]
  lassign [$first getLocation] x y
  insert_buffer -net [$root getName] -buffer_cell $balance_buffer -buffer_name ${early}_balance \
    -net_name ${early}_balance -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr count
  estimate_parasitics -placement
  set previous $gap
  set gap [expr {[mean_clock_arrival $late slow] - [mean_clock_arrival $early slow]}]
  set step [expr {$previous - $gap}]
  if {$step <= 0} {
    error "a buffer at the root of $early did not delay it"
  }
}
puts [format "clock tree: %d buffers ahead of %s, %.1f ps from %s" $count $early $gap $late]
detailed_placement
estimate_parasitics -placement
read_sdc $sdc_file

# MACRO CLOCK SCHEDULE
# A register-file pin asks 50 ps of hold, more than a register's clock to output, so each macro is
# clocked ahead of the registers that write it, by what its worst input needs at the fast corner with
# the hold margin. Its buffer moves up the tree to the net that gives that arrival, as far as every
# path into the macro keeps the override stage's reserve at the slow corner.
proc tree_nets {port} {
  global clock_buffers clock_root_buffer balance_buffer
  set tree_cells [concat $clock_buffers $clock_root_buffer $balance_buffer]
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $tree_cells \
          && ![string match macro_clock_buffer_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        lappend found $output
        lappend nets $output
      }
    }
  }
  return $found
}

estimate_parasitics -placement
set candidates {}
foreach port [lsort -unique [lmap {inst pins} $macro_clocks {lindex $pins 1}]] {
  foreach net [tree_nets $port] {
    set driver [sta::db_inst_to_sta [[driver_of $net] getInst]]
    set pin [get_pins -of_objects $driver -filter "direction == output"]
    set points [lmap iterm [$net getITerms] {lrange [$iterm getAvgXY] 1 2}]
    dict set candidates $port $net [list [clock_arrival $pin fast] [clock_arrival $pin slow] $points]
  }
}

# The first move shows how far the wire to the new net changes the buffer's delay, and a second
# move from there makes up for it.
set initial {}
for {set pass 0} {$pass < 2} {incr pass} {
  set moves {}
  set index 0
  dict for {inst pins} $macro_clocks {
    set buffer [$block findInst macro_clock_buffer_$index]
    incr index
    lassign $pins clock_iterm port
    set clock_pin [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/[[$clock_iterm getMTerm] getName]"]
    set parent [[$buffer findITerm A] getNet]
    lassign [dict get $candidates $port $parent] parent_fast parent_slow
    set fast [expr {[clock_arrival $clock_pin fast] - $parent_fast}]
    set slow [expr {[clock_arrival $clock_pin slow] - $parent_slow}]
    set inputs [macro_inputs $inst]
    set need [expr {$hold_margin - [worst_path_slack $inputs min fast]}]
    if {$pass == 0} {
      dict set initial $inst [list [clock_arrival $clock_pin fast] [clock_arrival $clock_pin slow] $need]
    }
    set room [expr {[worst_path_slack $inputs max slow] - $macro_setup_floor}]
    lassign [$clock_iterm getAvgXY] found pin_x pin_y

    set best $parent
    set best_cost inf
    dict for {net arrivals} [dict get $candidates $port] {
      lassign $arrivals net_fast net_slow points
      set reach [tcl::mathfunc::min {*}[lmap point $points {
        expr {(abs([lindex $point 0] - $pin_x) + abs([lindex $point 1] - $pin_y)) / double($dbu)}
      }]]
      set advance [expr {$parent_fast - $net_fast}]
      set advance_slow [expr {$parent_slow - $net_slow}]
      if {$reach > $macro_clock_reach || ($advance_slow > 0 && $advance_slow > $room)} {
        continue
      }
      set cost [expr {$advance >= $need ? $advance - $need : 2 * ($need - $advance)}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best ne $parent} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best
    }
    lappend moves [list $inst $clock_pin [$best getName]]
  }
  estimate_parasitics -placement
}

file mkdir $pnr_dir/reports
set channel [open $pnr_dir/reports/macro_clocks.rpt w]
puts $channel [format "%-44s %8s %8s %8s %9s %9s %9s %9s" macro need_ff ahead_ff ahead_ss hold_ff setup_ss \
  read_hold read_setup]
foreach move $moves {
  lassign $move inst clock_pin net
  lassign [dict get $initial $inst] first_fast first_slow need
  set ahead [expr {$first_fast - [clock_arrival $clock_pin fast]}]
  set ahead_slow [expr {$first_slow - [clock_arrival $clock_pin slow]}]
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  set reads [get_pins $name/rclk]
  set read_hold [get_property [lindex [find_timing_paths -from $reads -path_delay min -corner fast] 0] slack]
  set read_setup [get_property [lindex [find_timing_paths -from $reads -path_delay max -corner slow] 0] slack]
  puts $channel [format "%-44s %8.1f %8.1f %8.1f %9.1f %9.1f %9.1f %9.1f" [$inst getName] $need $ahead $ahead_slow \
    [worst_path_slack [macro_inputs $inst] min fast] [worst_path_slack [macro_inputs $inst] max slow] \
    $read_hold $read_setup]
  puts [format "clock tree: %s on %s, %.1f ps earlier at FF and %.1f at SS" [$inst getName] $net $ahead $ahead_slow]
}
close $channel

# SCAN CHAINS BY CLOCK LEAF
# Chain neighbours on one leaf see no skew and those under one clock gate little, so the chains are
# stitched again gate by gate and leaf by leaf. The arbiter's ungated leaves are shared out over the
# core chains, so that the late change finds a leaf of the arbiter on every chain.
proc clock_gate_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

proc point_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    lassign [point_of $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

# Nearest-neighbour order of {point item} pairs, from a start point
proc nearest_order {items start} {
  set ordered {}
  set here $start
  while {[llength $items] > 0} {
    set best 0
    set best_distance inf
    set position 0
    foreach item $items {
      set d [distance $here [lindex $item 0]]
      if {$d < $best_distance} {
        set best $position
        set best_distance $d
      }
      incr position
    }
    lappend ordered [lindex $items $best 1]
    set here [lindex $items $best 0]
    set items [lreplace $items $best $best]
  }
  return $ordered
}

# Flops of a group of leaves, leaf by leaf, each leaf nearest first from where the last one ended
proc leaf_order {leaves here} {
  global leaf_flops
  set flops {}
  foreach leaf [nearest_order [lmap leaf $leaves {list [centroid [dict get $leaf_flops $leaf]] $leaf}] $here] {
    set part [nearest_order [lmap inst [dict get $leaf_flops $leaf] {list [point_of $inst] $inst}] $here]
    lappend flops {*}$part
    set here [point_of [lindex $part end]]
  }
  return $flops
}

set domain [scan_domains]
set first_stages [synchronizer_first_stages $domain]
set leaf_flops {}
set leaf_gate {}
dict for {inst clock} $domain {
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  dict lappend leaf_flops $leaf $inst
  if {![dict exists $leaf_gate $leaf]} {
    dict set leaf_gate $leaf [clock_gate_of $net]
  }
}

set die [$block getDieArea]
set start [list [$die xMin] [$die yMax]]
set chains {}
foreach clock [dict keys $scan_chains] {
  set numbers [dict get $scan_chains $clock]
  set groups {}
  set arbiter {}
  dict for {leaf flops} $leaf_flops {
    if {[dict get $domain [lindex $flops 0]] ne $clock} {
      continue
    }
    set gate [dict get $leaf_gate $leaf]
    if {$gate ne ""} {
      dict lappend groups $gate $leaf
    } elseif {[llength $numbers] > 1 && [llength [lsearch -all -glob [lmap inst $flops {$inst getName}] $arbiter_cells]] > 0} {
      lappend arbiter $leaf
    } else {
      dict set groups $leaf [list $leaf]
    }
  }

  # Gates and free leaves in a nearest-neighbour walk from the north-west corner
  set items [lmap {group members} $groups {
    list [centroid [concat {*}[lmap leaf $members {dict get $leaf_flops $leaf}]]] $members
  }]
  set sequence {}
  set here $start
  foreach members [nearest_order $items $start] {
    set part [leaf_order $members $here]
    lappend sequence {*}$part
    set here [point_of [lindex $part end]]
  }

  # Arbiter leaves, largest first, to the chain with the fewest of them
  set total [expr {[llength $sequence] + [llength [concat {*}[lmap leaf $arbiter {dict get $leaf_flops $leaf}]]]}]
  set count [llength $numbers]
  set shares {}
  foreach chain $numbers {
    dict set shares $chain {}
  }
  set by_size [lsort -integer -decreasing -index 0 [lmap leaf $arbiter {list [llength [dict get $leaf_flops $leaf]] $leaf}]]
  foreach item $by_size {
    set fewest [lindex $numbers 0]
    foreach chain $numbers {
      set flops [concat {*}[lmap leaf [dict get $shares $chain] {dict get $leaf_flops $leaf}]]
      set least [concat {*}[lmap leaf [dict get $shares $fewest] {dict get $leaf_flops $leaf}]]
      if {[llength $flops] < [llength $least]} {
        set fewest $chain
      }
    }
    dict lappend shares $fewest [lindex $item 1]
  }

  set begin 0
  set position 0
  foreach chain $numbers {
    set length [expr {$total / $count + ($position < $total % $count ? 1 : 0)}]
    incr position
    set own [dict get $shares $chain]
    set own_count [llength [concat {*}[lmap leaf $own {dict get $leaf_flops $leaf}]]]
    set end [expr {$begin + $length - $own_count}]
    set flops [lrange $sequence $begin [expr {$end - 1}]]
    set begin $end

    # The arbiter's share goes in as one run, between two leaves where it adds the least wire.
    if {[llength $own] > 0} {
      set here [point_of [lindex $flops [expr {[llength $flops] / 2}]]]
      set run [leaf_order $own $here]
      set first [point_of [lindex $run 0]]
      set last [point_of [lindex $run end]]
      set best [llength $flops]
      set best_cost [distance [point_of [lindex $flops end]] $first]
      for {set i 0} {$i < [llength $flops]} {incr i} {
        set next [lindex $flops $i]
        if {$i == 0} {
          set cost [distance $last [point_of $next]]
        } else {
          set previous [lindex $flops [expr {$i - 1}]]
          if {[[$previous findITerm CLK] getNet] eq [[$next findITerm CLK] getNet]} {
            continue
          }
          set cost [expr {[distance [point_of $previous] $first] + [distance $last [point_of $next]] \
            - [distance [point_of $previous] [point_of $next]]}]
        }
        if {$cost < $best_cost} {
          set best $i
          set best_cost $cost
        }
      }
      set flops [linsert $flops $best {*}$run]
    }

    if {[dict exists $first_stages [lindex $flops end]]} {
      set flops [linsert [lrange $flops 0 end-2] end [lindex $flops end] [lindex $flops end-1]]
    }
    if {[dict exists $first_stages [lindex $flops end]]} {
      error "chain $chain ends on synchronizer first stage [[lindex $flops end] getName]"
    }
    dict set chains $chain [list $clock $flops]
  }
  if {$begin != [llength $sequence]} {
    error "chains on $clock take $begin of [llength $sequence] flops"
  }
}

# Links by the clocks of their two flops
set kinds {}
dict for {chain entry} $chains {
  set flops [lindex $entry 1]
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set from [[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet]
    set to [[[lindex $flops $i] findITerm CLK] getNet]
    set from_gate [dict get $leaf_gate [$from getName]]
    set to_gate [dict get $leaf_gate [$to getName]]
    if {$from eq $to} {
      dict incr kinds "same leaf"
    } elseif {$from_gate eq $to_gate && $from_gate ne ""} {
      dict incr kinds "same gate"
    } elseif {$from_gate eq "" && $to_gate eq ""} {
      dict incr kinds "both ungated"
    } elseif {$from_gate eq "" || $to_gate eq ""} {
      dict incr kinds "gated and ungated"
    } else {
      dict incr kinds "other gates"
    }
  }
}
dict for {kind links} $kinds {
  puts "scan stitch: $links links $kind"
}
puts "scan stitch: [stitch_chains $chains] buffers of the old chains removed"
write_chain_file $chains $scan_chain_file flow/cts.tcl
estimate_parasitics -placement

# SETUP
# The override stage's paths are held to the reserve for the late change, and hold repair keeps it.
repair_design
set loop_pins [loop_clock_pins]
set_clock_uncertainty -setup $loop_uncertainty $loop_pins
repair_timing -setup -setup_margin $tree_setup_margin -max_utilization $max_utilization

# HOLD
# Scan enable is freed, so that the shift paths into every SI pin get hold repair with the
# functional ones. The shift clocks have the same edges, and the shift mode's case analysis
# would leave the registers behind clock gates untimed. Both modes hold scan enable constant, so
# its own paths are cut here and get no hold cells.
unset_case_analysis [get_ports $scan_enable]
set_false_path -from [get_ports $scan_enable]
unset_dont_use $hold_cells
estimate_parasitics -placement

# INPUT DELAY CELLS
# An input's minimum delay of 0 counts from the mean register arrival, while its registers are timed at
# their late arrival, so most inputs fall short of hold at the fast corner. Each gets one delay cell
# behind the port, the smallest that covers its worst endpoint with the margin, since repair would
# build a chain of small ones. A size that costs a path from the port its setup or the override
# stage's reserve is taken back, and repair adds cells only where one cell is not enough.
set skipped [list $scan_enable {*}$async_inputs]
foreach clock [all_clocks] {
  lappend skipped {*}[lmap port [get_property $clock sources] {get_full_name $port}]
}
proc port_slack {port kind} {
  set corner [expr {$kind eq "min" ? "fast" : "slow"}]
  set paths [find_timing_paths -from [get_ports $port] -path_delay $kind -corner $corner]
  if {[llength $paths] == 0} {
    return inf
  }
  return [get_property [lindex $paths 0] slack]
}

proc remove_delay_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set delayed {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $port in $skipped || [port_slack $port min] >= $hold_margin} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set name port_delay_[dict size $delayed]
  insert_buffer -net [$net getName] -buffer_cell [lindex $hold_cells 0] -buffer_name $name -net_name $name \
    -location $location
  dict set delayed $port [[lindex [[$bterm getNet] getITerms] 0] getInst]
}
estimate_parasitics -placement
set removed 0
dict for {port inst} $delayed {
  if {[port_slack $port max] < 0} {
    remove_delay_cell $inst
    dict unset delayed $port
    incr removed
  }
}
set previous [lindex $hold_cells 0]
foreach cell [lrange $hold_cells 1 end] {
  estimate_parasitics -placement
  set grown {}
  dict for {port inst} $delayed {
    if {[[$inst getMaster] getName] eq $previous && [port_slack $port min] < $hold_margin} {
      replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $cell
      lappend grown $port
    }
  }
  estimate_parasitics -placement
  foreach port $grown {
    if {[port_slack $port max] < 0} {
      set inst [dict get $delayed $port]
      replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $previous
    }
  }
  set previous $cell
}
estimate_parasitics -placement
set sizes {}
dict for {port inst} $delayed {
  dict incr sizes [[$inst getMaster] getName]
}
puts "input delay cells: [dict size $delayed] ports, $sizes, $removed taken back for setup"

repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$hold_repair_options
unset_clock_uncertainty -setup $loop_pins
read_sdc $sdc_file
buffer_bare_inputs

# LEGALIZATION
detailed_placement
check_placement -verbose

# SCAN ENABLE TREE
# Scan enable must reach every SE pin through buffers of its own.
set nets [list [[$block findBTerm $scan_enable] getNet]]
set buffers 0
set widest 0
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
      incr buffers
    } elseif {[[$iterm getMTerm] getName] ne "SE"} {
      error "the scan enable net [$net getName] also drives [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set widest [expr {max($widest, $loads)}]
}
if {$buffers == 0} {
  error "scan enable has no buffer tree"
}
puts "scan enable: $buffers buffers, at most $widest loads a net"

estimate_parasitics -placement
report_stage cts
report_corners cts
save_stage cts
