source [file join [file dirname [info script]] common.tcl]

open_stage scan_swap

# ARBITER PADDING
# The grant arbiter's cells keep empty sites beside them, so that its region stays below the
# average density and the late snoop-priority change can be placed into it.
set arbiter [lmap inst [arbiter_instances] {sta::db_inst_to_sta $inst}]
if {[llength $arbiter] == 0} {
  error "no cells match $arbiter_cells"
}
puts "arbiter: [llength $arbiter] cells padded"
set_placement_padding -instances $arbiter -left $arbiter_padding -right $arbiter_padding

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# LOOP CELLS AT SLVT
estimate_parasitics -placement
if {$loop_slvt_slack ne ""} {
  set swapped [loop_cells_to_slvt $loop_slvt_slack $loop_slvt_limit]
  puts "loop cells: $swapped swapped to SLVT"
  estimate_parasitics -placement
}

report_stage place
save_stage place
