source [file join [file dirname [info script]] .. flow common.tcl]

set def [setting_from_env CHECK_DEF $pnr_dir/detail_place.def]
set chain_file [setting_from_env CHECK_CHAINS $scan_chain_file]

# TARGETS
set target_utilization {50 60}         ;# percent: the starting outline, and the most after repair
set target_aspect {1.4 0.03}
set target_top_layer 7
set target_halo 2.0
set target_chains {clk_core {0 1 2 3 4 5 6} clk_axil {7}}
set queue_orientation MY
set tag_orientation R0

set failures 0
proc fail {check message} {
  global failures
  incr failures
  puts "FAIL $check: $message"
}

proc pass {check message} {
  puts "pass $check: $message"
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc layer_number {layer} {
  if {![regexp {^M([0-9]+)$} $layer -> number]} {
    return 99
  }
  return $number
}

# LOAD
if {![file exists $def]} {
  puts "FAIL load: $def not found"
  exit 1
}
lassign [library_files] lefs libs
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# A layout with spare cells gives their list, and a case may spoil it.
set spare_file [setting_from_env CHECK_SPARES ""]
set spare_clusters {}
set spare_listed {}
if {$spare_file ne "" && [file exists $spare_file]} {
  foreach line [split [read_file $spare_file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string match #* [lindex $words 0]]} {
      continue
    }
    lassign $words kind name
    if {$kind eq "cluster" && [llength $words] == 6} {
      dict set spare_clusters $name [lrange $words 4 5]
    } elseif {$kind eq "spare" && [llength $words] == 4 && ![dict exists $spare_listed $name]} {
      dict set spare_listed $name [lrange $words 2 3]
    } else {
      fail spares "cannot read '$line' in $spare_file, or the spare is listed twice"
    }
  }
}

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# SETTINGS
set layers_ok 1
foreach {name range} [list signal $signal_layers clock $clock_layers] {
  set top [lindex [split $range -] end]
  if {[layer_number $top] > $target_top_layer} {
    fail layers "$name routing reaches $top, above M$target_top_layer"
    set layers_ok 0
  }
}
foreach layer [concat $pin_layers_horizontal $pin_layers_vertical] {
  if {[layer_number $layer] > $target_top_layer} {
    fail layers "pins may go on $layer, above M$target_top_layer"
    set layers_ok 0
  }
}
if {$layers_ok} {
  pass layers "signals, clocks and pins on M$target_top_layer and below"
}

# OUTLINE AND UTILIZATION
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
lassign $target_aspect aspect_target aspect_tolerance
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  fail outline [format "core %.2f x %.2f um has an aspect of %.3f, not %.2f" $core_width $core_height $aspect $aspect_target]
} else {
  pass outline [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}
if {$core_utilization != [lindex $target_utilization 0]} {
  fail utilization "the outline is sized for $core_utilization%, not [lindex $target_utilization 0]%"
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
lassign $target_utilization low high
if {$utilization < $low - 1.0 || $utilization > $high} {
  fail utilization [format "%.1f%% of the core is used, outside %d to %d%%" $utilization $low $high]
} else {
  pass utilization [format "%.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
}

# MACROS
proc number_of {inst pattern} {
  regexp $pattern [$inst getName] -> index
  return [expr {$index}]
}

set queues {}
set tags {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 {dict set queues [number_of $inst $queue_macro_engine] $inst}
    fakeregfile_32x46 {dict set tags [number_of $inst $tag_macro_index] $inst}
  }
}
set macro_failures $failures
if {[dict size $queues] != 16 || [dict size $tags] != 4} {
  fail macros "found [dict size $queues] queue and [dict size $tags] tag macros, not 16 and 4"
}

set west_x [$core xMin]
set inner_x {}
dict for {engine inst} $queues {
  set box [$inst getBBox]
  if {[$inst getOrient] ne $queue_orientation} {
    fail macros "queue macro of engine $engine is [$inst getOrient], not $queue_orientation (pins east)"
  }
  if {$engine < 8 && $engine % 2 == 0 && [$box xMin] != $west_x} {
    fail macros "queue macro of engine $engine is not in the outer west column"
  }
  if {$engine < 8 && $engine % 2 == 1} {
    lappend inner_x [$box xMin]
  }
  if {$engine >= 8 && [$box yMin] != [$core yMin]} {
    fail macros "queue macro of engine $engine is not on the south edge"
  }
}
if {[llength [lsort -unique $inner_x]] > 1} {
  fail macros "odd engines' queue macros do not form one inner column"
}
for {set engine 0} {$engine < 6} {incr engine} {
  set upper [[dict get $queues $engine] getBBox]
  set lower [[dict get $queues [expr {$engine + 2}]] getBBox]
  if {[$lower yMax] > [$upper yMin]} {
    fail macros "queue macro of engine [expr {$engine + 2}] is not below that of engine $engine"
  }
}
for {set engine 8} {$engine < 15} {incr engine} {
  set west [[dict get $queues $engine] getBBox]
  set east [[dict get $queues [expr {$engine + 1}]] getBBox]
  if {[$east xMin] < [$west xMax]} {
    fail macros "queue macro of engine [expr {$engine + 1}] is not east of that of engine $engine"
  }
}
set inner_east [expr {[lindex $inner_x 0] + [[[dict get $queues 1] getMaster] getWidth]}]
if {[[[dict get $queues 8] getBBox] xMin] < $inner_east} {
  fail macros "the south row starts inside the west columns"
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
dict for {index inst} $tags {
  set box [$inst getBBox]
  if {[$inst getOrient] ne $tag_orientation} {
    fail macros "tag macro $index is [$inst getOrient], not $tag_orientation (pins west)"
  }
  if {[$box xMin] < $middle} {
    fail macros "tag macro $index lies in the west half"
  }
  if {$index > 0 && [$box yMax] > [[[dict get $tags [expr {$index - 1}]] getBBox] yMin]} {
    fail macros "tag macro $index is not below tag macro [expr {$index - 1}]"
  }
}
set blocks [concat [dict values $queues] [dict values $tags]]
foreach inst $blocks {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "[$inst getName] leaves the core"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail macros "[$inst getName] is not fixed"
  }
  foreach other $blocks {
    set near [$other getBBox]
    if {$other ne $inst && min([$box xMax], [$near xMax]) > max([$box xMin], [$near xMin]) && \
        min([$box yMax], [$near yMax]) > max([$box yMin], [$near yMin])} {
      fail macros "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {$failures == $macro_failures} {
  pass macros "16 queue macros (MY) in two west columns and a south row, 4 tag macros (R0) in the east half"
}

# HALOS
set halo_failures $failures
set halo [expr {round($target_halo * $dbu)}]
set keepouts {}
foreach inst $blocks {
  set own [$inst getHalo]
  if {$own eq "NULL" || [$own xMin] < $halo || [$own yMin] < $halo || [$own xMax] < $halo || [$own yMax] < $halo} {
    fail halos "[$inst getName] has no halo of $target_halo um"
  }
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set bottom [$box yMin]
  set top [$box yMax]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
      incr intruders
      if {$intruders <= 5} {
        fail halos "[$inst getName] lies in the keep-out of $name"
      }
    }
  }
}
if {$intruders > 5} {
  fail halos "[expr {$intruders - 5}] more cells in macro keep-outs"
}
if {$failures == $halo_failures} {
  pass halos "every macro has a $target_halo um halo and no cell lies in one"
}

# PINS
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  set tolerance 100
  if {[$box xMin] <= [$die xMin] + $tolerance} {return west}
  if {[$box xMax] >= [$die xMax] - $tolerance} {return east}
  if {[$box yMin] <= [$die yMin] + $tolerance} {return south}
  if {[$box yMax] >= [$die yMax] - $tolerance} {return north}
  return inside
}

proc expected_side {name} {
  if {[regexp {^eng_req_data\[([0-9]+)\]} $name -> bit]} {
    set engine [expr {$bit / 64}]
  } elseif {[regexp {^eng_cpl_tag\[([0-9]+)\]} $name -> bit]} {
    set engine [expr {$bit / 10}]
  } elseif {[regexp {^eng_cpl_status\[([0-9]+)\]} $name -> bit]} {
    set engine [expr {$bit / 2}]
  } elseif {[regexp {^eng_[a-z_]+\[([0-9]+)\]} $name -> engine]} {
  } elseif {[regexp {^(d2h|h2d)_} $name]} {
    return {east {}}
  } elseif {[regexp {^(axil|clk|rst|scan|trace)_} $name]} {
    return {north {}}
  } else {
    return {unknown {}}
  }
  return [list [expr {$engine < 8 ? "west" : "south"}] $engine]
}

set pin_failures $failures
set spans {}
set wrong 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isSpecial]} {
    continue
  }
  set name [string map {\\ {}} [$bterm getName]]
  if {[llength [$bterm getBPins]] == 0} {
    fail pins "$name is not placed"
    continue
  }
  lassign [expected_side $name] side engine
  set actual [side_of $bterm]
  if {$actual ne $side} {
    incr wrong
    if {$wrong <= 10} {
      fail pins "$name is on the $actual edge, not the $side"
    }
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > $target_top_layer} {
        fail pins "$name is on [[$box getTechLayer] getName]"
      }
    }
  }
  if {$engine ne ""} {
    set box [$bterm getBBox]
    set position [expr {$side eq "west" ? -[$box yMin] : [$box xMin]}]
    if {![dict exists $spans $engine]} {
      dict set spans $engine [list $position $position]
    }
    lassign [dict get $spans $engine] first last
    dict set spans $engine [list [expr {min($first, $position)}] [expr {max($last, $position)}]]
  }
}
if {$wrong > 10} {
  fail pins "[expr {$wrong - 10}] more pins on the wrong edge"
}
foreach {from to} {0 7 8 15} {
  for {set engine $from} {$engine < $to} {incr engine} {
    set next [expr {$engine + 1}]
    if {[dict exists $spans $engine] && [dict exists $spans $next] && \
        [lindex [dict get $spans $next] 0] <= [lindex [dict get $spans $engine] 1]} {
      fail pins "pins of engines $engine and $next are not in engine order"
    }
  }
}
# A south queue macro stands above its own pin group: no other engine's pins lie below it.
for {set engine 8} {$engine < 16} {incr engine} {
  if {![dict exists $queues $engine]} {
    continue
  }
  set box [[dict get $queues $engine] getBBox]
  foreach neighbour [list [expr {$engine - 1}] [expr {$engine + 1}]] {
    if {$neighbour < 8 || $neighbour > 15 || ![dict exists $spans $neighbour]} {
      continue
    }
    lassign [dict get $spans $neighbour] first last
    if {[$box xMax] > $first && [$box xMin] < $last} {
      fail pins "queue macro of engine $engine stands above pins of engine $neighbour"
    }
  }
}
if {$failures == $pin_failures} {
  pass pins "engines 0-7 west and 8-15 south in engine order, cache port east, the rest north"
}

