# DESIGN AND PATHS
set netlist [setting_from_env NETLIST build/1ghz/synth/langur_d2h.v]
set sdc_file [setting_from_env SDC constraints/1ghz/func.sdc]
set pnr_dir [setting_from_env PNR_DIR build/1ghz/pnr]
set scan_place_chain_file $pnr_dir/scan_chains_place.txt
set scan_chain_file $pnr_dir/scan_chains.txt

# FLOORPLAN
set pin_source [setting_from_env PIN_SOURCE build/pnr/floorplan.def]

# PLACEMENT
# At 1.0 GHz the repairs size and buffer the arbiter's cells more, and with 3 sites of padding its
# region ended at 54.3% against 53.4% on average. With 5 the stage's wires grew and it kept 98.4 ps
# routed against 127.1 ps with 4.
set arbiter_padding 4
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
# The repairs stop at their target, so with the 80 ps reserve as the target many of the stage's
# paths ended within a few ps of it, and the revision's new logic, on any of them, took 91 cells of
# setup repair (335 added in all). The repairs therefore aim at the 900 MHz grade's 110 ps, while
# the stage is judged against 80.
set loop_reserve 80                    ;# the revision's measured 70.6 ps and the cells it moves
set loop_uncertainty 143               ;# ps, 33 with the 110 ps that the repairs aim at
# Repair before the tree sizes every cell for slack and area and would take back the loop's SLVT
# cells, so it sees the reserve too.
set place_loop_uncertainty 143
