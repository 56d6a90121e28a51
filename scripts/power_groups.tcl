source [file join [file dirname [info script]] .. flow common.tcl]

set netlist [setting_from_env POWER_NETLIST $pnr_dir/final.v]
set spef [setting_from_env POWER_SPEF build/signoff/$top/parasitics/TT.spef]
set activity [setting_from_env POWER_ACTIVITY build/signoff/$top/activity/activity.tcl]
set macro_libs [setting_from_env POWER_MACRO_LIBS [lsort [glob -nocomplain build/signoff/$top/power/macro*.lib]]]
set limits [setting_from_env POWER_LIMITS signoff/$top.limits.toml]
if {[llength $macro_libs] != [llength $macro_masters]} {
  error "[llength $macro_libs] macro power views for [llength $macro_masters] macros: $macro_libs"
}
foreach file [list $netlist $spef $activity $sdc_file $limits {*}$macro_libs] {
  if {![file readable $file]} {
    error "$file not found"
  }
}

# MACRO FIGURES
# Sign-off's macro power views carry no internal or leakage power, so each macro counts the
# specification's figure from the limits, plus the switching of the nets that it drives.
set macro_power {}
foreach {match macro figure} [regexp -all -inline -line {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} [read_file $limits]] {
  dict set macro_power $macro $figure
}
foreach macro $macro_masters {
  if {![dict exists $macro_power $macro]} {
    error "$limits gives no macro_mw for $macro"
  }
}

# LOAD
lassign [library_files TT] lefs libs
foreach lib $libs {
  if {[file tail $lib] ni [lmap macro $macro_masters {format %s.lib $macro}]} {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
read_spef $spef
read_sdc $sdc_file

# CLOCK NETWORK
# Traced from the clocks' ports through buffers, inverters and clock gates to the clock pins of
# registers and macros. The clocks and the scan case analysis then come off, so that power takes
# the workload's toggle rates everywhere, as sign-off does. Left on, the clocks would give the
# tree the clock's own rate and pass through the macros, whose power views time the read data as
# combinational. They are read as ideal, because this timer crashes on power once a propagated
# clock has been deleted.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_property $clock sources]
}
delete_clock -all
unset_case_analysis [get_ports $scan_enable]

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set clock_network {}
set nets [lmap port $clock_ports {get_nets [get_full_name $port]}]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {([dict exists $registers $name] || $master in $macro_masters) && [get_property $pin is_clock]} {
      continue
    }
    set lib_cell [get_lib_cells -of_objects $cell]
    if {!([string match ICG* $master] || [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      error "the clock on [get_full_name $net] reaches [get_full_name $pin] ($master)"
    }
    if {![dict exists $clock_network $name]} {
      dict set clock_network $name 1
      lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
}

# GROUPS
# A resized hold buffer stays a hold repair cell.
set groups {}
set physical 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
    continue
  }
  if {[$cell liberty_cell] eq "NULL"} {
    error "$name ($master) has no Liberty view"
  }
  if {$master in $macro_masters} {
    set group macros
  } elseif {[regexp {^hold[0-9]+$} $name] || [string match HB* $master]} {
    set group "hold repair cells"
  } elseif {[dict exists $clock_network $name]} {
    set group "clock network"
  } elseif {[dict exists $registers $name]} {
    set group registers
  } else {
    set group "combinational logic"
  }
  dict lappend groups $group $cell
}

# ACTIVITY
namespace eval ::so {}
source $activity
if {![array exists ::so::activity]} {
  error "$activity holds no activity table"
}

set missing {}
foreach pin [get_pins *] {
  if {[get_property $pin direction] eq "internal" || [llength [get_nets -quiet -of_objects $pin]] == 0
      || [[get_cells -of_objects $pin] liberty_cell] eq "NULL"} {
    continue
  }
  if {[lindex [get_property $pin activity] 2] ne "user"} {
    lappend missing [get_full_name $pin]
  }
}
foreach port [get_ports -filter "direction == input"] {
  if {[lindex [get_property $port activity] 2] ne "user"} {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing] > 0} {
  error "$activity leaves [llength $missing] pins without activity, such as [lrange $missing 0 4]"
}

# POWER
# The instance report is taken through a file, because it comes back empty when captured in a
# variable.
set cells [concat {*}[dict values $groups]]
close [file tempfile power_file]
report_power -instances $cells -digits 9 > $power_file
set instance_power {}
foreach line [split [read_file $power_file] "\n"] {
  if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
    dict set instance_power [lindex $line 4] [lindex $line 3]
  }
}
file delete $power_file
if {[dict size $instance_power] != [llength $cells]} {
  error "the power report lists [dict size $instance_power] of [llength $cells] cells"
}

set rows {}
set total 0.0
dict for {group members} $groups {
  set power 0.0
  foreach cell $members {
    set power [expr {$power + 1e3 * [dict get $instance_power [get_full_name $cell]]}]
    if {$group eq "macros"} {
      set power [expr {$power + [dict get $macro_power [get_property $cell ref_name]]}]
    }
  }
  dict set rows $group [list [llength $members] $power]
  set total [expr {$total + $power}]
}

# REPORT
set parts {"tree buffers" 0.0 "clock gates" 0.0 "macro clock buffers" 0.0}
foreach cell [dict get $groups "clock network"] {
  set name [get_full_name $cell]
  if {[string match ICG* [get_property $cell ref_name]]} {
    set part "clock gates"
  } elseif {[string match macro_clock_buffer_* $name]} {
    set part "macro clock buffers"
  } else {
    set part "tree buffers"
  }
  dict set parts $part [expr {[dict get $parts $part] + 1e3 * [dict get $instance_power $name]}]
}

puts ""
puts "TT workload power of $netlist"
puts "parasitics $spef, activity $activity"
puts ""
puts [format "%-22s %7s %10s %7s" group cells mW share]
foreach group {"clock network" registers "combinational logic" "hold repair cells" macros} {
  lassign [expr {[dict exists $rows $group] ? [dict get $rows $group] : {0 0.0}}] count power
  puts [format "%-22s %7d %10.3f %6.1f%%" $group $count $power [expr {100.0 * $power / $total}]]
}
puts [format "%-22s %7d %10.3f %6.1f%%" total [llength $cells] $total 100.0]
puts "clock network: [join [lmap {part power} $parts {format "%s %.3f mW" $part $power}] ", "]"
puts "macro figures from $limits: [join [lmap {macro figure} $macro_power {format "%s %.1f mW" $macro $figure}] ", "]"
puts "left out, no power: $physical tap and filler cells"
