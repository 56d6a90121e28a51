source [file join [file dirname [info script]] common.tcl]

set out [setting_from_env HANDOFF_DIR build/handoff/base]
read_db $pnr_dir/final.odb
set_thread_count $threads
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# DATABASE CHECK
# Sign-off judged the DEF, so the database must give it back unchanged.
write_def $out/run/final.def
if {[catch {exec cmp -s $out/run/final.def $pnr_dir/final.def}]} {
  error "$pnr_dir/final.odb does not give back $pnr_dir/final.def"
}
file delete $out/run/final.def

# NETLISTS
# Fill, decap and tap cells are found by their LEF class. The logical netlist leaves them out, and
# the physical one keeps them with every supply connection, for LVS at the parent.
set physical_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical_cells [$master getName] 1
  }
}
set physical_cells [dict keys $physical_cells]
puts "netlists: physical cells [join $physical_cells {, }]"
write_verilog -remove_cells $physical_cells $out/$top.v
write_verilog -include_pwr_gnd $out/${top}_physical.v

# PARASITICS
# Sign-off extracts with these via resistances in ohms (the platform's setRC.tcl values, V9 as V8).
# They are set here because setRC.tcl itself writes kohm into the database.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $cut_resistance {
  [$tech findLayer $layer] setResistance $ohms
}

# The platform's rules hold a single model, so the maximum and minimum RC files come from the same
# model, as in sign-off, and stay separate so that the parent's corners can name them.
foreach rc {max min} {
  define_process_corner -ext_model_index 0 $rc
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $out/${top}_$rc.spef
}

# ABSTRACT
# Every layer that the block uses is closed over the whole die. The supply straps on M8 and M9 are
# the VDD and VSS pins, which the parent joins on M9.
write_abstract_lef -bloat_occupied_layers $out/$top.lef

# ABSTRACT CHECK
# The abstract is read back and held to the database: die size, and every pin with its direction,
# use and layers.
proc pin_layers {boxes} {
  set layers {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      dict incr layers [$layer getName]
    }
  }
  return [lsort [dict keys $layers]]
}

read_lef -library $out/$top.lef
set abstract [[[ord::get_db] findLib $top] findMaster $top]
set die [$block getDieArea]
set faults {}
if {[$abstract getWidth] != [$die dx] || [$abstract getHeight] != [$die dy]} {
  lappend faults "size [$abstract getWidth] x [$abstract getHeight] against the die [$die dx] x [$die dy]"
}

set layer_count {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$abstract findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend faults "$name missing"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend faults "$name is [$mterm getIoType] [$mterm getSigType], not [$bterm getIoType] [$bterm getSigType]"
  }
  set layers [pin_layers [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]]
  set abstract_layers [pin_layers [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]]
  if {$layers ne $abstract_layers} {
    lappend faults "$name on $abstract_layers, not $layers"
  }
  if {[$bterm getSigType] in {POWER GROUND} && $abstract_layers ne {M8 M9}} {
    lappend faults "supply pin $name on $abstract_layers, not on M8 and M9"
  }
  foreach layer $abstract_layers {
    dict incr layer_count $layer
  }
}
if {[llength [$abstract getMTerms]] != [llength [$block getBTerms]]} {
  lappend faults "[llength [$abstract getMTerms]] pins against [llength [$block getBTerms]]"
}

set dbu [$block getDbUnitsPerMicron]
set report [open $out/run/abstract.txt w]
puts $report [format "abstract: %d pins, %.2f x %.2f um, pins by layer: %s" [llength [$abstract getMTerms]] \
  [expr {[$abstract getWidth] / double($dbu)}] [expr {[$abstract getHeight] / double($dbu)}] $layer_count]
foreach fault $faults {
  puts $report "FAIL $fault"
}
puts $report "abstract check: [llength $faults] faults"
close $report
puts [read_file $out/run/abstract.txt]
if {[llength $faults] > 0} {
  error "the abstract differs from the database in [llength $faults] ways, see $out/run/abstract.txt"
}
