source [file join [file dirname [info script]] common.tcl]

open_stage scan_swap

# ARBITER PADDING
# The grant arbiter's cells keep empty sites beside them, so that its region stays below the
# average density and the late snoop-priority change can be placed into it.
set arbiter [lmap inst [arbiter_instances] {sta::db_inst_to_sta $inst}]
if {[llength $arbiter] == 0} {
  error "no cells match $arbiter_cells"
}
puts "arbiter: [llength $arbiter] cells padded"
set_placement_padding -instances $arbiter -left $arbiter_padding -right $arbiter_padding

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# LOOP GROUP
# Timing-driven placement drops and adds buffers, so the group is found again. The region is centred where the first placement puts the head stages' output registers, and
# is large enough that the group, with its padding, fills it below the average density of the
# core. The group is then placed again inside it.
if {[llength $loop_group_registers] > 0} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set members [dict create]
  foreach inst [arbiter_instances] {
    dict set members $inst [expr {2 * $arbiter_padding * $site_width}]
  }
  set heads {}
  foreach inst [$block getInsts] {
    foreach pattern $loop_group_registers {
      if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend heads $inst
        if {![dict exists $members $inst]} {
          dict set members $inst 0
        }
        break
      }
    }
  }
  if {[llength $heads] == 0} {
    error "no register matches $loop_group_registers"
  }

  set sum_x 0.0
  set sum_y 0.0
  foreach inst [dict keys $members] {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [dict size $members]}]
  set centre_y [expr {$sum_y / [dict size $members]}]

  set group_area 0.0
  dict for {inst padding} $members {
    set master [$inst getMaster]
    set group_area [expr {$group_area + ([$master getWidth] + $padding) * double([$master getHeight])}]
  }
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin])}]
  set average [expr {$cell_area / ($core_area - $macro_area)}]
  set side [expr {sqrt($group_area / ($average * $loop_group_fill))}]

  set x0 [expr {max([$core xMin], int($centre_x - $side / 2))}]
  set y0 [expr {max([$core yMin], int($centre_y - $side / 2))}]
  set x1 [expr {min([$core xMax], $x0 + int($side))}]
  set y1 [expr {min([$core yMax], $y0 + int($side))}]
  set x0 [expr {max([$core xMin], $x1 - int($side))}]
  set y0 [expr {max([$core yMin], $y1 - int($side))}]

  set region [odb::dbRegion_create $block loop_group]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region loop_group]
  dict for {inst padding} $members {
    $group addInst $inst
  }
  puts [format "loop group: %d cells, %.0f um2 with padding, region %.1f %.1f %.1f %.1f um, %.0f%% full against %.0f%% on average" \
    [dict size $members] [expr {$group_area / $dbu / $dbu}] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {100.0 * $group_area / (($x1 - $x0) * double($y1 - $y0))}] [expr {100.0 * $average}]]
  global_placement -timing_driven -density $place_density
}

# LOOP CELLS AT SLVT
estimate_parasitics -placement
if {$loop_slvt_slack ne ""} {
  set swapped [loop_cells_to_slvt $loop_slvt_slack $loop_slvt_limit]
  puts "loop cells: $swapped swapped to SLVT"
  estimate_parasitics -placement
}

report_stage place
save_stage place
