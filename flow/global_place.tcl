# PORT RESET SYNCHRONIZERS
# Global placement draws the reset synchronizer of each stream port to the other synchronizers on rst_n, across
# the die from its port (175 um from tuple_ready in run 23's first placement, 28 ps over its budget at SS), so
# each goes near the cell that drives its port, with the test-mode gate that its output feeds, and the placement
# stage legalizes them there. At the driver itself it needs a register of its own clock net close by, or the
# tree hangs it alone on a far leaf: the result port's driver has none within 50 um, all its neighbours being
# behind clock gates, and at the driver the result synchronizer took a leaf about 77 um of wire away, 64.5 ps
# later than the mean register clock against the 50 ps port-register window (run 24). A synchronizer goes to
# its driver when a register on its own clock net lies within sync_reach um of it (the ready port's, at 9 um in
# the placement of run 25), and otherwise to the nearest such register, whose leaf the tree then shares with
# it.
set sync_reach 25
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

  # the nearest other flip-flop on the first stage's clock net
  set clock_iterm [[$block findInst $sync.u_first_stage] findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    utl::error FLW 817 "No clock net on $sync.u_first_stage."
  }
  lassign [$driver getLocation] dx dy
  set nearest ""
  set nearest_distance 0
  foreach iterm [[$clock_iterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [string match $sync.* [$inst getName]]
        || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $dx) + abs($iy - $dy)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 818 "No other register on the clock net of $sync."
  }

  if {$nearest_distance <= [ord::microns_to_dbu $sync_reach]} {
    set target $driver
  } else {
    set target $nearest
  }
  lassign [$target getLocation] x y
  foreach inst $cells {
    $inst setLocation $x $y
  }
  puts [format "Port reset synchronizer %s: %d cells to %s; the nearest register on its clock, %s, is %.1f um from %s, the driver of %s" \
    $sync [llength $cells] [$target getName] [$nearest getName] [ord::dbu_to_microns $nearest_distance] \
    [$driver getName] $port]
}

# scan chains by placement
source flow/scan_stitch.tcl

# supplies of the new buffers
source flow/connect_supplies.tcl
