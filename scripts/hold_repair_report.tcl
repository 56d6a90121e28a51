source [file join [file dirname [info script]] .. flow common.tcl]

set kit_corner [setting_from_env HOLD_CORNER FF]
set report [setting_from_env HOLD_REPORT $pnr_dir/reports/hold_repair_$kit_corner.rpt]
set hold_uncertainty 8                 ;# ps, as in the constraints
set margins {10 5 0}                   ;# ps, as the base was built and two below

# LOAD
# Timed as the repair saw it: scan enable freed, so that the shift paths into SI are timed with the
# functional ones.
lassign [library_files $kit_corner] lefs libs
foreach lib $libs {
  read_liberty $lib
}
read_verilog $pnr_dir/final.v
link_design $top
# The post-route stage's parasitics are the final layout's; a layout without that stage has only the
# routing stage's.
set spef [setting_from_env HOLD_SPEF $pnr_dir/post_route.spef]
if {![file exists $spef] && ![info exists ::env(HOLD_SPEF)]} {
  set spef $pnr_dir/route.spef
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports $scan_enable]
set_false_path -from [get_ports $scan_enable]

set lines {}
proc say {text} {
  global lines
  lappend lines $text
  puts $text
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc spread {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return "none"
  }
  set picks {}
  foreach share {0 0.1 0.5 0.9 1} {
    lappend picks [format %.1f [lindex $values [expr {int($share * ($count - 1) + 0.5)}]]]
  }
  return [join $picks " / "]
}

proc pin_named {name} {
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc instance_of {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return ""
  }
  return [string range $pin_name 0 [expr {$slash - 1}]]
}

# HOLD CELLS
# Cells that hold repair inserted carry its hold* names. Buffers that it resized keep their names
# and became delay cells (HB*).
set placed {}
set channel [open $pnr_dir/detail_place.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+\S+_ASAP7_75t_\S+\s+\\?(\S+)} $line -> name]} {
    dict set placed $name 1
  }
}
close $channel

set hold {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[regexp {^hold[0-9]+$} $name]} {
    dict set hold $name inserted
  } elseif {[string match HB* $master]} {
    dict set hold $name [expr {[dict exists $placed $name] ? "resized placed buffer" : "resized repair buffer"}]
  }
}

set cell_count 0
set cell_area 0.0
set hold_area 0.0
set masters {}
set hold_masters {}
set areas {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match TAPCELL* $master] || [lsearch -exact $macro_masters $master] >= 0} {
    continue
  }
  set area [get_property [get_lib_cells -of_objects $cell] area]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  set name [get_full_name $cell]
  if {[dict exists $hold $name]} {
    set hold_area [expr {$hold_area + $area}]
    dict incr masters "[dict get $hold $name] $master"
    dict set hold_masters $name $master
    dict set areas $master $area
  }
}
say "Hold repair cells of $pnr_dir/final.v, timed at $kit_corner with $spef"
say ""
dict for {key count} $masters {
  say [format "  %-50s %6d" $key $count]
}
say [format "hold repair cells: %d of %d placed cells (%.1f%%), %.1f of %.1f um2 (%.1f%%)" [dict size $hold] \
  $cell_count [expr {100.0 * [dict size $hold] / $cell_count}] $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]

# ENDPOINTS
# The worst hold path of every endpoint. Removing the repair's cells from it gives back their delay,
# which estimates the slack before repair with the wires as routed.
proc endpoint_kind {end_pin end_name start_name} {
  global macro_masters
  if {[instance_of $end_name] eq ""} {
    return "output port"
  }
  set master [get_property [get_cells -of_objects $end_pin] ref_name]
  set from_port [expr {[instance_of $start_name] eq ""}]
  if {$from_port && ![string match scan_in* $start_name]} {
    return "input port"
  }
  if {[lsearch -exact $macro_masters $master] >= 0} {
    return "macro input"
  }
  if {[string match ICG* $master]} {
    return "clock gate enable"
  }
  if {[string match */SI $end_name]} {
    return [expr {$from_port ? "scan input" : "shift link"}]
  }
  return functional
}

