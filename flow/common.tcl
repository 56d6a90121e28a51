source [file join [file dirname [info script]] settings.tcl]

proc library_files {{kit_corner ""}} {
  global platform_dir flavours corner macro_masters
  if {$kit_corner eq ""} {
    set kit_corner $corner
  }
  set lefs {}
  set libs {}
  foreach flavour $flavours {
    set tag [string map {VT ""} $flavour]
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    lappend lefs $platform_dir/lef/$macro.lef
    lappend libs $platform_dir/lib/NLDM/$macro.lib
  }
  return [list $lefs $libs]
}

proc read_timing_setup {libs} {
  global sdc_file platform_dir dont_use threads
  foreach lib $libs {
    read_liberty $lib
  }
  set_thread_count $threads
  if {![file exists $sdc_file]} {
    error "constraints $sdc_file not found"
  }

  # A constraint that matches nothing stops the flow.
  close [file tempfile log]
  log_begin $log
  read_sdc $sdc_file
  log_end
  set unmatched [regexp -all -line -- {not found|does nothing} [read_file $log]]
  file delete $log
  if {$unmatched > 0} {
    error "$unmatched constraints in $sdc_file match nothing"
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
}

proc open_stage {stage} {
  global pnr_dir signal_layers clock_layers
  lassign [library_files] lefs libs
  read_db $pnr_dir/$stage.odb
  read_timing_setup $libs
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# From the clock tree on, every stage is timed at the slow corner for setup and at both corners
# for hold. The macros have one typical view, read into each corner, and the SDC derates them.
proc open_stage_corners {stage {folder ""}} {
  global pnr_dir signal_layers clock_layers timing_corners
  if {$folder eq ""} {
    set folder $pnr_dir
  }
  read_db $folder/$stage.odb
  define_corners {*}[dict keys $timing_corners]
  dict for {name kit_corner} $timing_corners {
    lassign [library_files $kit_corner] lefs libs
    foreach lib $libs {
      read_liberty -corner $name $lib
    }
  }
  read_timing_setup {}
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {stage} {
  global pnr_dir
  file mkdir $pnr_dir
  write_db $pnr_dir/$stage.odb
  write_def $pnr_dir/$stage.def
  write_verilog $pnr_dir/$stage.v
}

proc report_stage {stage} {
  global pnr_dir
  file mkdir $pnr_dir/reports
  set report $pnr_dir/reports/$stage.rpt
  report_design_area > $report
  report_cell_usage >> $report
  report_worst_slack -max -digits 1 >> $report
  report_tns -max -digits 1 >> $report
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report

  # The specification allows at most a quarter of the cells in SLVT.
  lassign [slvt_count] slvt cells
  set channel [open $report a]
  puts $channel [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]
  close $channel
  puts "report: $report"
}

# SLVT cells and all standard cells, without macros, taps and fillers
proc slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Endpoints without a check, unclocked registers, loops and stray generated clocks stop the flow.
# check_setup also lists endpoints that only a set_max_delay bounds (the reset synchronizers' first
# stages), although the timer times them; an endpoint counts as unconstrained only when no timed
# path reaches it.
# Pins of listed spares, whose clock is tied, are left out of the unclocked registers and the
# unconstrained endpoints.
proc check_constraints {report} {
  file mkdir [file dirname $report]
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set spare_names [lmap inst [dict keys [spare_instances]] {$inst getName}]
  set findings 0
  set section ""
  set unclocked 0
  foreach line [split [read_file $report] "\n"] {
    if {[string match Warning* $line]} {
      if {[string match "*unconstrained endpoints*" $line]} {
        set section endpoints
      } elseif {[string match "*unclocked register*" $line]} {
        set section unclocked
        if {![regexp {There (?:are|is) (\d+) unclocked} $line -> unclocked]} {
          error "unread line in $report: $line"
        }
      } else {
        set section other
        incr findings
      }
      continue
    }
    set name [string trim $line]
    if {$section eq "other" || $name eq ""} {
      continue
    }
    if {$section eq "unclocked"} {
      incr unclocked -1
    }
    if {[file dirname $name] in $spare_names} {
      continue
    }
    if {$section eq "unclocked"} {
      puts "unclocked register pin: $name"
      incr findings
      continue
    }
    set endpoint [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $endpoint] == 0} {
      set endpoint [get_ports -quiet $name]
    }
    if {[llength $endpoint] == 0 || [llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
      puts "unconstrained endpoint: $name"
      incr findings
    }
  }
  if {$unclocked != 0} {
    error "the unclocked registers in $report are not all listed"
  }
  if {$findings > 0} {
    error "constraints leave $findings gaps, see $report"
  }
}

# The grant arbiter is its registers, found by name, and the logic that feeds only them, because
# synthesis names only registers after their module. The fan-in cone of the registers, back to
# other registers and ports, is pruned of every cell that also drives something outside it.
proc arbiter_instances {} {
  global arbiter_cells
  set cone {}
  set frontier {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $arbiter_cells [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      dict set cone $inst 1
      lappend frontier $inst
    }
  }
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $cone $source] || [$source findITerm CLK] ne "NULL" \
            || [[$source getMaster] isBlock]} {
          continue
        }
        dict set cone $source 1
        lappend frontier $source
      }
    }
  }

  set pruned 1
  while {$pruned} {
    set pruned 0
    foreach inst [dict keys $cone] {
      if {[$inst findITerm CLK] ne "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        set outside [llength [$net getBTerms]]
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![dict exists $cone [$load getInst]]} {
            incr outside
          }
        }
        if {$outside > 0} {
          dict unset cone $inst
          set pruned 1
          break
        }
      }
    }
  }
  return [dict keys $cone]
}

