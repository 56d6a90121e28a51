lassign $argv out top cells_file
set sources [lrange $argv 3 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# LIBRARIES AND CELL CHOICE
# Only the masters that the spare clusters offer, one a line in the file given
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
set_dont_use -quiet {*}
set channel [open $cells_file]
unset_dont_use [split [string trim [read $channel]]]
close $channel

# DESIGN
read_rtl -top $top {*}$sources
link_design $top
synthesize -effort high -goal area
write_netlist $out/$top.v
report_cell_usage > $out/cell_usage.txt