set endpoints {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set end_pin [get_property $path_end endpoint]
  set end_name [get_full_name $end_pin]
  set start_pin [get_property $path_end startpoint]
  set start_name [get_full_name $start_pin]
  set cells {}
  set previous ""
  set previous_arrival 0.0
  set first_cell ""
  set first_delay 0.0
  foreach point [get_property $path_end points] {
    set pin_name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set inst [instance_of $pin_name]
    if {$inst ne "" && $inst eq $previous} {
      if {[dict exists $hold $inst]} {
        lappend cells $inst [expr {$arrival - $previous_arrival}]
      }
      if {$first_cell eq ""} {
        set first_cell $inst
        set first_delay [expr {$arrival - $previous_arrival}]
      }
    }
    set previous $inst
    set previous_arrival $arrival
  }
  set slack [get_property $path_end slack]
  set delay [tcl::mathop::+ 0.0 {*}[dict values $cells]]
  set required [expr {[$path_end data_required_time] * 1e12}]
  set end_master [expr {[instance_of $end_name] eq "" ? "" : [get_property [get_cells -of_objects $end_pin] ref_name]}]
  set start_master [expr {[instance_of $start_name] eq "" ? "" : [get_property [get_cells -of_objects $start_pin] ref_name]}]
  dict set endpoints $end_name [dict create kind [endpoint_kind $end_pin $end_name $start_name] start $start_name \
    slack $slack cells $cells delay $delay before [expr {$slack - $delay}] \
    required $required hold_time [expr {[$path_end margin] * 1e12}] \
    end_master $end_master start_master $start_master \
    capture [expr {[$path_end target_clk_delay] * 1e12}] \
    first_cell $first_cell first_delay $first_delay]
}

say ""
say [format "%-18s %9s %9s %7s %10s %22s %28s" kind endpoints repaired cells "hold time" "slack now" "slack before (estimate)"]
set kinds {}
dict for {name info} $endpoints {
  dict lappend kinds [dict get $info kind] $name
}
set on_paths {}
dict for {kind names} $kinds {
  set repaired 0
  set cells 0
  set now {}
  set before {}
  set hold_times {}
  foreach name $names {
    set info [dict get $endpoints $name]
    if {[dict size [dict get $info cells]] == 0} {
      continue
    }
    incr repaired
    incr cells [dict size [dict get $info cells]]
    foreach cell [dict keys [dict get $info cells]] {
      dict set on_paths $cell $kind
    }
    lappend now [dict get $info slack]
    lappend before [dict get $info before]
    lappend hold_times [dict get $info hold_time]
  }
  set hold_time [expr {[llength $hold_times] > 0 ? [format %.1f [median $hold_times]] : "none"}]
  say [format "%-18s %9d %9d %7d %10s %22s %28s" $kind [llength $names] $repaired $cells $hold_time [spread $now] \
    [spread $before]]
}
say "slack figures in ps: least / 10% / median / 90% / most; hold time is the library's, median of the repaired"
set off_paths [expr {[dict size $hold] - [dict size $on_paths]}]
say "hold repair cells on no endpoint's worst path: $off_paths"

set by_kind {}
dict for {cell kind} $on_paths {
  dict incr by_kind $kind
}
say ""
say "hold repair cells by the kind of the first endpoint whose worst path they are on:"
dict for {kind count} $by_kind {
  say [format "  %-18s %6d" $kind $count]
}

