# ECO PATHS
set base_dir [setting_from_env BASE_DIR build/pnr]
set edits_file [setting_from_env EDITS build/eco/carry/edits.tcl]
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 20              ;# ps, over the reserve, while repairing the new logic
}
set eco_slew_margin 10                 ;# percent, for the routed wires of the new loads
# The revision's hold pass keeps only 2 ps in hand, because every hold cell counts against the 300
# added cells, and the new paths that come near hold are short, so routing moves them by about 1 ps.
set eco_hold_margin 2                  ;# ps, at both corners
set eco_arbiter_region [setting_from_env ECO_ARBITER_REGION 0]   ;# new cells start inside the arbiter region
if {![info exists eco_route_repair]} {
  set eco_route_repair 0               ;# repair the new logic again at global route
  set eco_route_setup_margin 0
  set eco_scan_slew ""                 ;# ps, the scan-enable tree's slew limit at global route, none
}
