source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage_corners route
read_spef -corner slow $pnr_dir/route.spef
read_spef -corner fast $pnr_dir/route.spef
read_sdc $sdc_file
unset_dont_use $hold_cells
set block [ord::get_db_block]
report_corners route_extracted

# HOLD ON EXTRACTED WIRES
# The repair only inserts delay cells, since the routed cells keep their sizes and places, and it
# aims at the margin that the late change may take from a base endpoint. The override stage keeps
# its reserve, and the shift paths are freed as before the routing.
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells $inst 1
}
global_route -start_incremental
set_dont_touch [get_cells *]
set loop_pins [loop_clock_pins]
set_clock_uncertainty -setup $loop_uncertainty $loop_pins
unset_case_analysis [get_ports $scan_enable]
set_false_path -from [get_ports $scan_enable]
repair_timing -hold -hold_margin $routed_hold_margin -max_utilization $max_utilization {*}$hold_repair_options
unset_clock_uncertainty -setup $loop_pins
unset_dont_touch [get_cells *]
protect_spares
read_sdc $sdc_file

# LEGALIZATION
# Only the new cells move.
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells $inst]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "post route: [llength $new_cells] delay cells inserted"

# INCREMENTAL ROUTE
# Every net of a new cell loses its wires and is routed again; all other routes stay.
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $pnr_dir/reports/congestion_post_route.rpt
puts "post route: [dict size $touched] nets routed again"
route_in_detail post_route
save_stage post_route

# ROUTED TIMING
extract_parasitics -ext_model_file $extraction_rules
write_spef $pnr_dir/post_route.spef
read_spef -corner slow $pnr_dir/post_route.spef
read_spef -corner fast $pnr_dir/post_route.spef
read_sdc $sdc_file
report_stage post_route
report_corners post_route
report_macro_paths $pnr_dir/reports/macro_paths_post_route.rpt