# A summary line per stage: setup at the slow corner, hold at both, area and run time.
set stage_start [clock seconds]

proc report_corners {stage} {
  global pnr_dir timing_corners stage_start
  set fields [list setup_wns [worst_slack -max -corner slow] setup_tns [total_negative_slack -max -corner slow]]
  foreach corner [dict keys $timing_corners] {
    lappend fields hold_wns_$corner [worst_slack -min -corner $corner]
  }
  lappend fields hold_tns_fast [total_negative_slack -min -corner fast]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match FILLER* [$master getName]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set hold_cells 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match HB* [$master getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  lappend fields cell_area_um2 $area hold_cells $hold_cells hold_area_um2 $hold_area
  lappend fields runtime_s [expr {[clock seconds] - $stage_start}]
  set line "summary $stage:"
  foreach {name value} $fields {
    append line [format " %s %.1f" $name $value]
  }
  file mkdir $pnr_dir/reports
  set channel [open $pnr_dir/reports/$stage.rpt a]
  puts $channel $line
  close $channel
  puts $line
}

# Timing repair may take out the buffer behind an input port and leave the port driving logic.
# Each such input gets a buffer of its own again; clock ports and scan enable are left alone.
proc buffer_bare_inputs {} {
  global port_buffer scan_enable
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set skipped [list $scan_enable]
  foreach clock [all_clocks] {
    lappend skipped {*}[lmap port [get_property $clock sources] {get_full_name $port}]
  }
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $skipped} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name input_buffer_$count \
      -net_name input_buffer_$count -location $location
    incr count
  }
  puts "port buffers: $count inputs buffered again"
}

# Clock pins of the registers that the override stage's paths end at: those that the grant
# updates, and all that the grant register reaches.
proc loop_clock_pins {} {
  global loop_endpoints loop_starts
  set pins {}
  foreach pattern $loop_endpoints {
    lappend pins {*}[get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "lib_pin_name == CLK"]
  }
  set starts [get_pins -quiet -of_objects [get_cells -quiet $loop_starts] -filter "lib_pin_name == CLK"]
  foreach path [find_timing_paths -from $starts -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  }
  if {[llength $pins] == 0} {
    error "no register of the override stage found"
  }
  set pins [lsort -unique $pins]
  puts "override stage: [llength $pins] registers held to the reserve"
  return $pins
}

# Late arrival of the rising clock edge at a pin, in ps, at one corner of a session with several.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] at $corner"
  }
  return $late
}

