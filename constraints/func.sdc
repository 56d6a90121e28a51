# CLOCKS
set core_period_ps 1111
create_clock -name clk_core -period $core_period_ps [get_ports clk_core]

# clk_axil is clk_core divided by two outside the block, so the crossings are timed as synchronous
create_generated_clock -name clk_axil -source [get_ports clk_core] -divide_by 2 [get_ports clk_axil]

# TEST CONTROL
# Scan is off in functional mode, so the scan muxes and the clock gates' test enables are held
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

set core [at_mean_arrival clk_core]
set axil [at_mean_arrival clk_axil]

# CACHE PORT
# 65% of the core period outside
port_budget $core 723 {d2h_* h2d_*}

# ENGINE PORTS
port_budget $core 500 eng_*

# GRANT TRACE
port_budget $core 500 trace_*

# AXI4-LITE
# 40% of the clk_axil period
port_budget $axil 890 axil_*

# SCAN
# Chains 0 to 6 shift on clk_core and chain 7 on clk_axil, each with 45% of its period outside
set core_chains {}
foreach chain {0 1 2 3 4 5 6} {
    lappend core_chains scan_in\[$chain\] scan_out\[$chain\]
}
port_budget $core 500 [concat scan_en $core_chains]
port_budget $axil 1000 {scan_in[7] scan_out[7]}
