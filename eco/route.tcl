source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage_corners global_route

# DETAILED ROUTE
# The router keeps the base's wires and routes the nets that lost theirs.
route_in_detail route

save_stage route

# ROUTED TIMING
extract_parasitics -ext_model_file $extraction_rules
write_spef $pnr_dir/route.spef
read_spef $pnr_dir/route.spef
read_sdc $sdc_file
report_stage route
report_corners route
