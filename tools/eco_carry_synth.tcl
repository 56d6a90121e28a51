lassign $argv out sdc
set sources [lrange $argv 2 end]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out

# LIBRARIES AND CELL CHOICE
# As in the design's synthesis, so that the carried cells are ones that the base already uses
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl

set_dont_use {
    SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
    DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
    *x1p*_ASAP7* *xp*_ASAP7*
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top snoop_priority_carry {*}$sources
link_design snoop_priority_carry
read_sdc $sdc

# Cell delays take 15% more here, as in the design's synthesis, for what placement adds
set_timing_derate -late -cell_delay 1.15
set_thread_count 4
synthesize -effort high

write_netlist $out/snoop_priority_carry.v
report_cell_usage > $out/cell_usage.txt
report_checks -group_path_count 5 > $out/paths.txt
