source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]

set nets_file [setting_from_env ARRIVAL_NETS ""]
set arrivals_file [setting_from_env ARRIVALS ""]
if {$nets_file eq "" || $arrivals_file eq ""} {
  error "ARRIVAL_NETS and ARRIVALS must name the net list and the table to write"
}

# ROUTED BASE
# Arrivals at SS on the base's extracted wires, counted from the mean clock arrival at the
# registers, which is where the wrapper's ideal clock stands.
set ::clock_tree_built 1
lassign [library_files] lefs libs
read_db $base_dir/final.odb
foreach lib $libs {
  read_liberty $lib
}
read_spef $base_dir/post_route.spef
read_timing_setup {}
set reference [mean_clock_arrival clk_core]

# ARRIVALS
set block [ord::get_db_block]
set channel [open $arrivals_file w]
set count 0
foreach name [split [string trim [read_file $nets_file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "the base has no net $name"
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "net $name has no driver"
    }
    set pin [get_ports $name]
  } else {
    set pin [get_pins "[string map {[ \\[ ] \\]} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]
  }
  with_output_to_variable text {report_arrival -digits 1 $pin}
  set late {}
  foreach {match early latest} [regexp -all -inline {[rf] ([-0-9.]+):([-0-9.]+)} $text] {
    lappend late $latest
  }
  if {[llength $late] == 0} {
    error "no arrival at the driver of $name"
  }
  puts $channel [format "%s\t%.1f" $name [expr {[tcl::mathfunc::max {*}$late] - $reference}]]
  incr count
}
close $channel
puts "arrivals: $count nets, counted from a mean register clock arrival of [format %.1f $reference] ps"
