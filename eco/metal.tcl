source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]

# ROUTED BASE
# Read as signed off, fill included: no cell is added, removed or moved.
set ::clock_tree_built 1
open_stage_corners final $base_dir
set block [ord::get_db_block]
set base_cells [llength [$block getInsts]]
set metal_dir [setting_from_env METAL_EDITS_DIR build/1ghz/metal/edits]
file copy -force $metal_dir/spare_cells.txt $spare_list
file copy -force $metal_dir/scan_chains.txt $scan_chain_file

# EDITS
# Every pin that changes nets is listed, and its old and new nets are routed again.
set touched {}

proc eco_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "net $name already exists"
  }
  odb::dbNet_create $block $name
}

proc eco_connect {inst_name pin net_name} {
  global block touched
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "no pin $inst_name/$pin or no net $net_name"
  }
  # A used spare and its tie net lose their protection; protect_spares gives it back to the rest.
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name 1
}

global_route -start_incremental
source $metal_dir/edits.tcl
protect_spares
set spare_count [dict size [spare_instances]]
if {[llength [$block getInsts]] != $base_cells} {
  error "the edits changed the number of instances"
}

# The tie nets lose loads but keep their wires, which end on pins that are now elsewhere.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "metal: [dict size $touched] nets rerouted, $spare_count spares left"

# DETAILED ROUTE
route_in_detail route
save_stage route

# ROUTED TIMING
extract_parasitics -ext_model_file $extraction_rules
write_spef $pnr_dir/route.spef
read_spef $pnr_dir/route.spef
read_sdc $sdc_file
report_stage route
report_corners route
