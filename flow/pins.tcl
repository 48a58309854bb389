# MACRO KEEP-OUTS
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set halo $::env(MACRO_ROWS_HALO_X)
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
      [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
  }
}

# free tracks along an edge
proc free_tracks {layer axis across step} {
  upvar 1 block block tech tech dbu dbu core core macro_boxes macro_boxes
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$axis eq "y"} {
    set tracks [$grid getGridY]
    set low [$core yMin]
    set high [$core yMax]
  } else {
    set tracks [$grid getGridX]
    set low [$core xMin]
    set high [$core xMax]
  }
  set found {}
  set last -1e9
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$track < $low || $track > $high || $position - $last < $step - 1e-6} {
      continue
    }
    set blocked 0
    foreach box $macro_boxes {
      lassign $box left bottom right top
      if {$axis eq "y"} {
        set hit [expr {$across >= $left && $across <= $right && $position >= $bottom && $position <= $top}]
      } else {
        set hit [expr {$across >= $bottom && $across <= $top && $position >= $left && $position <= $right}]
      }
      if {$hit} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend found $position
      set last $position
    }
  }
  return $found
}

# pins spread over the tracks
proc place_edge {pins layer edge tracks} {
  upvar 1 die_right die_right die_top die_top
  set count [llength $pins]
  set free [llength $tracks]
  if {$free < $count} {
    utl::error FLW 903 "Edge $edge has $free free tracks for $count pins."
  }
  for {set index 0} {$index < $count} {incr index} {
    set position [lindex $tracks [expr {$count == 1 ? $free / 2 : round($index * ($free - 1.0) / ($count - 1))}]]
    switch $edge {
      west {set location [list 0.12 $position]; set size {0.24 0.024}}
      east {set location [list [expr {$die_right - 0.12}] $position]; set size {0.24 0.024}}
      south {set location [list $position 0.12]; set size {0.024 0.24}}
      north {set location [list $position [expr {$die_top - 0.12}]]; set size {0.024 0.24}}
    }
    place_pin -pin_name [lindex $pins $index] -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

# bit names of a bus
proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# WEST: TUPLE STREAM
# The list runs from south to north, as the tracks do. Each key lies nearer the control pins than its value,
# since every key bit also feeds the admission check beside tuple_ready.
set west {}
foreach lane {3 2} {
  lappend west {*}[lreverse [bits tuple_value [expr {64 * $lane}] [expr {64 * $lane + 63}]]]
  lappend west {*}[lreverse [bits tuple_key [expr {32 * $lane}] [expr {32 * $lane + 31}]]]
}
lappend west tuple_last {*}[lreverse [bits tuple_mask 0 3]] tuple_ready tuple_valid
foreach lane {1 0} {
  lappend west {*}[lreverse [bits tuple_key [expr {32 * $lane}] [expr {32 * $lane + 31}]]]
  lappend west {*}[lreverse [bits tuple_value [expr {64 * $lane}] [expr {64 * $lane + 63}]]]
}
place_edge $west M4 west [free_tracks M4 y [expr {[$core xMin] / double($dbu)}] 0.144]

# EAST: APB TO THE SOUTH, RESULT STREAM TO THE NORTH
set east [list irq pslverr pready {*}[lreverse [bits prdata 0 31]] {*}[lreverse [bits pwdata 0 31]] \
  {*}[lreverse [bits paddr 0 11]] pwrite penable psel presetn pclk]
lappend east {*}[lreverse [bits result_data 0 159]] result_last result_ready result_valid
place_edge $east M4 east [free_tracks M4 y [expr {[$core xMax] / double($dbu)}] 0.144]

# NORTH: CLOCK AND RESET
# channel nearest the middle
set tracks [free_tracks M5 x [expr {[$core yMax] / double($dbu)}] 0.432]
set middle [expr {$die_right / 2}]
set nearest 0
foreach track $tracks {
  if {abs($track - $middle) < abs([lindex $tracks $nearest] - $middle)} {
    set nearest [lsearch -exact $tracks $track]
  }
}
place_edge {clk rst_n} M5 north [lrange $tracks $nearest [expr {$nearest + 1}]]

# SOUTH: SCAN
# chains west to east
set south {}
for {set chain 0} {$chain <= 16} {incr chain} {
  if {$chain == 8} {
    lappend south scan_en test_mode
  }
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge $south M5 south [free_tracks M5 x [expr {[$core yMin] / double($dbu)}] 0.432]
