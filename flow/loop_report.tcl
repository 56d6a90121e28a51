source [file join [file dirname [info script]] common.tcl]

set stage [setting_from_env LOOP_STAGE detail_place]
set parasitics [setting_from_env LOOP_PARASITICS global_route]
set reserve $loop_reserve

# From the clock tree on, the constraints propagate the built clocks
set ::clock_tree_built [expr {$stage in {cts global_route route post_route final}}]
open_stage $stage

if {$parasitics eq "extracted"} {
  read_spef $pnr_dir/$stage.spef
} elseif {$parasitics eq "global_route"} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ENDPOINT GROUPS
# Registers that this cycle's grant updates, so every path into them passes through the override
# stage, and the grant register, whose paths start the issue stage of the next cycle.
set into_groups {
  "request and data pools"    {u_arbiter.req_pool* u_arbiter.data_pool*}
  "age matrix"                {u_arbiter.g_row*}
  "weight counts"             {u_arbiter.weight_count*}
  "starvation counts"         {u_arbiter.wait_count*}
  "grant register"            {u_arbiter.grant_q* u_arbiter.grant_merge_q* u_arbiter.grant_class_q*}
  "head pop"                  {g_engine*.u_queue.slot_valid* g_engine*.u_queue.rp*}
  "acceptance"                {g_engine*.u_queue.pending* g_engine*.u_queue.req_ready*}
}

proc register_pins {patterns pin} {
  set pins {}
  foreach pattern $patterns {
    foreach inst [get_cells -quiet $pattern] {
      set found [get_pins -quiet -of_objects $inst -filter "lib_pin_name == $pin"]
      lappend pins {*}$found
    }
  }
  return $pins
}

set report [setting_from_env LOOP_REPORT $pnr_dir/reports/loop_slack.rpt]
set channel [open $report w]
puts $channel "override stage slack at $stage, $parasitics parasitics, reserve $reserve ps"
set failures 0
set rows {}
foreach {name patterns} $into_groups {
  set pins [register_pins $patterns D]
  if {[llength $pins] == 0} {
    error "no register matches $name ($patterns)"
  }
  lappend rows [list "into $name" [find_timing_paths -to $pins -path_delay max -group_path_count 1]]
}
set starts [register_pins {u_arbiter.grant_q* u_arbiter.grant_merge_q* u_arbiter.grant_class_q*} CLK]
lappend rows [list "from the grant register" [find_timing_paths -from $starts -path_delay max -group_path_count 1]]

foreach row $rows {
  lassign $row name paths
  if {[llength $paths] == 0} {
    error "no timed path for $name"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set verdict [expr {$slack >= $reserve ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts $channel [format "%-4s %-30s %7.1f ps  %s -> %s" $verdict $name $slack $start $end]
}
puts $channel "override stage: $failures groups below the reserve"
close $channel
puts [read_file $report]
