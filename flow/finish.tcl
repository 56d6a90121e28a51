source [file join [file dirname [info script]] common.tcl]

open_stage [setting_from_env FINISH_STAGE route]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
# Fillers carry no logic, so the netlist leaves them out.
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog -remove_cells $fill_cells $pnr_dir/final.v

# STREAM INPUTS
# The GDS merge reads the final DEF with these views, and replaces each cell by its layout.
lassign [library_files] lefs libs
set channel [open $pnr_dir/final_stream.txt w]
puts $channel "tech $stream_tech"
foreach lef [concat [list $tech_lef] $lefs] {
  puts $channel "lef $lef"
}
foreach library $stream_libraries {
  puts $channel "gds $library"
}
puts $channel "empty $stream_empty"
close $channel
