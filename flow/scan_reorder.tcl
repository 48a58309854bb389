# SCAN ORDER BY CLOCK ARRIVAL, WITHIN WINDOWS
# Each window of SCAN_REORDER_WINDOW flops takes its leaf clock nets from the latest arrival to the earliest,
# because chain neighbours stitched before the tree can sit on branches up to 90 ps apart at the fast corner.
# Windows keep each link as local as the stitching made it, since a chain ordered as a whole joins flops across
# the die on branches that share little of their path.
set block [ord::get_db_block]

# next scan inputs through buffers
proc scan_next {net} {
  set found {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|HB)} $master] && ![string match scan_out_buffer_* [$inst getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return $found
}

set moved 0
for {set chain 0} {$chain <= 16} {incr chain} {
  set in_buffer [$block findInst "scan_in_buffer_$chain"]
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    utl::error FLW 933 "scan chain $chain has no port buffers"
  }
  set head [[$in_buffer findITerm Y] getNet]

  # the chain as stitched
  set flops {}
  set loads [scan_next $head]
  while {[llength $loads] == 1} {
    set flop [lindex $loads 0]
    lappend flops $flop
    set loads [scan_next [[$flop findITerm QN] getNet]]
  }
  if {[llength $loads] != 0 || [llength $flops] < 2} {
    utl::error FLW 934 "scan chain $chain does not trace from scan_in to scan_out"
  }

  # latest leaf first, rows within
  set window $::env(SCAN_REORDER_WINDOW)
  set order {}
  for {set first 0} {$first < [llength $flops]} {incr first $window} {
    set leaves {}
    foreach flop [lrange $flops $first [expr {$first + $window - 1}]] {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set keyed {}
    dict for {leaf members} $leaves {
      set pins [get_pins -quiet -of_objects [get_nets -quiet $leaf] -filter "direction==input"]
      if {[llength $pins] == 0} {
        utl::error FLW 935 "scan chain $chain: no timing pins on the clock net $leaf"
      }
      lappend keyed [list [get_property [lindex $pins 0] arrival_max_rise] $members]
    }
    foreach entry [lsort -real -decreasing -index 0 $keyed] {
      set rows {}
      foreach flop [lindex $entry 1] {
        set box [$flop getBBox]
        lappend rows [list [$box yMin] [$box xMin] $flop]
      }
      foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
        lappend order [lindex $row 2]
      }
    }
  }

  # synchronizer stage never last
  set end [expr {[llength $order] - 1}]
  set tail $end
  while {$tail >= 0 && [string match *first_stage* [[lindex $order $tail] getName]]} {
    incr tail -1
  }
  if {$tail != $end} {
    set flop [lindex $order $tail]
    set order [lreplace $order $tail $tail]
    lappend order $flop
  }

  # restitch the chain
  set previous $head
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
      incr moved
    }
    set previous [[$flop findITerm QN] getNet]
  }
  set out_input [$out_buffer findITerm A]
  $out_input disconnect
  $out_input connect $previous
}

# unloaded buffers, repeatedly
set removed 0
while {1} {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      lappend unloaded $inst
    }
  }
  if {[llength $unloaded] == 0} {
    break
  }
  foreach inst $unloaded {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "Scan order by clock arrival: $moved scan inputs moved, $removed unloaded buffers removed"
