source [file join [file dirname [info script]] common.tcl]

set out [setting_from_env HANDOFF_DIR build/handoff/base]
set kit_corner [setting_from_env HANDOFF_CORNER SS]
set spef [setting_from_env HANDOFF_SPEF $out/${top}_max.spef]

# One corner is loaded, so that no arc takes another corner's clock latency. The SDC is a copy
# without set_driving_cell, because a driving cell on the clock ports would be counted into every
# arc again at the parent.
set ::clock_tree_built 1
lassign [library_files $kit_corner] lefs libs
read_db $pnr_dir/final.odb
read_timing_setup $libs
read_spef $spef
read_sdc $sdc_file
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${top}_$kit_corner -cell_name $top $out/${top}_$kit_corner.lib
