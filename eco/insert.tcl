source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]

# ROUTED BASE
# Read as signed off, with both corners, and stripped of its fillers so that the new cells find room.
set ::clock_tree_built 1
open_stage_corners final $base_dir
if {$spare_cells} {
  file mkdir $pnr_dir
  file copy -force $base_dir/spare_cells.txt $spare_list
}
set block [ord::get_db_block]
set db [ord::get_db]
set base_instances [llength [$block getInsts]]
remove_fillers
set placed_instances [llength [$block getInsts]]
set base_names {}
foreach inst [$block getInsts] {
  dict set base_names [$inst getName] 1
}
puts "eco: base $base_instances instances, $placed_instances without fillers"

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

source $edits_file

# Names of the database escape their brackets, as the base's netlist reader left them, so that the
# DEF and the parasitics name a new object as they name the base's.
proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc net_of {spec} {
  global block eco_nets
  lassign $spec kind name
  if {$kind eq "base"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [escaped $name]]
    }
    if {$net eq "NULL"} {
      error "base net $name not found"
    }
    dict set ::cut_nets $name 1
    return $net
  }
  if {$kind ne "new"} {
    error "no net for $spec"
  }
  set name [escaped $name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    dict set eco_nets $name 1
  }
  return $net
}
set eco_nets {}
set cut_nets {}

# REWIRING
# Every load of a base request net moves to the output that replaces it. Buffers and inverters
# behind such a net move with it and then carry the new request.
set touched {}
set moved_loads 0
foreach item $eco_rewire {
  lassign $item base_name spec
  set base_net [net_of [list base $base_name]]
  set new_net [net_of $spec]
  foreach iterm [$base_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $new_net
      incr moved_loads
    }
  }
  if {[llength [$base_net getBTerms]] > 0} {
    error "base net $base_name drives a port"
  }
  dict set touched [$base_net getName] 1
  dict set touched [$new_net getName] 1
}