# CLOCK STRUCTURE
# A register's leaf is the cell that drives its clock pin, and its gate the first clock gate above it.
proc clock_source {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc clock_place {flop} {
  set leaf [clock_source [pin_named $flop/CLK]]
  set gate ""
  set cell $leaf
  while {$cell ne ""} {
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set gate [get_full_name $cell]
      break
    }
    set cell [clock_source [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return [list [get_full_name $leaf] $gate]
}

proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk_\w+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# CHAIN LINKS
# Skew is the middle arrival of the capturing clock pin less that of the launching one. The skew that
# hold sees is the late capture less the early launch, less the pessimism removed on their common
# path, so it holds the early and late derates on the part of the two clock paths that differs.
set chains {}
set channel [open $scan_chain_file]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "flop"} {
    dict set chains [lindex $line 1] [lindex $line 2] [lindex $line 3]
  }
}
close $channel

set places {}
set arrivals {}
dict for {chain flops} $chains {
  dict for {position flop} $flops {
    dict set places $flop [clock_place $flop]
    dict set arrivals $flop [clock_arrival [pin_named $flop/CLK]]
  }
}

set links {}
dict for {chain flops} $chains {
  set previous ""
  foreach position [lsort -integer [dict keys $flops]] {
    set flop [dict get $flops $position]
    if {$previous ne ""} {
      lassign [dict get $places $previous] launch_leaf launch_gate
      lassign [dict get $places $flop] capture_leaf capture_gate
      if {$launch_leaf eq $capture_leaf} {
        set relation "same leaf"
      } elseif {$launch_gate eq "" && $capture_gate eq ""} {
        set relation "ungated, other leaf"
      } elseif {$launch_gate eq $capture_gate} {
        set relation "same gate, other leaf"
      } elseif {$launch_gate eq "" || $capture_gate eq ""} {
        set relation "gated and ungated"
      } else {
        set relation "other gates"
      }
      lassign [dict get $arrivals $previous] launch_early launch_late
      lassign [dict get $arrivals $flop] capture_early capture_late
      set info [dict get $endpoints $flop/SI]
      set skew [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2.0}]
      set hold_skew [expr {[dict get $info required] - $hold_uncertainty - [dict get $info hold_time] - $launch_early}]
      dict lappend links $relation [list $skew $hold_skew [dict size [dict get $info cells]] [dict get $info before] \
        [dict get $info delay] $launch_gate $capture_gate]
    }
    set previous $flop
  }
}

say ""
say "Chain links at $kit_corner, skews in ps: least / 10% / median / 90% / most"
say [format "%-22s %6s %9s %7s %32s %32s" relation links repaired cells "skew" "skew seen by hold"]
set all_skews {}
dict for {relation items} $links {
  set repaired 0
  set cells 0
  set skews {}
  set hold_skews {}
  foreach item $items {
    lassign $item skew hold_skew count
    lappend skews $skew
    lappend all_skews $skew
    lappend hold_skews $hold_skew
    if {$count > 0} {
      incr repaired
      incr cells $count
    }
  }
  say [format "%-22s %6d %9d %7d %32s %32s" $relation [llength $items] $repaired $cells [spread $skews] [spread $hold_skews]]
}
say "skew of every link: [spread $all_skews]"

set gate_pairs {}
dict for {relation items} $links {
  foreach item $items {
    lassign $item skew hold_skew count before delay launch_gate capture_gate
    if {$count == 0} {
      continue
    }
    set pair [lmap gate [list $launch_gate $capture_gate] {
      expr {$gate eq "" ? "ungated" : [regsub -all {\[[0-9]+\]} [string map {.u_cell ""} $gate] {[*]}]}
    }]
    dict incr gate_pairs [join [lsort $pair] " and "]
  }
}
say "repaired links by the clock gates of their two flops:"
foreach {pair count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $gate_pairs] 0 11] {
  say [format "  %5d  %s" $count $pair]
}

# MARGIN ESTIMATE
# Each repaired endpoint keeps as many of its cells as its slack before repair needs to reach the
# margin, at the mean delay of its own cells. A cell is kept when any endpoint keeps it.
proc kept_cells {margin} {
  global endpoints
  set kept {}
  set short 0
  dict for {name info} $endpoints {
    set cells [dict get $info cells]
    set count [dict size $cells]
    set before [dict get $info before]
    if {$count == 0 || $before >= $margin} {
      continue
    }
    set step [expr {[dict get $info delay] / $count}]
    set needed [expr {min($count, int(ceil(($margin - $before) / $step - 1e-9)))}]
    incr short
    foreach cell [lrange [dict keys $cells] 0 [expr {$needed - 1}]] {
      dict set kept $cell [dict get $info kind]
    }
  }
  return [list $kept $short]
}

say ""
say "Estimate for other repair margins, from the slack before repair at $kit_corner:"
foreach margin $margins {
  set counts {}
  lassign [kept_cells $margin] kept short
  dict for {cell kind} $kept {
    dict incr counts $kind
  }
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  set text [format "  margin %2d ps: %5d endpoints short, %5d cells" $margin $short $total]
  dict for {kind count} $counts {
    append text ", $kind $count"
  }
  say $text
}

