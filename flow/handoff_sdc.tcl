source [file join [file dirname [info script]] common.tcl]

set out [setting_from_env HANDOFF_DIR build/handoff/base]
set mode [setting_from_env HANDOFF_MODE func]

# The port budgets count from the register nearest the mean clock arrival, which the constraints
# find on the extracted layout at the slow and the fast corner. Written out, they name that
# register and hold no script.
set ::clock_tree_built 1
open_stage_corners final
read_spef -corner slow $out/${top}_max.spef
read_spef -corner fast $out/${top}_min.spef
read_sdc $sdc_file
write_sdc $out/${top}_$mode.sdc

# The driving cell is written with the name of the slow corner's library, which a session at another
# corner doesn't have, so the library is left for the reader to find by the cell's name.
set constraints [read_file $out/${top}_$mode.sdc]
set named [regsub -all -line {^(set_driving_cell) -library \S+ } $constraints {\1 } constraints]
if {$named == 0} {
  error "no set_driving_cell written to $out/${top}_$mode.sdc"
}
set channel [open $out/${top}_$mode.sdc w]
puts -nonewline $channel $constraints
close $channel
