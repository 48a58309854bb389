# SCAN CHAINS
# The SDFH has only QN, so the data inverts at every flop of a chain.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]

# clock port of a net
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

# centres in database units
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS BY CLOCK
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    utl::error FLW 930 "scan flop [$inst getName] has clock root '$root'"
  }
  dict lappend flops $root [list $inst {*}[center $inst]]
}

# CHAIN ORDER
# clk stripes, west to east
set chains {}
set clk_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $clk_flops]
for {set chain 0} {$chain < 16} {incr chain} {
  set first [expr {$count * $chain / 16}]
  set last [expr {$count * ($chain + 1) / 16 - 1}]
  set stripe [lrange $clk_flops $first $last]

  # north, then back south
  set half [expr {[llength $stripe] / 2}]
  set north [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
  lappend chains [concat $north $south]
}

# pclk chain, nearest flop next
set pclk_chain {}
set remaining [dict get $flops pclk]
lassign [pin_center [$block findBTerm {scan_in[16]}]] x y
while {[llength $remaining]} {
  set best 0
  set best_distance -1
  set index 0
  foreach flop $remaining {
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set flop [lindex $remaining $best]
  lappend pclk_chain $flop
  lassign [lrange $flop 1 2] x y
  set remaining [lreplace $remaining $best $best]
}
lappend chains $pclk_chain

# STITCHING
set scan_flops 0
for {set chain 0} {$chain < 17} {incr chain} {
  set order {}
  foreach flop [lindex $chains $chain] {
    lappend order [lindex $flop 0]
  }
  if {[llength $order] < 2} {
    utl::error FLW 931 "scan chain $chain has [llength $order] flops"
  }

  # synchronizer stage never last
  set end [expr {[llength $order] - 1}]
  set tail $end
  while {$tail >= 0 && [string match *first_stage* [[lindex $order $tail] getName]]} {
    incr tail -1
  }
  if {$tail < 0} {
    utl::error FLW 932 "scan chain $chain holds only synchronizer first stages"
  }
  if {$tail != $end} {
    set flop [lindex $order $tail]
    set order [lreplace $order $tail $tail]
    lappend order $flop
  }

  # scan_in buffer
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  $in_buffer setLocation {*}[pin_center $in_port]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $previous

  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr scan_flops
  }

  # scan_out buffer, replacing the tie
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $out_port connect $out_net
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $out_buffer setLocation {*}[pin_center $out_port]
  $out_buffer setPlacementStatus PLACED
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  puts "Scan chain $chain: [llength $order] flops"
}
puts "Scan chains: 17, $scan_flops flops"
