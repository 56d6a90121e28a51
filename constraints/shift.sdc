# CLOCKS
# Both clock pins are driven at the shift rate, each on its own chains
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_axil -period 10000 [get_ports clk_axil]

# The functional core period, to which the shared constraints bound the raw reset wire. A grade
# that reads this file sets its own first.
if {![info exists core_period_ps]} {
  set core_period_ps 1111
}

# TEST CONTROL
# Shift mode holds scan enable, so every chain shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

set core [at_mean_arrival clk_core]
set axil [at_mean_arrival clk_axil]

# PORT BUDGETS
# Half the shift period outside, on the clock of the logic behind each port
set core_chains {}
foreach chain {0 1 2 3 4 5 6} {
    lappend core_chains scan_in\[$chain\] scan_out\[$chain\]
}
port_budget $core 5000 [concat d2h_* h2d_* eng_* trace_* scan_en $core_chains]
port_budget $axil 5000 [concat axil_* {scan_in[7] scan_out[7]}]
