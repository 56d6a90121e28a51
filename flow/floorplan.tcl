source [file join [file dirname [info script]] common.tcl]

lassign [library_files] lefs libs
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_verilog $netlist
link_design $top
read_timing_setup $libs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# OUTLINE
# Flops are counted at the size of their scan twin, which they become before placement.
set scan_area {}
foreach {plain scan} $scan_flops {
  dict set scan_area $plain $scan
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set name [$master getName]
  if {[regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> base library] && [dict exists $scan_area $base]} {
    set master [$db findMaster [dict get $scan_area $base]_$library]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set site_width 0.054
set row_height 0.27
if {[llength $core_outline] == 2} {
  lassign $core_outline core_width core_height
} else {
  set core_size [expr {($cell_area + $macro_area) * 100.0 / $core_utilization}]
  set core_width [expr {sqrt($core_size * $core_aspect)}]
  set core_height [expr {$core_width / $core_aspect}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {2 * round($core_height / $row_height / 2) * $row_height}]
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
proc macros_by_index {master_name pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp $pattern [$inst getName] -> index] || [dict exists $found $index]} {
      error "cannot number $master_name instance [$inst getName]"
    }
    dict set found [expr {$index}] $inst
  }
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $found $index]} {
      error "no $master_name instance numbered $index"
    }
  }
  if {[dict size $found] != $count} {
    error "expected $count $master_name instances, found [dict size $found]"
  }
  return $found
}

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc place_at {inst x y orientation} {
  global x0 y0 site_width row_height
  set x [snap $x $x0 $site_width]
  set y [snap $y $y0 $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set queues [macros_by_index fakeregfile_64x64 $queue_macro_engine 16]
set tags [macros_by_index fakeregfile_32x46 $tag_macro_index 4]
set queue_master [[dict get $queues 0] getMaster]
set queue_width [expr {[$queue_master getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]
set tag_master [[dict get $tags 0] getMaster]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]

# Every queue macro is mirrored (MY), so its pins, which the LEF puts on the west side, face east.
# Engines 0-7: four rows from the top in engine order, even engines in the outer column.
set queue_row_pitch [expr {($core_height - $queue_height) / 3.0}]
if {$queue_row_pitch < $queue_height + 2 * $macro_halo} {
  error "the core is too low for four rows of queue macros with their halos"
}
set inner_x [expr {$x0 + $queue_width + $queue_channel}]
for {set engine 0} {$engine < 8} {incr engine} {
  set row [expr {$engine / 2}]
  set x [expr {$engine % 2 ? $inner_x : $x0}]
  set y [expr {$y1 - $queue_height - $row * $queue_row_pitch}]
  place_at [dict get $queues $engine] $x $y MY
}

# Engines 8-15: one row on the south edge, each at the west end of its own pin segment, so
# that the rest of the segment is the channel that its pins face.
set south_x0 [expr {$inner_x + $queue_width + $south_channel}]
set south_segment [expr {($x1 - $south_x0) / 8.0}]
if {$south_segment < $queue_width + 2 * $macro_halo} {
  error "the core is too narrow for eight queue macros on the south edge"
}
for {set engine 8} {$engine < 16} {incr engine} {
  place_at [dict get $queues $engine] [expr {$south_x0 + ($engine - 8) * $south_segment}] $y0 MY
}

# Tag macros: a column between the window logic and the east edge, pins facing west, macro 0 on top.
set tag_x [expr {$x1 - $east_channel - $tag_width}]
set tag_span [expr {4 * $tag_height + 3 * $tag_gap}]
set tag_top [expr {($y0 + $queue_height + $macro_halo + $y1 + $tag_span) / 2}]
for {set index 0} {$index < 4} {incr index} {
  set y [expr {$tag_top - ($index + 1) * $tag_height - $index * $tag_gap}]
  place_at [dict get $tags $index] $tag_x $y R0
}

# HALOS AND TAPS
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL BLOCKAGES
# Soft blockages keep global placement out of the gaps between macros, so that their mouths stay
# open for the macros' pins; buffers and the legalizer may still use them.
set outer_x1 [expr {$x0 + $queue_width}]
create_blockage -soft -region [list $outer_x1 $y0 $inner_x $y1]
for {set row 0} {$row < 3} {incr row} {
  set gap_top [expr {$y1 - $queue_height - $row * $queue_row_pitch}]
  set gap_bottom [expr {$gap_top - $queue_row_pitch + $queue_height}]
  create_blockage -soft -region [list $x0 $gap_bottom [expr {$inner_x + $queue_width}] $gap_top]
}
set previous [dict get $queues 7]
for {set engine 8} {$engine < 16} {incr engine} {
  set inst [dict get $queues $engine]
  set left [expr {[[$previous getBBox] xMax] / double($dbu)}]
  set right [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
  set top [expr {[[$inst getBBox] yMax] / double($dbu)}]
  create_blockage -soft -region [list $left $bottom $right $top]
  set previous $inst
}
for {set index 0} {$index < 3} {incr index} {
  set upper [[dict get $tags $index] getBBox]
  set lower [[dict get $tags [expr {$index + 1}]] getBBox]
  create_blockage -soft -region [list [expr {[$upper xMin] / double($dbu)}] [expr {[$lower yMax] / double($dbu)}] \
    [expr {[$upper xMax] / double($dbu)}] [expr {[$upper yMin] / double($dbu)}]]
}

# PINS
proc copy_pins {def} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set text [read_file $def]
  set first [string first "\nPINS " $text]
  set last [string first "\nEND PINS" $text]
  if {$first < 0 || $last < 0} {
    error "no PINS section in $def"
  }
  set copied 0
  set name ""
  foreach line [split [string range $text $first $last] "\n"] {
    if {[regexp {^\s*- (\S+) } $line -> found]} {
      set name [string map {\\ ""} $found]
      set layer ""
    } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      continue
    } elseif {[regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $line -> x y]} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || $layer eq ""} {
        error "pin $name of $def has no port or no shape here"
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
      $pin setPlacementStatus PLACED
      incr copied
    } elseif {[regexp {PLACED|FIXED} $line]} {
      error "pin $name of $def: $line"
    }
  }
  if {$copied != [llength [$block getBTerms]]} {
    error "$def places $copied pins of [llength [$block getBTerms]]"
  }
  puts "pins: $copied copied from $def"
}

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc engine_pins {engine} {
  set pins [list "eng_req_valid\[$engine\]" "eng_req_ready\[$engine\]" "eng_cpl_valid\[$engine\]"]
  lappend pins {*}[bus_bits eng_req_data [expr {64 * $engine}] [expr {64 * $engine + 63}]]
  lappend pins {*}[bus_bits eng_cpl_tag [expr {10 * $engine}] [expr {10 * $engine + 9}]]
  lappend pins {*}[bus_bits eng_cpl_status [expr {2 * $engine}] [expr {2 * $engine + 1}]]
  return $pins
}

set west_segment [expr {$core_height / 8.0}]
for {set engine 0} {$engine < 8} {incr engine} {
  set top [expr {$y1 - $engine * $west_segment}]
  set bottom [expr {$top - $west_segment}]
  set_io_pin_constraint -pin_names [engine_pins $engine] -region [format "left:%.3f-%.3f" $bottom $top]
}
for {set engine 8} {$engine < 16} {incr engine} {
  set left [expr {$south_x0 + ($engine - 8) * $south_segment}]
  set right [expr {$left + $south_segment}]
  set_io_pin_constraint -pin_names [engine_pins $engine] -region [format "bottom:%.3f-%.3f" $left $right]
}

set east_pins [get_ports -quiet {d2h_* h2d_*}]
set_io_pin_constraint -pin_names $east_pins -region right:*

# Clocks and resets sit in the middle of the north edge, above the clock root; each core scan
# chain has its ports above the strip of flops that it is stitched through.
set middle [expr {($x0 + $x1) / 2}]
set_io_pin_constraint -pin_names [get_ports {clk_* rst_*}] \
  -region [format "top:%.3f-%.3f" [expr {$middle - 4}] [expr {$middle + 4}]]
set core_chains [dict get $scan_chains clk_core]
set strip [expr {$core_width / [llength $core_chains]}]
foreach chain $core_chains {
  set left [expr {$x0 + [lsearch $core_chains $chain] * $strip}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region [format "top:%.3f-%.3f" $left [expr {$left + $strip}]]
}
# The AXI4-Lite port and the grant trace keep to the middle third of the north edge, so that
# the registers behind them do not draw the grant arbiter away from the centre.
set third [expr {$core_width / 3}]
set_io_pin_constraint -pin_names [get_ports {axil_* trace_*}] \
  -region [format "top:%.3f-%.3f" [expr {$x0 + $third}] [expr {$x1 - $third}]]
set north_pins [get_ports scan_en]
foreach chain [dict get $scan_chains clk_axil] {
  lappend north_pins {*}[get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
}
set_io_pin_constraint -pin_names $north_pins -region top:*

# A grade other than 900 MHz takes every pin as the 900 MHz floorplan placed it, because pin
# placement follows the netlist and both grades must keep one abstract.
if {$pin_source eq ""} {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance $pin_corner_keepout
} else {
  copy_pins $pin_source
}

save_stage floorplan
