lassign $argv out sdc
set rtl [lrange $argv 2 end]
set top langur_d2h
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out

# LIBRARIES
# The slow corner, LVT ahead of SLVT, and the macros last because the first file sets the units
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_32x46.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
flow_source $platform/setRC.tcl

# CELL CHOICE
# Scan flops are swapped in after the floorplan, so every flop must be one with a scan twin (DFFHQx4 has
# none). Flops, latches and clock gates stay LVT. The weak xp cells are barred as in the platform.
set_dont_use {
    SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
    DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
    *x1p*_ASAP7* *xp*_ASAP7*
}

# REGISTERS
# Every register of the RTL keeps its name and stores its own value, not the complement, so that the
# netlist pairs register by register with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Where a four-state simulation of the gates would keep an x after reset that the RTL resolves, the
# logic is built as the RTL reads
set_design_rules -needed_arms
set_reset_gates -where_needed

# DESIGN
read_rtl -top $top -ignore_assertions $rtl
link_design $top

# The clock gates are instances of the RTL and must survive even where an enable looks constant.
# Registers have no cell before synthesis and are passed over.
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match {*$_*} [get_name $cell]]} {
        continue
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates] == 0} {
    error "no ICG instance found in the RTL"
}
set_dont_touch $gates

# A grade's constraints source the shared ones in constraints/, so that folder may be read too
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $sdc

# Port budgets count from the mean clock arrival at the registers, as the ideal clocks of the constraints
# give them before the tree. A latency of 0 keeps synthesis from adding its own tree estimate at the ports.
set_clock_latency 0 [all_clocks]

# MARGIN
# Late cell delays take 15% here against 5% at sign-off, so the logic keeps about 110 ps of the cycle for
# the slack reserve of the grant loop and for what placement adds. Without it every path is built to end
# at the clock edge, because spare time is traded for area.
set_timing_derate -late -cell_delay 1.15

# SYNTHESIS
set_thread_count 4
synthesize -effort high -stages $out/stages

# RESULTS
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -group_path_count 20 -format end > $out/endpoints.txt
report_checks -group_path_count 5 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout > $out/design_rules.txt

# CELL COUNTS BY KIND AND FLAVOUR
set counts [dict create]
foreach kind {total macro register clock_gate buffer inverter tie logic LVT SLVT} {
    dict set counts $kind 0
}
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    dict incr counts total
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_macro]} {
        dict incr counts macro
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts SLVT
    } elseif {[string match *_ASAP7_75t_L $name]} {
        dict incr counts LVT
    }
    if {[string match DFF* $name] || [string match SDF* $name]} {
        dict incr counts register
    } elseif {[string match ICG* $name]} {
        dict incr counts clock_gate
    } elseif {[string match TIE* $name]} {
        dict incr counts tie
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffer
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverter
    } else {
        dict incr counts logic
    }
}
set standard [expr {[dict get $counts total] - [dict get $counts macro]}]
set without [expr {$standard - [dict get $counts buffer] - [dict get $counts tie]}]

set report [open $out/cell_counts.txt w]
puts $report [format "%-36s %8s" kind cells]
foreach {kind label} {
    total      "all instances"
    macro      "SRAM macros"
    register   "flip-flops"
    clock_gate "clock gates"
    buffer     "buffers"
    inverter   "inverters"
    tie        "tie cells"
    logic      "other logic"
} {
    puts $report [format "%-36s %8d" $label [dict get $counts $kind]]
}
puts $report [format "%-36s %8d" "standard cells" $standard]
puts $report [format "%-36s %8d" "standard cells less buffers and ties" $without]
foreach vt {LVT SLVT} {
    set share [expr {100.0 * [dict get $counts $vt] / max($standard, 1)}]
    puts $report [format "%-36s %8d %6.1f%%" "$vt cells" [dict get $counts $vt] $share]
}
puts $report [format "%-36s %8.1f um2" "standard cell area" [expr {$area - $macro_area}]]
puts $report [format "%-36s %8.1f um2" "macro area" $macro_area]
close $report
