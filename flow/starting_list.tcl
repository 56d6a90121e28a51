source [file join [file dirname [info script]] common.tcl]

set base_dir [setting_from_env STARTING_LIST_BASE build/pnr]
set parasitics [setting_from_env STARTING_LIST_SPEF build/signoff/langur_d2h/parasitics/SS.spef]
set report_dir [setting_from_env STARTING_LIST_DIR $pnr_dir/reports]
set report [setting_from_env STARTING_LIST_REPORT $report_dir/starting_list.rpt]
set path_report [file rootname $report]_paths.rpt
set stage_target $loop_reserve          ;# ps, the override stage's share left to the revision
set other_target $setup_margin          ;# ps, for the revision's rerouted neighbours
set slvt_limit 24.5                    ;# percent of the base's cells, 25 less the revision's 300 cells

# ROUTED BASE
# The parasitics are read ahead of the constraints, because the port budgets take their reference
# register from the clock arrivals that the tree has when the SDC is read.
set ::clock_tree_built 1
lassign [library_files] lefs libs
read_db $base_dir/final.odb
foreach lib $libs {
  read_liberty $lib
}
if {![file exists $parasitics]} {
  error "parasitics $parasitics not found"
}
read_spef $parasitics
read_timing_setup {}
set core_period [format %.0f [get_property [get_clocks clk_core] period]]
set axil_period [format %.0f [get_property [get_clocks clk_axil] period]]

# ENDPOINT SETS
proc register_pins {patterns pin} {
  set pins {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
      error "no register matches $pattern"
    }
    lappend pins {*}[get_pins -quiet -of_objects $cells -filter "lib_pin_name == $pin"]
  }
  return $pins
}

# The output ports, and the D pins of the registers that drive the outputs named in driven
proc port_endpoints {patterns driven} {
  set ends [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $ends] == 0} {
    error "no output port matches $patterns"
  }
  if {$driven ne ""} {
    set starts [get_fanin -to [get_ports -filter "direction == output" $driven] -startpoints_only]
    lappend ends {*}[get_pins -quiet -of_objects [get_cells -quiet -of_objects $starts] -filter "lib_pin_name == D"]
  }
  return $ends
}

proc input_ports {patterns} {
  set ports [get_ports -quiet -filter "direction == input" $patterns]
  if {[llength $ports] == 0} {
    error "no input port matches $patterns"
  }
  return $ports
}

proc name_set {objects} {
  set names {}
  foreach object $objects {
    dict set names [get_full_name $object] 1
  }
  return $names
}

set members(loop) [name_set [register_pins $loop_endpoints D]]
set grant_clocks [register_pins $loop_starts CLK]
foreach path [find_timing_paths -from $grant_clocks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $stage_target] {
  if {[get_property $path slack] < $stage_target} {
    dict set members(loop) [get_full_name [get_property $path endpoint]] 1
  }
}

set tag_master fakeregfile_32x46
set tag_macros [get_cells -quiet -filter "ref_name == $tag_master" *]
if {[llength $tag_macros] == 0} {
  error "no $tag_master instance found"
}
set tag_inputs {}
foreach pin [get_pins -of_objects $tag_macros -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ni $macro_clock_pins} {
    lappend tag_inputs $pin
  }
}
set members(tags) [name_set $tag_inputs]

set record_registers {u_window.alloc_entry_q* u_window.alloc_any_q* u_arbiter.rec_hit_q* u_issue.rec_entry_q*}
set members(record) [name_set [register_pins $record_registers D]]
set cache_ports {d2h_* h2d_*}
set members(cache) [name_set [concat [port_endpoints $cache_ports $cache_ports] \
  [get_fanout -from [input_ports $cache_ports] -endpoints_only]]]
set members(engine) [name_set [port_endpoints eng_* eng_req_ready*]]
set members(axil) [name_set [port_endpoints axil_* {}]]
array set starts {loop {} tags {} record {}}
foreach {class patterns} [list cache $cache_ports engine eng_* axil axil_*] {
  set starts($class) [name_set [input_ports $patterns]]
}

