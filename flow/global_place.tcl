# PORT RESET SYNCHRONIZERS
# Global placement draws the reset synchronizer of each stream port to the other synchronizers on rst_n, across
# the die from its port (175 um from tuple_ready in run 23's first placement, 28 ps over its budget at SS). Each
# goes to the cell that drives its port, with the test-mode gate that its output feeds, and the placement stage
# legalizes them there.
set block [ord::get_db_block]
foreach {sync port} {u_reset_sync_ready tuple_ready u_reset_sync_result result_valid} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 814 "No net on the port $port."
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 815 "No cell drives the port $port."
  }

  set cells {}
  foreach stage {u_first_stage u_second_stage} {
    set inst [$block findInst $sync.$stage]
    if {$inst eq "NULL"} {
      utl::error FLW 816 "No reset synchronizer stage $sync.$stage."
    }
    lappend cells $inst
  }
  foreach iterm [[[[$block findInst $sync.u_second_stage] findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cells [$iterm getInst]
    }
  }

  lassign [$driver getLocation] x y
  foreach inst $cells {
    $inst setLocation $x $y
  }
  puts "Port reset synchronizer $sync: [llength $cells] cells to [$driver getName], the driver of $port"
}

# scan chains by placement
source flow/scan_stitch.tcl

# supplies of the new buffers
source flow/connect_supplies.tcl
