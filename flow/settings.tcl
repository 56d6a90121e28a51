proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# DESIGN AND PATHS
set top langur_d2h
set netlist [setting_from_env NETLIST build/synth/langur_d2h.v]
set sdc_file [setting_from_env SDC constraints/func.sdc]
set pnr_dir [setting_from_env PNR_DIR build/pnr]
set platform_dir [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set threads [setting_from_env PNR_THREADS 8]

# LIBRARIES
set flavours {LVT SLVT}                ;# LVT first: flops, clock buffers and taps
set corner SS
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeregfile_64x64 fakeregfile_32x46}
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL*
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}

# FLOORPLAN
set core_utilization 50                ;# cells with scan flops plus macros, over the core
set core_aspect 1.4                    ;# width over height
# Fixed at RTL freeze from the measured area of the frozen RTL at 50% and 1.4:1 (7,432 um2 of cells
# counted with scan flops and 4,154 um2 of macros)
set core_outline [setting_from_env CORE_OUTLINE {180.09 128.52}]   ;# {width height} in um
set core_margin 2.16
set site asap7sc7p5t
set macro_halo 2.0
set queue_channel 10.0                 ;# between the two west queue columns
set east_channel 18.0                  ;# tag macros to the east edge, for the cache-port registers
set south_channel 10.0                 ;# west columns to the first south queue macro
set tag_gap 4.0
set queue_macro_engine {^[^0-9]*([0-9]+)}     ;# engine index in a queue macro's name
set tag_macro_index {^[^0-9]*([0-9]+)}        ;# tag macro index in its name
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_corner_keepout 3.0
set pin_source ""                       ;# a floorplan DEF to copy the pins from, none here

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# POWER GRID
set rail_width 0.018
# Straps at twice these pitches left a static drop of about 3% at the cells, so M5 and M6 repeat
# every 5.4 um and M7 to M9 every 10.8 um.
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.35}
set m6_strap {width 0.16 spacing 0.096 pitch 5.4 offset 1.35}
set m7_strap {width 0.288 spacing 0.096 pitch 10.8 offset 2.7}
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 2.7}
set m9_strap {width 1.6 spacing 1.6 pitch 10.8 offset 2.7}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 1.3}
set cut_pitch_m6_m7 {0.34 0.08}       ;# V6 needs 45 nm between cuts, pdngen's default gives 34
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114
set m8_m9_rc {M8 8.4e-3 M9 8.9e-3}     ;# kohm per um as in setRC.tcl, which leaves them at zero

# PLACEMENT
set place_density 0.60
set arbiter_cells {u_arbiter*}         ;# grant arbiter, held below the average density for the late change
set arbiter_padding 4                  ;# sites on each side of every arbiter cell
set loop_slvt_slack {}                 ;# ps below which the loop's cells go to SLVT, none here

# SPARE CELLS
set spare_cells 0                      ;# clusters inserted after global placement, none here
set spare_list $pnr_dir/spare_cells.txt

# SCAN
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains {clk_core {0 1 2 3 4 5 6} clk_axil {7}}
set async_inputs {rst_core_n rst_axil_n}
set scan_band 3.0                      ;# um, height of the bands that a chain snakes across
set scan_place_chain_file $pnr_dir/scan_chains_place.txt   ;# stitched by location after placement
set scan_chain_file $pnr_dir/scan_chains.txt                ;# stitched again by clock leaf after the tree

# REPAIR
set port_buffer BUFx2_ASAP7_75t_L
set setup_margin 0
# The override stage's paths lost up to 18 ps between placement and global-route parasitics, and a
# miss on global routes has the repair there resize most of the design, so the tree's repair keeps more.
set tree_setup_margin 25
set max_utilization 70
set hold_repair_options {}             ;# the tool's own, from the options file below

# CLOCK TREE
set timing_corners {slow SS fast FF}   ;# setup at slow, hold at both
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 20                  ;# ps, the tree's own and its reserve for routing
set clock_max_slew 50                  ;# ps at SS, so that the clock pins stay under 60 ps at typical
set macro_clock_pins {rclk wclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set balance_buffer BUFx4_ASAP7_75t_L
set balance_clocks {clk_axil clk_core} ;# the first is delayed to the mean arrival of the second
set scan_enable scan_en
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Global-route hold at FF read 5.6 ps above the extracted figure in the released layout, so the
# repair ahead of routing aims that much above zero.
set hold_margin 6
set macro_setup_floor 110              ;# ps at SS on every macro input, the override stage's reserve
set macro_clock_reach 40               ;# um from a macro's clock pin to the tree net that clocks it

# OVERRIDE STAGE RESERVE
# Repair after the tree times the override stage's paths with the reserve for the late change
# added to the SDC's 33 ps of setup uncertainty.
set loop_reserve 110                   ;# ps at SS that the late change may take
set loop_uncertainty 143               ;# ps, with the 110 ps reserve
set place_loop_uncertainty {}          ;# the same before the tree, not needed here
set loop_endpoints {
  u_arbiter.req_pool* u_arbiter.data_pool* u_arbiter.g_row* u_arbiter.weight_count* u_arbiter.wait_count*
  u_arbiter.grant_q* u_arbiter.grant_merge_q* u_arbiter.grant_class_q*
  g_engine*.u_queue.slot_valid* g_engine*.u_queue.rp* g_engine*.u_queue.pending* g_engine*.u_queue.req_ready*
}
set loop_starts {u_arbiter.grant_q* u_arbiter.grant_merge_q* u_arbiter.grant_class_q*}

# ROUTING
set route_adjustment 0.25              ;# share of each signal layer's capacity held back in global routing
set route_layers {M2 M7}               ;# detailed routing, with M1 for pin access only
set route_setup_floor -20              ;# ps at SS: detailed routing starts only from a nearly met design
set route_hold_floor -5                ;# ps at both corners
set extraction_rules $platform_dir/rcx_patterns.rules

# POST-ROUTE HOLD
# The late change lowered no base endpoint's hold at FF by more than 1.83 ps (run hold-change-1), and
# sign-off's minimum-RC extraction gives endpoints near the margin up to 3.7 ps less than this flow's
# own (run extraction-1), so the base keeps 6 ps at FF on its own extraction.
set routed_hold_margin 6

# FINISH
# Plain fillers of each flavour, since decap cells placed after routing can break spacing to wires.
set fill_cells [concat {*}[lmap flavour $flavours {
  set tag [string map {VT ""} $flavour]
  list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}]]
set stream_tech $platform_dir/KLayout/asap7.lyt
set stream_libraries [lmap flavour $flavours {
  format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir [string map {VT ""} $flavour]
}]
set stream_empty {fake.*}              ;# the register-file macros have no layout and stay black boxes

# SPEED GRADE
# A grade other than 900 MHz sets its own values over the ones above
set grade_settings [setting_from_env GRADE_SETTINGS ""]
if {$grade_settings ne ""} {
  source $grade_settings
}

# TOOL OPTIONS
set tool_options [setting_from_env PNR_OPTIONS ""]
if {$tool_options ne ""} {
  source $tool_options
}