# CHAIN ORDER ESTIMATE
# Chains that keep their flops but take them gate by gate and leaf by leaf cross a gate once for
# each gate that they hold, and a leaf once for each further leaf under that gate. Each crossing
# needs cells at the rate of today's links of the same relation.
set crossings {}
dict for {chain flops} $chains {
  set gates {}
  foreach flop [dict values $flops] {
    lassign [dict get $places $flop] leaf gate
    dict set gates $gate $leaf 1
  }
  dict incr crossings "other gates" [expr {[dict size $gates] - 1}]
  dict for {gate leaves} $gates {
    dict incr crossings [expr {$gate eq "" ? "ungated, other leaf" : "same gate, other leaf"}] [expr {[dict size $leaves] - 1}]
  }
}
say ""
say "Estimate for chains ordered by clock gate and leaf: [join [lmap {relation count} $crossings {format "%s %d" $relation $count}] ", "] crossings"
foreach margin $margins {
  set today 0.0
  set ordered 0.0
  dict for {relation items} $links {
    set cells 0
    foreach item $items {
      lassign $item skew hold_skew count before delay
      if {$count > 0 && $before < $margin} {
        incr cells [expr {min($count, int(ceil(($margin - $before) / ($delay / $count) - 1e-9)))}]
      }
    }
    set today [expr {$today + $cells}]
    if {[dict exists $crossings $relation]} {
      set ordered [expr {$ordered + double($cells) / [llength $items] * [dict get $crossings $relation]}]
    }
  }
  say [format "  margin %2d ps: %5.0f cells on shift links in today's order, %5.0f ordered by gate and leaf" $margin $today $ordered]
}

# RELEASE 1.1 ESTIMATE
# The planned changes together: queue macros clocked ahead of the registers that write them, one
# delay cell on each input port, chains by clock gate and leaf, and a margin from the measured loss
# between global-route and extracted hold slack (5.6 ps in the released run). The tag macros keep
# their clock. The slack before repair is the one above, with the wires as routed.
set plan_margins {6 5.6 10}             ;# ps, the planned margin first
set queue_macro fakeregfile_64x64
set tag_macro fakeregfile_32x46
set cell_target 3000
set area_target 210.0                   ;# um2

