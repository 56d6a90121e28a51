source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage_corners cts
unset_dont_use $hold_cells

# GLOBAL ROUTE
# Global routing stops with an error where overflow remains, and the flow stops with it.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $pnr_dir/reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
read_sdc $sdc_file
global_route -start_incremental
repair_design

# The override stage's paths are held to the reserve for the late change, and hold repair keeps it.
set loop_pins [loop_clock_pins]
set_clock_uncertainty -setup $loop_uncertainty $loop_pins
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

# The shift paths get hold repair with scan enable freed, as after the clock tree.
unset_case_analysis [get_ports $scan_enable]
set_false_path -from [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$hold_repair_options
unset_clock_uncertainty -setup $loop_pins
read_sdc $sdc_file
buffer_bare_inputs
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $pnr_dir/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_stage global_route
report_corners global_route
save_stage global_route

# Detailed routing starts only from a design whose timing is nearly met.
set setup [worst_slack -max -corner slow]
set hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
if {$setup < $route_setup_floor || $hold < $route_hold_floor} {
  error [format "timing at global route (setup %.1f ps, hold %.1f ps) is short of %s and %s ps" \
    $setup $hold $route_setup_floor $route_hold_floor]
}

# DETAILED ROUTE
route_in_detail route
save_stage route

# ROUTED TIMING
# Extraction drops the router's patches, so it follows the saved database.
extract_parasitics -ext_model_file $extraction_rules
write_spef $pnr_dir/route.spef
read_spef -corner slow $pnr_dir/route.spef
read_spef -corner fast $pnr_dir/route.spef
read_sdc $sdc_file
report_stage route
report_corners route
