source [file join [file dirname [info script]] common.tcl]

open_stage [expr {$spare_cells ? "spares" : "place"}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DOMAINS
set domain [scan_domains]
set first_stages [synchronizer_first_stages $domain]
puts "scan stitch: [dict size $first_stages] synchronizer first stages"

# ORDER
# Each chain runs down the west half of its strip and back up the east half, snaking across
# bands, so it starts and ends below its ports on the north edge.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

proc snake {items band downward} {
  set items [lsort -real -index 1 [expr {$downward ? "-decreasing" : "-increasing"}] $items]
  set ordered {}
  set row {}
  set row_start {}
  set forward 1
  foreach item $items {
    if {$row_start ne "" && abs([lindex $item 1] - $row_start) > $band} {
      lappend ordered {*}[lsort -real -index 0 [expr {$forward ? "-increasing" : "-decreasing"}] $row]
      set forward [expr {!$forward}]
      set row {}
      set row_start {}
    }
    if {$row_start eq ""} {
      set row_start [lindex $item 1]
    }
    lappend row $item
  }
  lappend ordered {*}[lsort -real -index 0 [expr {$forward ? "-increasing" : "-decreasing"}] $row]
  return $ordered
}

set band [expr {round($scan_band * $dbu)}]
set chains {}
foreach clock [dict keys $scan_chains] {
  set items {}
  dict for {inst inst_clock} $domain {
    if {$inst_clock eq $clock} {
      lappend items [centre $inst]
    }
  }
  set items [lsort -real -index 0 $items]
  set count [llength [dict get $scan_chains $clock]]
  set start 0
  foreach chain [dict get $scan_chains $clock] {
    set index [lsearch [dict get $scan_chains $clock] $chain]
    set end [expr {([llength $items] * ($index + 1)) / $count}]
    set strip [lrange $items $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $strip] / 2}]
    set ordered [concat [snake [lrange $strip 0 [expr {$half - 1}]] $band 1] \
      [snake [lrange $strip $half end] $band 0]]
    set flops [lmap item $ordered {lindex $item 2}]
    if {[dict exists $first_stages [lindex $flops end]]} {
      set flops [linsert [lrange $flops 0 end-2] end [lindex $flops end] [lindex $flops end-1]]
    }
    if {[dict exists $first_stages [lindex $flops end]]} {
      error "chain $chain ends on synchronizer first stage [[lindex $flops end] getName]"
    }
    dict set chains $chain [list $clock $flops]
  }
}

# STITCH
# These chains serve until the clock tree exists; the tree's stage stitches them again, leaf by leaf.
stitch_chains $chains
write_chain_file $chains $scan_place_chain_file flow/scan_stitch.tcl

check_constraints $pnr_dir/reports/scan_stitch_check_setup.rpt
save_stage scan_stitch