# Delay of each hold cell master at this corner, the mean over the worst paths
set samples {}
dict for {name info} $endpoints {
  dict for {cell delay} [dict get $info cells] {
    dict lappend samples [dict get $hold_masters $cell] $delay
  }
}
set delay_cells {}
foreach master $hold_cells {
  if {[string match HB*xp67_* $master] && [dict exists $samples $master]} {
    set values [dict get $samples $master]
    dict set delay_cells $master [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}
if {[dict size $delay_cells] == 0} {
  error "no delay cell of $hold_cells lies on a worst path"
}
set delay_cells [lsort -stride 2 -index 1 -real $delay_cells]
lassign $delay_cells smallest_cell smallest_delay

proc needed {cells shortfall} {
  set count [dict size $cells]
  if {$shortfall <= 0 || $count == 0} {
    return 0
  }
  set delay [tcl::mathop::+ 0.0 {*}[dict values $cells]]
  return [expr {min($count, int(ceil($shortfall / ($delay / $count) - 1e-9)))}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Clock arrival of every register that writes a macro, and the hold slack of every endpoint
# that a macro's read data reaches
set launches {}
set read_data {}
dict for {name info} $endpoints {
  if {[dict get $info kind] eq "macro input" && [dict get $info start_master] ne ""} {
    set start [instance_of [dict get $info start]]
    if {![dict exists $launches $start]} {
      dict set launches $start [lindex [clock_arrival [pin_named $start/CLK]] 0]
    }
  }
}
foreach master $macro_masters {
  foreach macro [get_cells -quiet -filter "ref_name == $master" *] {
    set clock_pins {}
    foreach pin $macro_clock_pins {
      lappend clock_pins {*}[get_pins -of_objects $macro -filter "lib_pin_name == $pin"]
    }
    set path_ends [find_timing_paths -from $clock_pins -path_delay min -group_path_count 100000 -endpoint_path_count 1]
    foreach path_end $path_ends {
      dict set read_data [get_full_name [get_property $path_end endpoint]] \
        [list [get_full_name $macro] [get_property $path_end slack]]
    }
  }
}

# A macro's clock is set ahead of the mean clock arrival of the registers that write it, so that
# its worst input meets the margin by the hold equation: the lead is the hold time and uncertainty
# and margin, less that input's delay from the registers' mean clock arrival. No pessimism removal
# is given back on these paths, since the earlier tap shares less of the tree with the registers.
proc macro_inputs {master} {
  global endpoints launches
  set macros {}
  dict for {name info} $endpoints {
    set start [instance_of [dict get $info start]]
    if {[dict get $info kind] ne "macro input" || [dict get $info end_master] ne $master || ![dict exists $launches $start]} {
      continue
    }
    set arrival [expr {[dict get $info slack] + [dict get $info required] - [dict get $info delay]}]
    dict lappend macros [instance_of $name] [list $name $arrival [dict get $launches $start] [dict get $info capture]]
  }
  return $macros
}

# Clock-to-pin delay of every input, from its own register's clock
proc clock_to_pin {macros} {
  set delays {}
  dict for {macro items} $macros {
    foreach item $items {
      lassign $item name arrival launch
      lappend delays [expr {$arrival - $launch}]
    }
  }
  return $delays
}

# For each macro, its lead and how much earlier its clock arrives than as built. A lead given
# applies to every macro, otherwise each takes what its worst input needs.
proc macro_schedule {macros margin {lead ""}} {
  global endpoints hold_uncertainty
  set schedule {}
  dict for {macro items} $macros {
    set launch [mean [lmap item $items {lindex $item 2}]]
    set capture [mean [lmap item $items {lindex $item 3}]]
    set need {}
    foreach item $items {
      lassign $item name arrival
      lappend need [expr {[dict get $endpoints $name hold_time] + $hold_uncertainty + $margin - ($arrival - $launch)}]
    }
    set macro_lead [expr {$lead eq "" ? [tcl::mathfunc::max {*}$need] : $lead}]
    dict set schedule $macro [list $macro_lead [expr {$capture - $launch + $macro_lead}] $launch]
  }
  return $schedule
}

# Cells and area of every path group at one margin, with each macro's clock moved earlier as the
# schedule gives. An input port, scan inputs included, takes the smallest delay cell that covers
# its worst endpoint, in place of its first cell, and its endpoints that are still short keep their
# own cells at their own rate. An endpoint left short with no cell of its own takes new cells of
# the smallest size.
proc plan_estimate {margin schedule} {
  global endpoints hold_masters areas delay_cells smallest_cell smallest_delay links crossings queue_macro
  global hold_uncertainty read_data
  set kept {}
  set ports {}
  set rows {}
  set uncovered {}
  dict for {name info} $endpoints {
    set kind [dict get $info kind]
    set before [dict get $info before]
    set cells [dict get $info cells]
    if {$kind eq "macro input"} {
      set kind [expr {[dict get $info end_master] eq $queue_macro ? "queue macro input" : "tag macro input"}]
      if {[dict exists $schedule [instance_of $name]]} {
        lassign [dict get $schedule [instance_of $name]] lead shift launch
        set arrival [expr {[dict get $info slack] + [dict get $info required] - [dict get $info delay]}]
        set before [expr {$arrival - $launch + $lead - [dict get $info hold_time] - $hold_uncertainty}]
      }
    }
    if {$kind eq "shift link"} {
      continue
    }
    if {$kind in {"input port" "scan input"}} {
      set first [dict get $info first_cell]
      if {![dict exists $cells $first]} {
        set before [expr {$before - [dict get $info first_delay]}]
      }
      dict unset cells $first
      dict lappend ports [dict get $info start] [list [expr {$margin - $before}] $cells $kind]
      continue
    }
    set count [needed $cells [expr {$margin - $before}]]
    foreach cell [lrange [dict keys $cells] 0 [expr {$count - 1}]] {
      if {![dict exists $kept $cell]} {
        dict set kept $cell $kind
      }
    }
    if {$before < $margin && [dict size $cells] == 0} {
      dict lappend uncovered $kind [expr {$margin - $before}]
    }
  }

  set port_cells {}
  dict for {port items} $ports {
    set worst [tcl::mathfunc::max {*}[lmap item $items {lindex $item 0}]]
    if {$worst <= 0} {
      continue
    }
    dict for {master delay} $delay_cells {
      if {$delay >= $worst} {
        break
      }
    }
    dict lappend rows [lindex $items 0 2] [dict get $areas $master]
    dict incr port_cells $master
    foreach item $items {
      lassign $item shortfall cells kind
      set count [needed $cells [expr {$shortfall - $delay}]]
      foreach cell [lrange [dict keys $cells] 0 [expr {$count - 1}]] {
        if {![dict exists $kept $cell]} {
          dict set kept $cell $kind
        }
      }
      if {$shortfall > $delay && [dict size $cells] == 0} {
        dict lappend uncovered $kind [expr {$shortfall - $delay}]
      }
    }
  }

  # Read data leaves each moved macro earlier by its move
  dict for {name item} $read_data {
    lassign $item macro slack
    if {[dict exists $schedule $macro]} {
      set shortfall [expr {$margin - $slack + [lindex [dict get $schedule $macro] 1]}]
      if {$shortfall > 0} {
        dict lappend uncovered "macro read data" $shortfall
      }
    }
  }

  dict for {cell kind} $kept {
    dict lappend rows $kind [dict get $areas [dict get $hold_masters $cell]]
  }
  dict for {kind shortfalls} $uncovered {
    foreach shortfall $shortfalls {
      set count [expr {int(ceil($shortfall / $smallest_delay - 1e-9))}]
      dict lappend rows $kind {*}[lrepeat $count [dict get $areas $smallest_cell]]
    }
  }

  # Shift links in gate and leaf order, at the rate of today's links of each relation, and at
  # the mean area of the cells that today's links keep
  set shift_cells 0.0
  set shift_areas {}
  dict for {relation items} $links {
    set count 0
    foreach item $items {
      lassign $item skew hold_skew cell_count before delay
      if {$cell_count > 0 && $before < $margin} {
        incr count [expr {min($cell_count, int(ceil(($margin - $before) / ($delay / $cell_count) - 1e-9)))}]
      }
    }
    if {[dict exists $crossings $relation]} {
      set shift_cells [expr {$shift_cells + double($count) / [llength $items] * [dict get $crossings $relation]}]
    }
  }
  dict for {name info} $endpoints {
    if {[dict get $info kind] eq "shift link"} {
      set cells [dict get $info cells]
      set count [needed $cells [expr {$margin - [dict get $info before]}]]
      foreach cell [lrange [dict keys $cells] 0 [expr {$count - 1}]] {
        lappend shift_areas [dict get $areas [dict get $hold_masters $cell]]
      }
    }
  }
  set result {}
  dict for {kind cell_areas} $rows {
    dict set result $kind [list [llength $cell_areas] [tcl::mathop::+ 0.0 {*}$cell_areas]]
  }
  dict set result "shift link" [list $shift_cells [expr {$shift_cells * [mean $shift_areas]}]]
  dict set result "port cells" $port_cells
  dict set result uncovered [lmap {kind shortfalls} $uncovered {list $kind [llength $shortfalls]}]
  return $result
}

set queue_inputs [macro_inputs $queue_macro]
set tag_inputs [macro_inputs $tag_macro]
say ""
say "Estimate for release 1.1 at $kit_corner: queue macros clocked ahead, one delay cell per input port,"
say "chains by gate and leaf"
say "queue macro inputs, clock to pin from their own register (ps): [spread [clock_to_pin $queue_inputs]]"
set read_slacks {}
dict for {name item} $read_data {
  lassign $item macro slack
  if {[dict exists $queue_inputs $macro]} {
    lappend read_slacks $slack
  }
}
say "queue macro read data, [llength $read_slacks] endpoints, hold slack as built (ps): [spread $read_slacks]"
set text [lmap {master delay} $delay_cells {
  format "%s %.1f ps %.3f um2" [regsub {_ASAP7.*} $master ""] $delay [dict get $areas $master]
}]
say "delay cells: [join $text ", "]"
set estimates {}
set tag_estimates {}
foreach margin $plan_margins {
  set schedule [macro_schedule $queue_inputs $margin]
  set leads [lmap {macro clock} $schedule {lindex $clock 0}]
  set read_slacks {}
  dict for {name item} $read_data {
    lassign $item macro slack
    if {[dict exists $schedule $macro]} {
      lappend read_slacks [expr {$slack - [lindex [dict get $schedule $macro] 1]}]
    }
  }
  say [format "  margin %3s ps: queue macro clocks %s ps ahead of their registers," $margin [spread $leads]]
  say "                [spread [lmap {macro clock} $schedule {lindex $clock 1}]] ps earlier than built,"
  say "                read data hold slack after the move [spread $read_slacks] ps"
  dict set estimates $margin [plan_estimate $margin $schedule]
  set tag_schedule [macro_schedule $tag_inputs $margin [median $leads]]
  dict set tag_estimates $margin [plan_estimate $margin [dict merge $schedule $tag_schedule]]
}
set groups {"scan input" "shift link" "input port" functional "queue macro input" "tag macro input" "macro read data"
  "output port" "clock gate enable"}
proc total {result} {
  global groups
  set cells 0.0
  set area 0.0
  foreach group $groups {
    if {[dict exists $result $group]} {
      lassign [dict get $result $group] group_cells group_area
      set cells [expr {$cells + $group_cells}]
      set area [expr {$area + $group_area}]
    }
  }
  return [list $cells $area]
}

say [format "%-20s %s" "path group" [join [lmap margin $plan_margins {format "%17s" "margin $margin ps"}] "  "]]
say [format "%-20s %s" "" [join [lmap margin $plan_margins {format "%8s %8s" cells um2}] "  "]]
foreach group [concat $groups total] {
  set fields {}
  foreach margin $plan_margins {
    set result [dict get $estimates $margin]
    if {$group eq "total"} {
      lassign [total $result] cells area
    } elseif {[dict exists $result $group]} {
      lassign [dict get $result $group] cells area
    } else {
      lassign {0 0.0} cells area
    }
    lappend fields [format "%8.0f %8.1f" $cells $area]
  }
  say [format "%-20s %s" $group [join $fields "  "]]
}
say [format "%-20s %s" target [join [lmap margin $plan_margins {format "%8d %8.1f" $cell_target $area_target}] "  "]]
foreach margin $plan_margins {
  set result [dict get $estimates $margin]
  lassign [total $result] cells area
  set verdict [expr {$cells <= $cell_target && $area <= $area_target ? "within" : "over"}]
  set port_cells [lmap {master count} [lsort -stride 2 [dict get $result "port cells"]] {
    format "%s %d" [regsub {_ASAP7.*} $master ""] $count
  }]
  set uncovered [expr {[llength [dict get $result uncovered]] ? [join [dict get $result uncovered] ", "] : "none"}]
  say [format "  margin %3s ps: %.0f cells and %.1f um2, %s the targets" $margin $cells $area $verdict]
  say "                port delay cells [join $port_cells ", "], endpoints short with no cell of their own: $uncovered"
}
foreach margin $plan_margins {
  set result [dict get $tag_estimates $margin]
  lassign [expr {[dict exists $result "tag macro input"] ? [dict get $result "tag macro input"] : {0 0.0}}] cells area
  lassign [total $result] all_cells all_area
  say [format "  margin %3s ps, tag macros at the queue macros' median lead: their inputs %.0f cells %.1f um2," \
    $margin $cells $area]
  say [format "                all paths %.0f cells %.1f um2" $all_cells $all_area]
}

# POWER
# Vectorless, at the corner read, with the default activities. The instance report is taken through
# a file, because it comes back empty when captured in a variable.
close [file tempfile power_file]
report_power -digits 6 > $power_file
set text [read_file $power_file]
set cell_power 0.0
set cell_leakage 0.0
foreach group {Sequential Combinational Clock} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    error "no $group line in the power report"
  }
  set cell_power [expr {$cell_power + $total}]
  set cell_leakage [expr {$cell_leakage + $leakage}]
}
report_power -instances [get_cells [dict keys $hold]] -digits 9 > $power_file
set text [read_file $power_file]
file delete $power_file
set hold_power 0.0
set hold_leakage 0.0
set counted 0
foreach line [split $text "\n"] {
  if {[llength $line] == 5 && [dict exists $hold [lindex $line 4]]} {
    set hold_power [expr {$hold_power + [lindex $line 3]}]
    set hold_leakage [expr {$hold_leakage + [lindex $line 2]}]
    incr counted
  }
}
if {$counted != [dict size $hold]} {
  error "the power report lists $counted of [dict size $hold] hold repair cells"
}
say ""
say [format "power at %s: hold repair cells %.3f of %.3f mW of standard cells (%.1f%%), leakage %.2f of %.2f uW (%.1f%%)" \
  $kit_corner [expr {$hold_power * 1e3}] [expr {$cell_power * 1e3}] [expr {100 * $hold_power / $cell_power}] \
  [expr {$hold_leakage * 1e6}] [expr {$cell_leakage * 1e6}] [expr {100 * $hold_leakage / $cell_leakage}]]

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