# WORST PATH OF EVERY ENDPOINT
# {endpoint {slack startpoint start_clock end_clock}}, with the endpoint pins kept apart as objects
proc endpoint_paths {} {
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $found $endpoint] && [lindex [dict get $found $endpoint] 0] <= $slack} {
      continue
    }
    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
      set clock [get_property $path $property]
      lappend clocks [expr {$clock eq "" ? "" : [get_name $clock]}]
    }
    set start [get_property $path startpoint]
    dict set found $endpoint [list $slack [get_full_name $start] {*}$clocks]
    dict set ::endpoint_pins $endpoint [get_property $path endpoint]
    dict set ::start_pins [get_full_name $start] $start
  }
  if {[dict size $found] == 0} {
    error "no timed endpoint"
  }
  return $found
}

set endpoint_pins {}
set start_pins {}
set base [endpoint_paths]

# CLASSES
# Each endpoint counts once, in the first class that it matches, in the order below.
set classes [list \
  loop     "override stage and loop" $stage_target \
  tags     "tag-macro write"         $stage_target \
  record   "allocation record"       $stage_target \
  cache    "cache-port registers"    $other_target \
  engine   "engine ready"            $other_target \
  axil     "AXI domain"              $other_target \
  crossing "AXI crossing"            $other_target \
  core     "other core"              $other_target]

set class_of {}
dict for {endpoint info} $base {
  lassign $info slack start start_clock end_clock
  set class ""
  foreach name {loop tags record cache engine axil} {
    if {[dict exists $members($name) $endpoint] || [dict exists $starts($name) $start]} {
      set class $name
      break
    }
  }
  if {$class eq "" && $start_clock eq "clk_axil" && $end_clock eq "clk_axil"} {
    set class axil
  } elseif {$class eq "" && $start_clock ne $end_clock} {
    set class crossing
  } elseif {$class eq ""} {
    set class core
  }
  dict set class_of $endpoint $class
}
foreach {class label target} $classes {
  if {$class ni [dict values $class_of]} {
    error "no endpoint falls in the class $label"
  }
}

# REPORTS
proc class_table {channel timing title} {
  global classes class_of path_report
  puts $channel "\n$title"
  puts $channel [format "%-25s %6s %9s %6s %8s  %s" class target endpoints below worst "worst path"]
  set long [open $path_report a]
  puts $long "\n$title"
  foreach {class label target} $classes {
    set count 0
    set below 0
    set worst ""
    dict for {endpoint info} $timing {
      if {[dict get $class_of $endpoint] ne $class} {
        continue
      }
      incr count
      set slack [lindex $info 0]
      if {$slack < $target} {
        incr below
      }
      if {$worst eq "" || $slack < [lindex $worst 1]} {
        set worst [list $endpoint {*}$info]
      }
    }
    lassign $worst endpoint slack start
    puts $channel [format "%-25s %6.0f %9d %6d %8.1f  %s -> %s" $label $target $count $below $slack $start $endpoint]
    puts $long [format "\n%s: worst path, %.1f ps against %.0f ps" $label $slack $target]
    with_output_to_variable text {
      report_checks -from [dict get $::start_pins $start] -to [dict get $::endpoint_pins $endpoint] -path_delay max \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    puts $long $text
  }
  close $long
}

proc overall_line {channel timing} {
  set failing 0
  dict for {endpoint info} $timing {
    if {[lindex $info 0] < 0} {
      incr failing
    }
  }
  puts $channel [format "WNS %.1f ps, TNS %.1f ps, %d of %d endpoints below 0 ps" [worst_slack -max] \
    [total_negative_slack -max] $failing [dict size $timing]]
}

# The share counts standard cells, tie cells included, without macros, taps and fillers.
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

file mkdir [file dirname $report]
set channel [open $report w]
set long [open $path_report w]
puts $long "Worst path of each class on $base_dir/final.odb at a clk_core period of $core_period ps"
close $long

puts $channel "Starting list at a clk_core period of $core_period ps, on $base_dir/final.odb"
puts $channel "Constraints $sdc_file (clk_core $core_period ps, clk_axil $axil_period ps), setup at SS"
puts $channel "Parasitics $parasitics"
puts $channel "Each endpoint counts once, in the first class that it matches, in the order of the table."
puts $channel "The override stage holds the loop registers' D pins and every endpoint that a path from the grant register"
puts $channel "reaches with less than $stage_target ps. Other classes take their endpoints by name, by port, or by the clocks"
puts $channel "of the endpoint's worst path."

# RESETS
puts $channel "\nReset paths"
set long [open $path_report a]
puts $long "\nReset paths"
foreach port $async_inputs {
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
  if {$path eq ""} {
    error "no timed path from $port"
  }
  puts $channel [format "%-12s -> %-40s required %7.1f ps  slack %7.1f ps" $port \
    [get_full_name [get_property $path endpoint]] [get_property $path required] [get_property $path slack]]
  with_output_to_variable text {report_checks -from [get_ports $port] -path_delay max -digits 1}
  puts $long $text
}
close $long

# BASE TIMING
puts $channel "\nBase as built"
overall_line $channel $base
class_table $channel $base "Base: endpoints below target by class"

# LOOP CELLS AT SLVT
# Every path below the stage target into the stage's failing endpoints is enumerated. A cap that is
# reached would leave cells out, so it stops the script.
set failing {}
dict for {endpoint class} $class_of {
  if {$class eq "loop" && [lindex [dict get $base $endpoint] 0] < $stage_target} {
    lappend failing [dict get $endpoint_pins $endpoint]
  }
}
set path_cap 100000
set paths {}
if {[llength $failing] > 0} {
  set paths [find_timing_paths -to $failing -path_delay max -group_path_count [expr {$path_cap * [llength $failing]}] \
    -endpoint_path_count $path_cap -slack_max $stage_target]
}
set per_endpoint {}
set path_pins {}
foreach path $paths {
  dict incr per_endpoint [get_full_name [get_property $path endpoint]]
  foreach point [lrange [get_property $path points] 1 end-1] {
    dict set path_pins [get_property $point pin] 1
  }
}
foreach {endpoint count} $per_endpoint {
  if {$count >= $path_cap} {
    error "more than $path_cap paths below $stage_target ps end at $endpoint"
  }
}

set loop_cells {}
foreach pin [dict keys $path_pins] {
  foreach cell [get_cells -quiet -of_objects $pin] {
    if {[get_full_name $cell] ne ""} {
      dict set loop_cells [get_full_name $cell] $cell
    }
  }
}

lassign [slvt_share] slvt_before cells_before
set swapped 0
set already 0
set kept 0
dict for {name cell} $loop_cells {
  set master [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_SL $master]} {
    incr already
    continue
  }
  set twin [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL]
  set barred [expr {$twin eq $master || [llength [get_lib_cells -quiet */$twin]] == 0}]
  foreach pattern $dont_use {
    if {[string match $pattern $twin]} {
      set barred 1
    }
  }
  if {$barred} {
    incr kept
    continue
  }
  if {![replace_cell $cell $twin]} {
    error "$name could not take $twin"
  }
  incr swapped
}
lassign [slvt_share] slvt_after cells_after