# NEW CELLS
# Every cell starts at the centre of the pins that it connects to, and legalization then moves only
# the new cells.
set new_cells {}
set new_flops {}
foreach item $eco_cells {
  lassign $item kind name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set name [escaped $name]
  if {[$block findInst $name] ne "NULL"} {
    error "instance $name exists in the base"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin spec} $pins {
    if {$spec eq "clock"} {
      continue
    }
    set net [net_of $spec]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  lappend new_cells $inst
  if {$kind eq "flop"} {
    lappend new_flops $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc connected_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed $neighbour]} {
        continue
      }
      lassign [centre $neighbour] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed {}
set new_set [dict create {*}[concat {*}[lmap inst $new_cells {list $inst 1}]]]
foreach inst [$block getInsts] {
  if {![dict exists $new_set $inst]} {
    dict set placed $inst 1
  }
}
set pending $new_cells
for {set pass 0} {$pass < 6 && [llength $pending] > 0} {incr pass} {
  set next {}
  foreach inst $pending {
    set point [connected_centre $inst $placed]
    if {$point eq {}} {
      lappend next $inst
      continue
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
  set pending $next
}
if {[llength $pending] > 0} {
  error "[llength $pending] new cells have no placed neighbour"
}

# A grade may hold the new cells inside the base's arbiter region, the middle nine tenths of the
# base arbiter's cells each way, which the base kept below the average density for them.
if {$eco_arbiter_region} {
  set xs {}
  set ys {}
  foreach inst [arbiter_instances] {
    if {![dict exists $new_set $inst]} {
      lappend xs [[$inst getBBox] xMin]
      lappend ys [[$inst getBBox] yMin]
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set cut [expr {[llength $xs] / 20}]
  lassign [list [lindex $xs $cut] [lindex $ys $cut] [lindex $xs end-$cut] [lindex $ys end-$cut]] x0 y0 x1 y1
  set moved 0
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set clamped [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
    if {$clamped ne [list $x $y]} {
      $inst setLocation {*}$clamped
      incr moved
    }
  }
  set units [expr {double([$block getDbUnitsPerMicron])}]
  puts [format "eco: %d new cells moved into the arbiter region %.1f,%.1f to %.1f,%.1f um" $moved \
    [expr {$x0 / $units}] [expr {$y0 / $units}] [expr {$x1 / $units}] [expr {$y1 / $units}]]
}

# SCAN CHAINS
set chain_of {}
set chains {}
set channel [open $base_dir/scan_chains.txt]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  } elseif {[lindex $line 0] eq "chain"} {
    lassign $line - chain clock count parity
    dict set chains $chain [list $clock {}]
  } elseif {[lindex $line 0] eq "flop"} {
    lassign $line - chain position name
    set entry [dict get $chains $chain]
    lset entry 1 end+1 $name
    dict set chains $chain $entry
    dict set chain_of $name [list $chain $position]
  }
}
close $channel

# Each new flop goes into a shortest chain of clk_core, so that the chains stay within one flop of
# each other. There it follows the nearest ungated flop whose successor hangs on the same leaf, and
# takes that leaf and that scan enable, so that both of its shift links stay on one leaf. A chain's
# parity then follows its new length.
proc gated {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net $input
  }
}

# A leaf is a net of the tree below a clock buffer with no clock gate above it.
proc ungated_leaf {net} {
  global leaf_of
  if {![dict exists $leaf_of $net]} {
    dict set leaf_of $net [expr {[llength [$net getBTerms]] == 0 && ![gated $net]}]
  }
  return [dict get $leaf_of $net]
}
set leaf_of {}

proc nearest {inst candidates} {
  lassign [centre $inst] x y
  set best NULL
  set best_distance 0
  foreach other $candidates {
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set inst_by_name {}
foreach inst [$block getInsts] {
  dict set inst_by_name [string map {\\ {}} [$inst getName]] $inst
}
set dbu [$block getDbUnitsPerMicron]
set ordered [lsort -command {apply {{a b} {
  expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
}}} $new_flops]
set insertions {}
foreach inst $ordered {
  set shortest {}
  dict for {chain entry} $chains {
    lassign $entry clock flops
    if {$clock ne "clk_core"} {
      continue
    }
    if {$shortest eq {} || [llength $flops] < $shortest} {
      set shortest [llength $flops]
    }
  }
  set candidates {}
  set shortest_chains {}
  dict for {chain entry} $chains {
    lassign $entry clock flops
    if {$clock ne "clk_core" || [llength $flops] != $shortest} {
      continue
    }
    lappend shortest_chains $chain
    foreach name [lrange $flops 0 end-1] next [lrange $flops 1 end] {
      foreach flop [list $name $next] {
        if {![dict exists $inst_by_name $flop]} {
          error "chain $chain: flop $flop not found"
        }
      }
      set flop [dict get $inst_by_name $name]
      set clock_net [[$flop findITerm CLK] getNet]
      if {$clock_net ne "NULL" && $clock_net eq [[[dict get $inst_by_name $next] findITerm CLK] getNet]
          && [ungated_leaf $clock_net]} {
        lappend candidates $flop
      }
    }
  }
  if {[llength $candidates] == 0} {
    error "no ungated flop on the shortest chains [join $shortest_chains {, }] ($shortest flops) has a\
      successor on its own leaf, so [$inst getName] has no place in a chain"
  }
  lassign [nearest $inst $candidates] anchor distance
  set anchor_name [string map {\\ {}} [$anchor getName]]
  set chain {}
  dict for {number entry} $chains {
    set position [lsearch -exact [lindex $entry 1] $anchor_name]
    if {$position >= 0} {
      set chain $number
      break
    }
  }
  lassign [dict get $chains $chain] clock flops
  set successor [dict get $inst_by_name [lindex $flops [expr {$position + 1}]]]
  set clock_net [[$anchor findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect [[$anchor findITerm SE] getNet]

  # Hold repair may have put delay cells on the link, and setup repair may have buffered the
  # anchor's QN with inverter pairs, so the new flop takes the net at the successor's SI once that
  # is traced back through buffers and an even number of inverters to the anchor's QN.
  set shift_net [[$successor findITerm SI] getNet]
  set net $shift_net
  set inverters 0
  while {$net ne [[$anchor findITerm QN] getNet]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName] kind]} {
      error "chain $chain: [$successor getName] does not shift from [$anchor getName]"
    }
    if {$kind eq "INV"} {
      incr inverters
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$inverters % 2} {
    error "chain $chain: [$successor getName] shifts the complement of [$anchor getName]"
  }
  [$inst findITerm SI] connect $shift_net
  [$successor findITerm SI] disconnect
  [$successor findITerm SI] connect [[$inst findITerm QN] getNet]
  dict set touched [$shift_net getName] 1
  dict set cut_nets [$shift_net getName] 1
  dict set touched [[[$inst findITerm QN] getNet] getName] 1
  set name [string map {\\ {}} [$inst getName]]
  dict set inst_by_name $name $inst
  dict set chains $chain [list $clock [linsert $flops [expr {$position + 1}] $name]]
  lappend insertions [format "%s into chain %d behind %s on %s, %.1f um away, nearest of %d candidates on chains %s" \
    $name $chain $anchor_name [$clock_net getName] [expr {$distance / double($dbu)}] [llength $candidates] \
    [join $shortest_chains ,]]
}

set chain_insts {}
dict for {chain entry} $chains {
  lassign $entry clock flops
  dict set chain_insts $chain [list $clock [lmap name $flops {dict get $inst_by_name $name}]]
}
write_chain_file $chain_insts $pnr_dir/scan_chains.txt "eco/insert.tcl from the base's chains and the new flops"
foreach line $insertions {
  puts "eco: scan: $line"
}
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock flops
  puts "eco: scan: chain $chain on $clock, [llength $flops] flops"
}

# LEGALIZATION AND REPAIR
# Base cells are locked and base cells and nets untouchable, so that only the new cells move and
# repair sizes and buffers only the new logic.
proc lock_base {status} {
  global block new_cells
  set count 0
  foreach inst [$block getInsts] {
    if {[dict exists $new_cells $inst]} {
      continue
    }
    if {$status eq "LOCKED" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      incr count
    } elseif {$status eq "PLACED" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  return $count
}
set new_cells [dict create {*}[concat {*}[lmap inst $new_cells {list $inst 1}]]]

lock_base LOCKED
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
set before_repair [llength [$block getInsts]]
set new_names [lmap inst [dict keys $new_cells] {$inst getName}]
set new_nets [dict keys $eco_nets]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $new_names]
unset_dont_touch [get_nets $new_nets]

# Base nets that the new cells read may be buffered, since their new loads can push a slew that
# the base left close to its limit over it. The margin covers what routing adds to the estimate.
unset_dont_touch [get_nets [dict keys $cut_nets]]
repair_design -slew_margin $eco_slew_margin
# Sizing comes first, since every buffer counts against the change's budget of added cells.
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -skip_buffering
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 -max_utilization $max_utilization
}
set setup_cells [expr {[llength [$block getInsts]] - $before_repair}]

# HOLD
# Scan enable is freed as in the base's hold repair, so that the new shift links are padded too.
# Base cells stay untouchable and only the base nets that the change touches are freed, so the pass
# inserts and sizes new cells only. Nets that setup repair took out are skipped.
set touched_nets [lmap name [dict keys $touched] {
  expr {[$block findNet $name] ne "NULL" ? $name : [continue]}
}]
unset_dont_touch [get_nets $touched_nets]
unset_case_analysis [get_ports $scan_enable]
set_false_path -from [get_ports $scan_enable]
unset_dont_use $hold_cells
puts [format "eco: hold before repair: %.1f ps slow, %.1f ps fast" \
  [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization {*}$hold_repair_options
set hold_cells_added [expr {[llength [$block getInsts]] - $before_hold}]
puts [format "eco: hold after repair: %.1f ps slow, %.1f ps fast, %d cells" \
  [worst_slack -min -corner slow] [worst_slack -min -corner fast] $hold_cells_added]
read_sdc $sdc_file
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
protect_spares
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $base_names [$inst getName]]} {
    dict set new_cells $inst 1
  }
}
detailed_placement
lock_base PLACED
check_placement -verbose

puts "eco: [dict size $new_cells] cells added ([llength $new_flops] flops, $setup_cells by setup repair,\
  $hold_cells_added by hold repair), $moved_loads loads moved"
set channel [open $pnr_dir/touched_nets.txt w]
foreach inst [dict keys $new_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
puts $channel [join [dict keys $touched] \n]
close $channel
puts "eco: [dict size $touched] nets touched"

save_stage insert

# INCREMENTAL GLOBAL ROUTE
# Every net whose pins changed loses its wires and gets new guides; all other routes stay.
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental -congestion_report_file $pnr_dir/reports/congestion.rpt
puts "eco: wires of $destroyed nets destroyed for rerouting"

estimate_parasitics -global_routing

# GLOBAL-ROUTE REPAIR
# The placement estimate can miss what the guides show on the new logic's paths. Where the guides
# show a setup miss, the new cells alone are sized again, legalized with the base locked, and their
# nets guided anew.
if {$eco_route_repair && [worst_slack -max] < 0} {
  puts [format "eco: setup at global route: %.1f ps" [worst_slack -max]]
  global_route -start_incremental
  set before_repair [llength [$block getInsts]]
  set_dont_touch [get_cells *]
  unset_dont_touch [get_cells [lmap inst [dict keys $new_cells] {$inst getName}]]
  repair_timing -setup -setup_margin $eco_route_setup_margin -max_utilization $max_utilization -skip_buffering \
    -few_cells
  unset_dont_touch [get_cells *]

  # The constraints hold scan enable, so no repair has timed the slews of its tree, which sign-off
  # times in both modes: on the spare base 10 scan-enable pins read 321 ps after the revision's
  # routing, against 320. With scan enable freed, the tree's buffers are sized against a tighter limit.
  set resized {}
  if {$eco_scan_slew ne ""} {
    unset_case_analysis [get_ports $scan_enable]
    set tree {}
    set tree_nets {}
    set nets [list [[$block findBTerm $scan_enable] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      lappend tree_nets [$net getName]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend tree [$inst getName]
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set masters [lmap name $tree {[[$block findInst $name] getMaster] getName}]
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    unset_dont_touch [get_cells $tree]
    unset_dont_touch [get_nets $tree_nets]
    set_max_transition $eco_scan_slew [current_design]
    repair_design -max_utilization $max_utilization
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
    foreach name $tree master $masters {
      if {[[[$block findInst $name] getMaster] getName] ne $master} {
        lappend resized [$block findInst $name]
      }
    }
    read_sdc $sdc_file
    puts "eco: [llength $resized] of [llength $tree] scan-enable buffers sized"
  }
  protect_spares
  set new_cells {}
  foreach inst [concat [$block getInsts]] {
    if {![dict exists $base_names [$inst getName]]} {
      dict set new_cells $inst 1
    }
  }
  foreach inst $resized {
    dict set new_cells $inst 1
  }
  lock_base LOCKED
  detailed_placement
  lock_base PLACED
  set rerouted 0
  foreach inst [dict keys $new_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "eco: setup after global-route repair: %.1f ps, %d cells added, wires of %d nets destroyed" \
    [worst_slack -max] [expr {[llength [$block getInsts]] - $before_repair}] $rerouted]
}
report_stage global_route
report_corners global_route
save_stage global_route
