# Eight buffers in series ahead of the clock pin of the first register that eng_req_valid[3] reaches.
set net [[$block findBTerm "eng_req_valid\[3\]"] getNet]
set register ""
while {$register eq ""} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      set register $inst
    } else {
      set next [[$inst findITerm Y] getNet]
    }
  }
  set net $next
}
set clock_pin [$register findITerm CLK]
set clock_net [$clock_pin getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$register getLocation] x y
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $master late_clock_$index]
  set output [odb::dbNet_create $block late_clock_$index]
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set clock_net $output
}
$clock_pin disconnect
$clock_pin connect $clock_net
