# DESIGN AND PATHS
set netlist [setting_from_env NETLIST build/1ghz/synth/langur_d2h.v]
set sdc_file [setting_from_env SDC constraints/1ghz/func.sdc]
set pnr_dir [setting_from_env PNR_DIR build/1ghz/pnr]
set scan_place_chain_file $pnr_dir/scan_chains_place.txt
set scan_chain_file $pnr_dir/scan_chains.txt

# FLOORPLAN
set pin_source [setting_from_env PIN_SOURCE build/pnr/floorplan.def]

# PLACEMENT
# After placement every cell on a path into the override stage with less than this slack at SS
# becomes SLVT, within the base's share.
set loop_slvt_slack 100
set loop_slvt_limit 20                 ;# percent of the cells, below the base's 24.5

# REPAIR
# Paths outside the override stage keep 10 ps at SS for the revision's rerouted nets.
set setup_margin 10

# MACRO CLOCK SCHEDULE
set macro_setup_floor 80               ;# ps at SS on every macro input, the override stage's reserve

# OVERRIDE STAGE RESERVE
set loop_reserve 80                    ;# the revision's measured 70.6 ps and the cells it moves
set loop_uncertainty 113               ;# ps, 33 with the 80 ps reserve
# Repair before the tree sizes every cell for slack and area and would take back the loop's SLVT
# cells, so it sees the reserve too.
set place_loop_uncertainty 113
