source [file join [file dirname [info script]] common.tcl]

open_stage scan_stitch

set arbiter [lmap inst [arbiter_instances] {sta::db_inst_to_sta $inst}]
set_placement_padding -instances $arbiter -left $arbiter_padding -right $arbiter_padding
estimate_parasitics -placement

# DESIGN REPAIR
# Port buffers come first, so that repair sizes them with the rest; scan_en gets its buffer
# tree here, from the load of every scan flop's SE pin.
buffer_ports -buffer_cell $port_buffer
repair_design
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# TIMING REPAIR
# Clocks are still ideal, so only setup is repaired; hold waits for the clock tree.
estimate_parasitics -placement
if {$place_loop_uncertainty ne ""} {
  set loop_pins [loop_clock_pins]
  set_clock_uncertainty -setup $place_loop_uncertainty $loop_pins
}
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
if {$place_loop_uncertainty ne ""} {
  unset_clock_uncertainty -setup $loop_pins
}

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage detail_place
save_stage detail_place
