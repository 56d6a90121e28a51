source [file join [file dirname [info script]] .. flow common.tcl]

set def [setting_from_env CLOCK_DEF $pnr_dir/cts.def]
set report [setting_from_env CLOCK_REPORT $pnr_dir/reports/clocks.rpt]
set report_corners {slow SS typical TT fast FF}

# LIMITS
set port_share 0.05                    ;# of the period, or
set port_floor 30                      ;# ps, whichever is larger, between a port register and the mean
set slew_limit 60                      ;# ps at every clock pin at the typical corner

# LOAD
if {![file exists $def]} {
  puts "FAIL load: $def not found"
  exit 1
}
lassign [library_files] lefs libs
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]

define_corners {*}[dict keys $report_corners]
dict for {name kit_corner} $report_corners {
  lassign [library_files $kit_corner] lefs libs
  foreach lib $libs {
    read_liberty -corner $name $lib
  }
}
set_thread_count $threads
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
# The port budgets are not needed here, so the constraints are read as before the tree, which
# spares the search for the mean arrival, and the clocks are propagated after.
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  puts "case: $::env(CLOCK_CASE)"
  source $::env(CLOCK_CASE)
}

# Routed wires are extracted, a placed design is estimated.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $extraction_rules
  set spef [file join [file dirname $report] clocks.spef]
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

# PORT REGISTERS
# Registers reached from an input, or reaching an output, through logic alone; clock ports and
# scan enable, which both modes hold constant, are left out.
set port_registers {}
set skipped [concat [lmap clock [all_clocks] {get_name [get_property $clock sources]}] $scan_enable]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $skipped || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set inward [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {$inward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set port_registers [string map {\\ {}} [$inst getName]] 1
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && ($inward ? [$other isOutputSignal] : [$other isInputSignal])} {
          lappend nets $next
        }
      }
    }
  }
}

# ARRIVALS
# A pin's arrival is midway between its early and late arrival of the rising edge, as the port
# budgets count it.
proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc typical_slew {pin} {
  with_output_to_variable text [list report_slews -scenes typical -digits 3 $pin]
  if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_low rise_high fall_low fall_high]} {
    error "no slew read at [get_full_name $pin]: $text"
  }
  return [expr {max($rise_high, $fall_high)}]
}

set failures 0
set lines {}
lappend lines "Clocks of $def, $parasitics parasitics, [clock format [clock seconds] -format {%Y-%m-%d %H:%M}]"
lappend lines ""
lappend lines [format "%-9s %-8s %6s %7s %7s %7s %6s %6s %8s %6s %9s %9s  %s" clock corner regs min mean max \
  skew ports port_off limit macro_min macro_max result]

set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [string map {\\ {} [ \\[ ] \\]} [$inst getName]]
    foreach pin $macro_clock_pins {
      lappend macro_pins [get_pins $name/$pin]
    }
  }
}

set worst_slew 0.0
set worst_slew_pin ""
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max($port_share * $period, $port_floor)}]
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $pin
    }
  }
  set macros {}
  foreach pin $macro_pins {
    if {[lsearch [lmap item [get_property $pin clocks] {get_name $item}] $clock] >= 0} {
      lappend macros $pin
    }
  }
  if {[llength $registers] == 0} {
    lappend lines "$clock: no registers"
    incr failures
    continue
  }
  foreach pin [concat $registers $macros] {
    set slew [typical_slew $pin]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
  foreach corner [dict keys $report_corners] {
    set times {}
    set port_times {}
    foreach pin $registers {
      set time [arrival $pin $clock $corner]
      if {$time eq ""} {
        continue
      }
      lappend times $time
      if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_times [list $time [get_full_name $pin]]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set port_off 0.0
    set port_pin ""
    foreach item $port_times {
      lassign $item time name
      if {abs($time - $mean) > $port_off} {
        set port_off [expr {abs($time - $mean)}]
        set port_pin $name
      }
    }
    set macro_times [lmap pin $macros {expr {[arrival $pin $clock $corner] - $mean}}]
    set macro_low [expr {[llength $macro_times] ? [tcl::mathfunc::min {*}$macro_times] : 0}]
    set macro_high [expr {[llength $macro_times] ? [tcl::mathfunc::max {*}$macro_times] : 0}]
    set result pass
    if {$port_off > $limit} {
      set result "FAIL $port_pin"
      incr failures
    }
    lappend lines [format "%-9s %-8s %6d %7.1f %7.1f %7.1f %6.1f %6d %8.1f %6.1f %9.1f %9.1f  %s" $clock $corner \
      [llength $times] $low $mean $high [expr {$high - $low}] [llength $port_times] $port_off $limit \
      $macro_low $macro_high $result]
  }
}
lappend lines ""
set result pass
if {$worst_slew > $slew_limit} {
  set result FAIL
  incr failures
}
lappend lines [format "worst clock pin slew at typical: %.1f ps at %s, limit %.0f ps: %s" $worst_slew $worst_slew_pin \
  $slew_limit $result]
lappend lines "clock report: $failures failures"

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {$failures > 0} {
  exit 1
}
