source [file join [file dirname [info script]] .. flow common.tcl]

set kit_corner [setting_from_env HOLD_CORNER FF]
set layout_netlist [setting_from_env HOLD_NETLIST $pnr_dir/final.v]
set parasitics [setting_from_env HOLD_SPEF build/signoff/$top/parasitics/$kit_corner.spef]
set mode [file rootname [file tail $sdc_file]]
set slack_file [setting_from_env HOLD_SLACKS ""]
if {$slack_file eq ""} {
  error "HOLD_SLACKS must name the file to write"
}
foreach path [list $layout_netlist $parasitics $sdc_file] {
  if {![file exists $path]} {
    error "$path not found"
  }
}

# LIBRARIES
# The clock gates' CLK to GCLK fall arc carries a when condition on SE. With scan_en held at 1 the
# timer takes that arc for a constant, and no clock reaches a gated register in shift mode. The
# sequential libraries are therefore read from copies without the condition, as sign-off reads them.
lassign [library_files $kit_corner] lefs libs
foreach lib $libs {
  if {![string match *_SEQ_* [file tail $lib]]} {
    read_liberty $lib
    continue
  }
  set text [read_file $lib]
  set pattern {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
  if {[regsub -all $pattern $text {\1} text] == 0} {
    error "no clock gate arc with a condition on SE in $lib"
  }
  set channel [file tempfile copy]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
  file delete $copy
}

# LAYOUT
read_verilog $layout_netlist
link_design $top
sta::set_thread_count $threads

# A SPEF of another layout loads with warnings only, so every driver that has a load must be
# annotated. Unloaded outputs (adders' carry, unused macro bits) have no parasitics.
read_spef $parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "no annotation report for $parasitics"
}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "$parasitics leaves [llength $missing] loaded drivers of $layout_netlist without parasitics: [lrange $missing 0 9]"
}

set ::clock_tree_built 1
read_sdc $sdc_file

# ENDPOINTS
proc endpoint_kind {pin name} {
  global macro_masters
  if {[string first / $name] < 0} {
    return output
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $macro_masters} {
    return macro
  }
  if {[string match ICG* $master]} {
    return gate
  }
  return [expr {[get_property $pin lib_pin_name] eq "SI" ? "scan" : "data"}]
}

# An endpoint that both clocks capture comes once in each group, and the worse slack is kept.
set worst {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
  set end_pin [get_property $path_end endpoint]
  set name [get_full_name $end_pin]
  set slack [get_property $path_end slack]
  if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} {
    continue
  }
  dict set worst $name [list $slack [endpoint_kind $end_pin $name] [get_full_name [get_property $path_end startpoint]]]
}

# A flop that ends no hold path at D or SI has lost its clock.
set unreached {}
foreach cell [all_registers -edge_triggered] {
  set master [get_property $cell ref_name]
  if {$master in $macro_masters || [string match ICG* $master]} {
    continue
  }
  set name [get_full_name $cell]
  if {![dict exists $worst $name/D] && ![dict exists $worst $name/SI]} {
    lappend unreached $name
  }
}
if {[dict size $worst] == 0 || [llength $unreached] > 0} {
  error "[llength $unreached] flops of $layout_netlist end no hold path in $mode mode: [lrange $unreached 0 4]"
}

# WRITE
file mkdir [file dirname $slack_file]
set channel [open $slack_file.tmp w]
puts $channel "# hold slack in ps of every endpoint, worst path"
puts $channel "# netlist $layout_netlist"
puts $channel "# parasitics $parasitics"
puts $channel "# mode $mode"
puts $channel "# corner $kit_corner"
puts $channel "# endpoint kind slack startpoint"
foreach name [lsort [dict keys $worst]] {
  lassign [dict get $worst $name] slack kind start
  puts $channel [format "%s %s %.3f %s" $name $kind $slack $start]
}
close $channel
file rename -force $slack_file.tmp $slack_file
puts "hold slacks: [dict size $worst] endpoints in $slack_file, worst [format %.2f [tcl::mathfunc::min {*}[lmap item [dict values $worst] {lindex $item 0}]]] ps"
