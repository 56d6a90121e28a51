source [file join [file dirname [info script]] common.tcl]

open_stage_corners detail_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The platform prices clock wires at 51 ohm/um; the tree is routed on M4 to M7, M5 has 19.
set_wire_rc -clock -layer $clock_wire_layer

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own that reaches them far ahead of the registers,
# so their clock pins leave the clock net until the register tree is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      error "[$inst getName]/$pin is not on a clock port"
    }
    dict lappend macro_clocks $inst $iterm [[lindex [$net getBTerms] 0] getName]
    $iterm disconnect
  }
}
puts "clock tree: [dict size $macro_clocks] macros off the clock nets"

# TREE
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside its clock pins, driven by the net that drives the
# nearest leaf buffer, so that it is clocked at the depth of the registers around it. A leaf
# buffer is not loaded with the macro itself, because its two clock pins take 50 fF.
proc tree_leaves {port} {
  global clock_buffers clock_root_buffer
  set tree_cells [concat $clock_buffers $clock_root_buffer]
  set leaves {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $tree_cells} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

set macro_buffer_master [$db findMaster $macro_clock_buffer]
set index 0
dict for {inst pins} $macro_clocks {
  set iterms [lmap {iterm port} $pins {set iterm}]
  set port [lindex $pins 1]
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  if {![info exists leaves($port)]} {
    set leaves($port) [tree_leaves $port]
  }
  set nearest ""
  set distance 0
  foreach leaf $leaves($port) {
    lassign [$leaf getLocation] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $leaf
      set distance $d
    }
  }
  if {$nearest eq ""} {
    error "no leaf of the $port tree for [$inst getName]"
  }
  set parent [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s on %s, %.1f um from leaf %s" [$inst getName] [$parent getName] \
    [expr {$distance / double($dbu)}] [$nearest getName]]
  incr index
}
global_connect
detailed_placement

# PROPAGATED CLOCKS
# The port budgets count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file

# BALANCE
# The crossings between the two clocks are timed in every cycle, so the smaller tree is delayed at
# its root, one buffer at a time, until it arrives with the larger one at the slow corner.
lassign $balance_clocks early late
set gap [expr {[mean_clock_arrival $late slow] - [mean_clock_arrival $early slow]}]
set step 0
set count 0
while {$gap > $step / 2} {
  set root [[$block findBTerm $early] getNet]
  set first [lindex [lmap iterm [$root getITerms] {$iterm getInst}] 0]
  lassign [$first getLocation] x y
  insert_buffer -net [$root getName] -buffer_cell $balance_buffer -buffer_name ${early}_balance \
    -net_name ${early}_balance -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr count
  estimate_parasitics -placement
  set previous $gap
  set gap [expr {[mean_clock_arrival $late slow] - [mean_clock_arrival $early slow]}]
  set step [expr {$previous - $gap}]
  if {$step <= 0} {
    error "a buffer at the root of $early did not delay it"
  }
}
puts [format "clock tree: %d buffers ahead of %s, %.1f ps from %s" $count $early $gap $late]
detailed_placement
estimate_parasitics -placement
read_sdc $sdc_file

# SETUP
# The override stage's paths are held to the reserve for the late change.
repair_design
set loop_pins [loop_clock_pins]
set_clock_uncertainty -setup $loop_uncertainty $loop_pins
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
unset_clock_uncertainty -setup $loop_pins

# HOLD
# Scan enable is freed, so that the shift paths into every SI pin get hold repair with the
# functional ones. The shift clocks have the same edges, and the shift mode's case analysis
# would leave the registers behind clock gates untimed. Both modes hold scan enable constant, so
# its own paths are cut here and get no hold cells.
unset_case_analysis [get_ports $scan_enable]
set_false_path -from [get_ports $scan_enable]
unset_dont_use $hold_cells
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
read_sdc $sdc_file
buffer_bare_inputs

# LEGALIZATION
detailed_placement
check_placement -verbose

# SCAN ENABLE TREE
# Scan enable must reach every SE pin through buffers of its own.
set nets [list [[$block findBTerm $scan_enable] getNet]]
set buffers 0
set widest 0
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
      incr buffers
    } elseif {[[$iterm getMTerm] getName] ne "SE"} {
      error "the scan enable net [$net getName] also drives [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set widest [expr {max($widest, $loads)}]
}
if {$buffers == 0} {
  error "scan enable has no buffer tree"
}
puts "scan enable: $buffers buffers, at most $widest loads a net"

estimate_parasitics -placement
report_stage cts
report_corners cts
save_stage cts
