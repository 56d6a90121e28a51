source [file join [file dirname [info script]] .. flow common.tcl]

set kit_corner [setting_from_env HOLD_CORNER FF]
set report [setting_from_env HOLD_REPORT $pnr_dir/reports/hold_repair_$kit_corner.rpt]
set hold_uncertainty 8                 ;# ps, as in the constraints
set margins [list $hold_margin 5 0]

# LOAD
# Timed as the repair saw it: scan enable freed, so that the shift paths into SI are timed with the
# functional ones.
lassign [library_files $kit_corner] lefs libs
foreach lib $libs {
  read_liberty $lib
}
read_verilog $pnr_dir/final.v
link_design $top
read_spef $pnr_dir/route.spef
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
  }
}
say "Hold repair cells of $pnr_dir/final.v, timed at $kit_corner with $pnr_dir/route.spef"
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
  set start_name [get_full_name [get_property $path_end startpoint]]
  set cells {}
  set previous ""
  set previous_arrival 0.0
  foreach point [get_property $path_end points] {
    set pin_name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set inst [instance_of $pin_name]
    if {$inst ne "" && $inst eq $previous && [dict exists $hold $inst]} {
      lappend cells $inst [expr {$arrival - $previous_arrival}]
    }
    set previous $inst
    set previous_arrival $arrival
  }
  set slack [get_property $path_end slack]
  set delay [tcl::mathop::+ 0.0 {*}[dict values $cells]]
  set required [expr {[$path_end data_required_time] * 1e12}]
  dict set endpoints $end_name [dict create kind [endpoint_kind $end_pin $end_name $start_name] start $start_name \
    slack $slack cells $cells delay $delay before [expr {$slack - $delay}] \
    required $required hold_time [expr {[$path_end margin] * 1e12}]]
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
