source [file join [file dirname [info script]] common.tcl]

set def [setting_from_env PICTURE_DEF $pnr_dir/detail_place.def]
set image [setting_from_env PICTURE $pnr_dir/layout.png]

lassign [library_files] lefs libs
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_def $def

# VIEW
# Display controls need the GUI, which writes no image offscreen, so the supply straps and their
# pins, which would cover the cells, are removed from this session instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

set pixels [setting_from_env PICTURE_PIXELS 900]
set height [expr {[[[ord::get_db_block] getBBox] getDY] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$height / double($pixels)}] $image
puts "picture: $image"
