# CLOCK TREE
# The layout flow sets clock_tree_built and reads the constraints again once the tree exists
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# UNCERTAINTY
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock pins may arrive up to 10 ps apart at the block edge, so that skew is added between the domains
set pin_skew 10
foreach {from to} {clk_core clk_axil clk_axil clk_core} {
    set_clock_uncertainty -setup [expr {33 + $pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# RESETS
# rst_core_n and rst_axil_n are asynchronous at the pins and reach only the first stage of their own
# synchronizer. Their wire is bounded to one core period of the grade, which the mode's file sets as
# core_period_ps before it reads this one.
set_max_delay $core_period_ps -ignore_clock_latency -from [get_ports {rst_core_n rst_axil_n}]
# No hold check from the raw resets, because the synchronizer takes an edge in either cycle
set_false_path -hold -from [get_ports {rst_core_n rst_axil_n}]

# Each reset pin is also timed to the clock of its synchronizer, so that the first stage has a clocked
# check. The bound above takes its place for setup.
set_input_delay 0 -clock [get_clocks clk_core] [get_ports rst_core_n]
set_input_delay 0 -clock [get_clocks clk_axil] [get_ports rst_axil_n]

# PORT DELAYS
source /opt/signoff/sdc.tcl

# maximum and zero minimum delay, against the words of at_mean_arrival
proc port_budget {clock budget ports} {
    foreach pattern $ports {
        if {![llength [get_ports -quiet $pattern]]} {
            error "no port matches $pattern"
        }
    }
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $budget $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $budget $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}
