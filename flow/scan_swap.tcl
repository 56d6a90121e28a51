source [file join [file dirname [info script]] common.tcl]

open_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set twin {}
foreach {plain scan} $scan_flops {
  dict set twin $plain $scan
}

# SWAP
# The scan twin keeps the flop's name and nets; SE joins scan_en now, SI waits for the
# stitch after global placement.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> base library]} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }
  if {[string match ICG* $base] || [string match SDFH* $base]} {
    continue
  }
  if {![dict exists $twin $base]} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }
  set scan_master [$db findMaster [dict get $twin $base]_$library]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
if {[llength $refused] > 0} {
  error "no scan twin for [llength $refused] registers: [lrange $refused 0 19]"
}
global_connect
puts "scan swap: $swapped flops"

save_stage scan_swap