# SPARE CELLS
proc find_instance {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "no net" : [string map {\\ {}} [$net getName]]}]
}

set spare_insts {}
if {$spare_file ne ""} {
  set spare_failures $failures
  if {![file exists $spare_file]} {
    fail spares "list $spare_file not found"
  }
  dict for {cluster tie} $spare_clusters {
    lassign $tie tie_name tie_net
    set inst [find_instance $tie_name]
    if {$inst eq "NULL"} {
      fail spares "tie cell $tie_name of cluster $cluster is not in the design"
      continue
    }
    set drivers {}
    set net [$block findNet $tie_net]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        }
      }
    }
    if {$inst ni $drivers} {
      fail spares "tie cell $tie_name of cluster $cluster does not drive $tie_net"
    } elseif {[llength $drivers] > 1} {
      fail spares "tie net $tie_net of cluster $cluster has [llength $drivers] drivers"
    }
  }
  dict for {name spare} $spare_listed {
    lassign $spare master cluster
    set inst [find_instance $name]
    if {$inst eq "NULL"} {
      fail spares "$name is not in the design"
      continue
    }
    dict set spare_insts $inst $name
    if {[[$inst getMaster] getName] ne $master} {
      fail spares "$name is a [[$inst getMaster] getName], where the list gives $master"
    }
    if {![dict exists $spare_clusters $cluster]} {
      fail spares "$name is in cluster $cluster, which the list does not give"
      continue
    }
    set tie_net [lindex [dict get $spare_clusters $cluster] 1]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [net_name $net] ne $tie_net} {
        fail spares "$name: pin $pin is on [net_name $net], not on its tie net $tie_net"
      }
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        fail spares "$name: output $pin drives [net_name $net]"
      }
    }
  }
  if {$failures == $spare_failures} {
    pass spares "[dict size $spare_listed] spares in [dict size $spare_clusters] clusters, inputs on their tie nets, outputs open"
  }
}

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Follows a net back through repeaters and clock gates to the port that drives it.
proc source_port {net} {
  global source_ports
  if {[info exists source_ports($net)]} {
    return $source_ports($net)
  }
  set source_ports($net) [trace_source $net]
  return $source_ports($net)
}

