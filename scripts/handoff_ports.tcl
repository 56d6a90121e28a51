source flow/common.tcl

set view $env(PORTS_VIEW)
set kit_corner $env(PORTS_CORNER)
set netlist $env(PORTS_NETLIST)

# LIBRARIES
# The model run reads the cell libraries too, for the driving cell and the macro derates that the
# block's constraints name.
lassign [library_files $kit_corner] lefs libs
foreach lib $libs {
  read_liberty $lib
}

# DESIGN
if {$view eq "block"} {
  read_verilog $netlist
  link_design $top
  read_spef $env(PORTS_SPEF)
  set ::clock_tree_built 1
  read_sdc $env(PORTS_SDC)
} else {
  read_liberty $env(PORTS_MODEL)

  # The parent instantiates the block once, with a port of its own for each of the block's ports,
  # declared as in the block's netlist.
  set declarations {}
  set names {}
  foreach line [split [read_file $netlist] "\n"] {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend declarations "  [string trim $line]"
      lappend names $name
    }
  }
  set wrapper [file join [file dirname $env(PORTS_REPORT)] parent_$kit_corner.v]
  set channel [open $wrapper w]
  puts $channel "module parent ([join $names {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $top u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design parent
  read_sdc $env(PORTS_SDC)
}

report_worst_slack -max
report_worst_slack -min

# PORT SLACKS
# The worst setup and hold slack of the paths from each input and to each output, and whether that
# path passes a register file, whose Liberty is typical only.
proc worst_path {port side} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $direction $port -path_delay $side]
  if {[llength $paths] == 0} {
    return {none 0}
  }
  set path [lindex $paths 0]
  set macro 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set macro 1
    }
  }
  return [list [format %.1f [get_property $path slack]] $macro]
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap port [get_property $clock sources] {get_full_name $port}]
}

set channel [open $env(PORTS_REPORT) w]
if {$view eq "block"} {
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    puts $channel [format "# mean_arrival\t%s\t%.1f" $name [mean_clock_arrival $name]]
  }
}
foreach port [lsort [lmap object [get_ports *] {get_full_name $object}]] {
  if {$port in $clock_ports} {
    continue
  }
  set object [get_ports $port]
  lassign [worst_path $object max] setup setup_macro
  lassign [worst_path $object min] hold hold_macro
  puts $channel [join [list $port [get_property $object direction] $setup $hold [expr {$setup_macro || $hold_macro}]] "\t"]
}
close $channel