# SPARE CELLS
# The spares in the list, each with its tie net. A listed cell that is missing, has an input off
# its tie net or an output with a load stops the flow, so that a used spare cannot hide in the list.
proc spare_instances {} {
  global spare_cells spare_list
  set spares {}
  if {!$spare_cells || ![file exists $spare_list]} {
    return $spares
  }
  set block [ord::get_db_block]
  set ties {}
  foreach line [split [read_file $spare_list] "\n"] {
    switch -- [lindex $line 0] {
      cluster {
        dict set ties [lindex $line 1] [lindex $line 5]
      }
      spare {
        lassign $line - name master cluster
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
          error "spare $name ($master) in $spare_list is not in the design"
        }
        set tie [dict get $ties $cluster]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          set net [$iterm getNet]
          set pin [[$iterm getMTerm] getName]
          if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie)} {
            error "spare $name has pin $pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on $tie"
          }
          if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "spare $name drives [$net getName]"
          }
        }
        dict set spares $inst $tie
      }
    }
  }
  return $spares
}

# Gates and tie cells of the list stay as they are through every repair. The flops are left free,
# since the tree builder stops on a flop that it may not touch.
proc protect_spares {} {
  set block [ord::get_db_block]
  dict for {inst tie} [spare_instances] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    set net [$block findNet $tie]
    $net setDoNotTouch 1
    [[driver_of $net] getInst] setDoNotTouch 1
  }
}

# SCAN CHAINS
# Every scan flop by the clock of its chains. A register that is no scan flop, or a scan flop
# without a scan clock, stops the flow. Spare flops have their clock tied and join no chain.
proc scan_domains {} {
  global scan_chains
  set block [ord::get_db_block]
  set domain {}
  set spares [spare_instances]
  foreach clock [dict keys $scan_chains] {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
      set inst [$block findInst [get_full_name $cell]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[dict exists $domain $inst]} {
        error "[$inst getName] is clocked by [dict get $domain $inst] and $clock"
      }
      dict set domain $inst $clock
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $spares $inst]} {
      continue
    }
    if {[string match SDFH* $master] && ![dict exists $domain $inst]} {
      error "scan flop [$inst getName] has no scan clock"
    }
    if {[dict exists $domain $inst] && ![string match SDFH* $master]} {
      error "register [$inst getName] ($master) is not a scan flop"
    }
  }
  return $domain
}

# Flops that sample an asynchronous input, which no chain may end on
proc synchronizer_first_stages {domain} {
  global async_inputs
  set block [ord::get_db_block]
  set first_stages {}
  foreach port $async_inputs {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $domain $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set first_stages $inst 1
          }
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
  return $first_stages
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Connects every chain {clock flops} in the order given. Buffers at the scan ports stay, and buffers
# that fed only SI pins of the old order are removed with their nets.
proc stitch_chains {chains} {
  set block [ord::get_db_block]
  foreach chain [dict keys $chains] {
    foreach inst [lindex [dict get $chains $chain] 1] {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
    }
  }

  foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] clock flops
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan ports of chain $chain are missing"
    }

    # The chain's head is the last net of the input's buffers.
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    while {1} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        break
      }
      set buffer [[lindex $loads 0] getInst]
      if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
        break
      }
      set net [[$buffer findITerm Y] getNet]
    }
    foreach inst $flops {
      [$inst findITerm SI] connect $net
      set net [scan_output_net $inst]
    }

    # The tail joins the output's buffer, or the port itself; a tie cell left with no load goes.
    set old [$scan_out getNet]
    set tail $scan_out
    if {$old ne "NULL"} {
      set driver [driver_of $old]
      if {$driver ne "NULL" && [llength [$old getITerms]] == 1 && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set tail [[$driver getInst] findITerm A]
        set old [$tail getNet]
      }
    }
    if {$old ne "NULL"} {
      $tail disconnect
      set loads [llength [$old getBTerms]]
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        if {[llength [$old getITerms]] == 0} {
          odb::dbNet_destroy $old
        }
      }
    }
    $tail connect $net
  }

  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

proc write_chain_file {chains path generator} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel "# Generated by $generator; do not edit."
  puts $channel "# chain CHAIN CLOCK FLOPS PARITY: PARITY 1 means scan_out shows the complement of what was shifted in."
  puts $channel "# flop CHAIN POSITION INSTANCE, position 0 next to scan_in."
  foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] clock flops
    puts $channel "chain $chain $clock [llength $flops] [expr {[llength $flops] % 2}]"
    set length 0
    set previous {}
    foreach inst $flops {
      lassign [$inst getLocation] x y
      if {$previous ne ""} {
        set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
    }
    puts [format "scan stitch: chain %d on %s, %d flops, %.0f um between flops" $chain $clock [llength $flops] \
      [expr {$length / double($dbu)}]]
  }
  foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach inst [lindex [dict get $chains $chain] 1] {
      puts $channel "flop $chain $position [string map {\\ {}} [$inst getName]]"
      incr position
    }
  }
  close $channel
}