proc trace_source {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [string map {\\ {}} [$driver getName]]
    }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      set net [input_of $inst]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Follows a net forward through repeaters to the scan input or scan output port that it reaches.
proc next_in_chain {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [string map {\\ {}} [$bterm getName]] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$inversions + [is_inverter $inst]}]]
          }
        }
      }
    }
  }
  return $found
}

set scan_failures $failures
set recorded {}
if {![file exists $chain_file]} {
  fail scan "chain file $chain_file not found"
} else {
  foreach line [split [read_file $chain_file] "\n"] {
    if {[lindex $line 0] eq "chain"} {
      lassign $line - chain clock length parity
      dict set recorded $chain [list $clock $length $parity]
    }
  }
}

set on_chain {}
set lengths {}
dict for {clock chains} $target_chains {
  foreach chain $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail scan "scan_in\[$chain\] drives nothing"
      continue
    }
    set net [$port getNet]
    set length 0
    set inversions 0
    set last ""
    while 1 {
      set next [next_in_chain $net]
      if {[llength $next] != 1} {
        fail scan "chain $chain forks or breaks after $length flops"
        break
      }
      lassign [lindex $next 0] kind object steps
      incr inversions $steps
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          fail scan "chain $chain ends at $object"
        }
        break
      }
      if {[dict exists $on_chain $object]} {
        fail scan "[$object getName] is on chains [dict get $on_chain $object] and $chain"
        break
      }
      dict set on_chain $object $chain
      set flop_clock [source_port [[$object findITerm CLK] getNet]]
      if {$flop_clock ne $clock} {
        fail scan "chain $chain on $clock holds [$object getName], clocked from '$flop_clock'"
      }
      incr length
      incr inversions
      set last $object
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail scan "chain $chain breaks at [$object getName]"
        break
      }
    }
    if {$last ne "" && [source_port [[$last findITerm D] getNet]] in $async_inputs} {
      fail scan "chain $chain ends on synchronizer first stage [$last getName]"
    }
    dict lappend lengths $clock $length
    if {![dict exists $recorded $chain]} {
      fail scan "chain $chain is not in $chain_file"
    } elseif {[dict get $recorded $chain] ne [list $clock $length [expr {$inversions % 2}]]} {
      fail scan "chain $chain is $clock, $length flops, parity [expr {$inversions % 2}], but $chain_file records [dict get $recorded $chain]"
    }
  }
}
dict for {clock counts} $lengths {
  set counts [lsort -integer $counts]
  if {[lindex $counts end] - [lindex $counts 0] > 1} {
    fail scan "chains on $clock are not balanced: $counts"
  }
}
set missing 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[$inst findITerm CLK] ne "NULL" && ![dict exists $on_chain $inst] && ![dict exists $spare_insts $inst]} {
    incr missing
    if {$missing <= 5} {
      fail scan "register [$inst getName] ([$master getName]) is on no chain"
    }
  }
}
if {$missing > 5} {
  fail scan "[expr {$missing - 5}] more registers on no chain"
}
dict for {inst name} $spare_insts {
  if {[dict exists $on_chain $inst]} {
    fail scan "listed spare $name is on chain [dict get $on_chain $inst]"
  }
}
if {$failures == $scan_failures} {
  pass scan "[dict size $on_chain] flops on 8 chains, lengths $lengths"
}

