source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage_corners global_route

# DETAILED ROUTE
# The router keeps the base's wires and routes the nets that lost theirs.
lassign $route_layers bottom top
set drc_report $pnr_dir/reports/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

set antennas [check_antennas -report_file $pnr_dir/reports/antennas.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after detailed routing"
}
if {![file exists $drc_report]} {
  error "the router wrote no violation report"
}
set text [read_file $drc_report]
set markers [regexp -all -line {^\s*violation type} $text]
if {$markers == 0 && [string trim $text] ne ""} {
  error "no violation could be counted in $drc_report"
}
puts "eco route: $markers router violations, $antennas antenna violations"

save_stage route

# ROUTED TIMING
extract_parasitics -ext_model_file $extraction_rules
write_spef $pnr_dir/route.spef
read_spef $pnr_dir/route.spef
read_sdc $sdc_file
report_stage route
report_corners route
