# ECO PATHS
set base_dir [setting_from_env BASE_DIR build/pnr]
set edits_file [setting_from_env EDITS build/eco/carry/edits.tcl]
set eco_setup_margin 20                ;# ps, over the reserve, while repairing the new logic
set eco_slew_margin 10                 ;# percent, for the routed wires of the new loads
