# INPUT BUFFERS AT THE TUPLE PINS
# Each port buffer goes back beside its pin, so that the port drives a short stub and the buffer drives the
# wire. Global placement pulls them towards the lanes, and the tuple inputs arrive 650 ps into the cycle.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match tuple_* [$bterm getName]]} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation [$core xMin] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  incr moved
}
puts "Tuple input buffers moved to their pins: $moved"

# SETUP REPAIR
# setup only until the tree
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max -digits 1
report_tns -digits 1
