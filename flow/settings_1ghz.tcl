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

# SPARE CELLS
# A metal-only change maps onto these. The grid's pitch keeps every row within about 15 um of a
# cluster, and a cluster stays this far from a macro's halo.
set spare_cells 1
set spare_pitch 20.0
set spare_reach 2.0
set spare_gates {
  nand2 NAND2x1 nand2 NAND2x1 nor2 NOR2x1 nor2 NOR2x1 inv INVx1 inv INVx1 and2 AND2x2 or2 OR2x2
  aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x1 buf BUFx2 delay HB1xp67
}
set spare_tie TIELOx1

# REPAIR
# Paths outside the override stage keep 10 ps at SS for the revision's rerouted nets.
set setup_margin 10

# REVISION REPAIR
# On the spare base the revision's routed slack came out 28 ps below its estimate, on a new flop
# whose leaf arrives 43 ps before the snoop address registers, so its repair keeps more in hand.
set eco_setup_margin 45                ;# ps, over the reserve, while repairing the new logic
# The guides then showed -34.4 ps on that path, which routing took to -0.6 ps, so the new logic is
# repaired again at global route.
set eco_route_repair 1
set eco_route_setup_margin 15          ;# ps at global route, for what routing changes
set eco_scan_slew 290                  ;# ps, 30 under the specification's 320 for what routing adds

# MACRO CLOCK SCHEDULE
set macro_setup_floor 80               ;# ps at SS on every macro input, the override stage's reserve

# OVERRIDE STAGE RESERVE
# The repairs stop at their target, so with the 80 ps reserve as the target many of the stage's
# paths ended within a few ps of it, and the revision's new logic, on any of them, took 91 cells of
# setup repair (335 added in all). On release 1.2's base the revision used up to 85.0 ps, and spare
# clusters now take sites in the arbiter's region, so the stage is judged at 110 ps. Aimed at 110,
# the spare base kept 109.5 ps after routing, so the repairs aim 5 ps higher.
set loop_reserve 110                   ;# the revision's measured 85.0 ps and the sites the spares take
set loop_uncertainty 148               ;# ps, 33 with the 115 ps that the repairs aim at
# Repair before the tree sizes every cell for slack and area and would take back the loop's SLVT
# cells, so it sees the reserve too.
set place_loop_uncertainty 148