set slvt [endpoint_paths]
puts $channel "\nLoop cells at SLVT, in memory, timed with the same parasitics"
puts $channel [format "%d paths below %d ps into %d stage endpoints pass %d standard cells: %d already SLVT, %d swapped," \
  [llength $paths] $stage_target [llength $failing] [dict size $loop_cells] $already $swapped]
puts $channel "$kept kept at LVT (no SLVT twin, or the twin is on the dont_use list)"
puts $channel [format "SLVT share %.2f%% (%d of %d) before, %.2f%% (%d of %d) after, limit %.1f%% for the base" \
  [expr {100.0 * $slvt_before / $cells_before}] $slvt_before $cells_before \
  [expr {100.0 * $slvt_after / $cells_after}] $slvt_after $cells_after $slvt_limit]
overall_line $channel $slvt
class_table $channel $slvt "SLVT loop: endpoints below target by class"

# ENDPOINT LIST
puts $channel "\nEndpoints below their class target, base and SLVT loop"
puts $channel [format "%-25s %-56s %8s %8s  %s" class endpoint base slvt "base startpoint"]
set rows {}
set order 0
foreach {class label target} $classes {
  incr order
  dict for {endpoint info} $base {
    if {[dict get $class_of $endpoint] ne $class} {
      continue
    }
    set before [lindex $info 0]
    set after [lindex [dict get $slvt $endpoint] 0]
    if {$before < $target || $after < $target} {
      lappend rows [list $order $label $endpoint $before $after [lindex $info 1]]
    }
  }
}
foreach row [lsort -integer -index 0 [lsort -real -index 3 $rows]] {
  lassign $row order label endpoint before after start
  puts $channel [format "%-25s %-56s %8.1f %8.1f  %s" $label $endpoint $before $after $start]
}
close $channel
puts [read_file $report]