# Detailed routing with its antenna and violation counts. The router mends antenna violations itself,
# with bridges, since the kit has no diode cell. Violations are only counted here, since sign-off
# reruns the router's checker.
proc route_in_detail {stage} {
  global route_layers pnr_dir
  lassign $route_layers bottom top
  set drc_report $pnr_dir/reports/${stage}_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

  set antennas [check_antennas -report_file $pnr_dir/reports/${stage}_antennas.rpt]
  if {$antennas > 0} {
    error "$antennas antenna violations after detailed routing"
  }
  if {![file exists $drc_report]} {
    error "the router wrote no violation report"
  }
  set text [read_file $drc_report]
  set markers [regexp -all -line {^\s*violation type} $text]
  if {$markers == 0 && [string trim $text] ne ""} {
    error "no violation could be counted in $drc_report"
  }
  puts "$stage: $markers router violations, $antennas antenna violations"
}

# MACRO PATHS
proc worst_path_slack {pins kind corner} {
  set paths [find_timing_paths -to $pins -path_delay $kind -corner $corner -group_path_count [llength $pins] \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no $kind path reaches [llength $pins] macro pins at $corner"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

proc macro_inputs {inst} {
  global macro_clock_pins
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  set pins {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni $macro_clock_pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# Each macro's clock ahead of the mean register arrival, and the worst paths into and out of it
proc report_macro_paths {report} {
  set channel [open $report w]
  puts $channel [format "%-44s %8s %8s %9s %9s %9s %9s" macro ahead_ff ahead_ss write_hold write_setup \
    read_hold read_setup]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {[ \\[ ] \\]} [$inst getName]]
    set clock [get_pins $name/wclk]
    set reads [get_pins $name/rclk]
    set inputs [macro_inputs $inst]
    set read_hold [get_property [lindex [find_timing_paths -from $reads -path_delay min -corner fast] 0] slack]
    set read_setup [get_property [lindex [find_timing_paths -from $reads -path_delay max -corner slow] 0] slack]
    puts $channel [format "%-44s %8.1f %8.1f %9.1f %9.1f %9.1f %9.1f" [$inst getName] \
      [expr {[mean_clock_arrival clk_core fast] - [clock_arrival $clock fast]}] \
      [expr {[mean_clock_arrival clk_core slow] - [clock_arrival $clock slow]}] \
      [worst_path_slack $inputs min fast] [worst_path_slack $inputs max slow] $read_hold $read_setup]
  }
  close $channel
  puts "report: $report"
}

# The cells on paths into the override stage's registers with less than the given slack go to
# their SLVT twins, worst paths first, while the SLVT share stays within the limit in percent.
proc loop_cells_to_slvt {slack limit} {
  global loop_endpoints dont_use
  set ends {}
  foreach pattern $loop_endpoints {
    lappend ends {*}[get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "lib_pin_name == D"]
  }
  if {[llength $ends] == 0} {
    error "no register of the override stage found"
  }
  set paths [find_timing_paths -to $ends -path_delay max -group_path_count 100000 -endpoint_path_count 50 \
    -slack_max $slack -sort_by_slack]
  lassign [slvt_count] slvt cells

  set swapped 0
  set seen {}
  foreach path $paths {
    foreach point [lrange [get_property $path points] 1 end-1] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] == 0 || [dict exists $seen [get_full_name $cell]]} {
        continue
      }
      dict set seen [get_full_name $cell] 1
      set master [get_property $cell ref_name]
      set twin [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL]
      if {$twin eq $master || [get_property $cell is_sequential] || [llength [get_lib_cells -quiet */$twin]] == 0} {
        continue
      }
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $twin]} {
          set barred 1
        }
      }
      if {$barred} {
        continue
      }
      if {100.0 * ($slvt + 1) / $cells > $limit} {
        puts "loop cells: the SLVT share reached $limit%"
        return $swapped
      }
      replace_cell $cell $twin
      incr slvt
      incr swapped
    }
  }
  return $swapped
}
