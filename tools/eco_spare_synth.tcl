lassign $argv out top cells
set sources [lrange $argv 3 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# LIBRARIES AND CELL CHOICE
# Only the masters that the spare clusters offer
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
set_dont_use -quiet {*}
unset_dont_use [split $cells ,]

# DESIGN
read_rtl -top $top {*}$sources
link_design $top
synthesize -effort high -goal area
write_netlist $out/$top.v
report_cell_usage > $out/cell_usage.txt