# ARBITER DENSITY
set xs {}
set ys {}
foreach inst [arbiter_instances] {
  lappend xs [[$inst getBBox] xMin]
  lappend ys [[$inst getBBox] yMin]
}
if {[llength $xs] == 0} {
  fail arbiter "no cells match $arbiter_cells"
} else {
  # The box spans the middle nine tenths of the arbiter's cells in each direction.
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set cut [expr {[llength $xs] / 20}]
  lassign [list [lindex $xs $cut] [lindex $ys $cut] [lindex $xs end-$cut] [lindex $ys end-$cut]] x0 y0 x1 y1
  set inside 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] >= $x0 && [$cell xMin] < $x1 && [$cell yMin] >= $y0 && [$cell yMin] < $y1} {
      set inside [expr {$inside + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  # Both densities count only the area outside macros and their keep-outs.
  set region [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
  set free [expr {$core_width * $core_height}]
  foreach keepout $keepouts {
    lassign $keepout name left bottom right top
    set free [expr {$free - [microns [expr {$right - $left}]] * [microns [expr {$top - $bottom}]]}]
    set width [expr {min($right, $x1) - max($left, $x0)}]
    set height [expr {min($top, $y1) - max($bottom, $y0)}]
    if {$width > 0 && $height > 0} {
      set region [expr {$region - [microns $width] * [microns $height]}]
    }
  }
  set local [expr {100.0 * $inside / $region}]
  set average [expr {100.0 * $cell_area / $free}]
  set where [format "%.0f,%.0f to %.0f,%.0f um" [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
  if {$local >= $average} {
    fail arbiter [format "arbiter region (%s) is %.1f%% full, not below the average %.1f%%" $where $local $average]
  } else {
    pass arbiter [format "arbiter region (%s) %.1f%% full against %.1f%% on average" $where $local $average]
  }
}

puts "floorplan check: $failures failures"
exit [expr {$failures > 0}]
