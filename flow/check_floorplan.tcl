if {[info exists ::env(CHECK_ODB)]} {
  read_db $::env(CHECK_ODB)
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

# FLOW SETTINGS
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
# signals within M1 to M7
if {[dict get $settings MIN_ROUTING_LAYER] ni {M1 M2} || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  lappend failures "signal routing is [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not within M1 to M7"
}
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]

# OUTLINE
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set aspect [expr {$core_width / $core_height}]
if {$aspect < 1.0 || $aspect > 1.25} {
  lappend failures [format "core aspect ratio %.3f is outside 1.0 to 1.25" $aspect]
}
set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
  } else {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization [expr {$area / ($core_width * $core_height)}]
if {abs($utilization - 0.48) > 0.04} {
  lappend failures [format "utilization %.3f is not within 0.04 of 0.48" $utilization]
}
puts [format "Core %.2f x %.2f um, aspect %.3f, utilization %.3f" $core_width $core_height $aspect $utilization]

# MACROS
set site [lindex [$block getRows] 0]
set site_width [[$site getSite] getWidth]
set row_height [[$site getSite] getHeight]
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set banks {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend failures "macro $name is off the placement grid"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[lsearch -exact -integer $m4_tracks [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] < 0} {
      lappend failures "macro pin $name/[[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend failures "macro $name is $orient, not upright R0 or MY"
  }
  # band of each bank
  set plain [string map {\\ {}} $name]
  if {[regexp {g_direct\[(\d+)\]\.u_direct_bank\.u_sram_(sum|count)\.} $plain -> number role]} {
    set bank direct$number
    set north [expr {$number < 4}]
  } elseif {[regexp {g_overflow\[(\d+)\]\.u_overflow_bank\.u_sram_(key|sum|count)\.} $plain -> number role]} {
    set bank overflow$number
    set north [expr {$number == 0}]
  } else {
    lappend failures "macro $name belongs to no bank"
    continue
  }
  if {$north != ([$box yMin] > $core_middle)} {
    lappend failures "macro $name is in the wrong band"
  }
  dict set banks $bank $role [list $orient [$box xMin] [$box xMax]]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}
# MY west of R0
dict for {bank roles} $banks {
  if {[string match direct* $bank]} {
    set pair {sum count}
  } else {
    set pair {key sum}
  }
  lassign [dict get $roles [lindex $pair 0]] west_orient west_left west_right
  lassign [dict get $roles [lindex $pair 1]] east_orient east_left east_right
  if {$west_orient ne "MY" || $east_orient ne "R0" || $west_right >= $east_left} {
    lappend failures "macros of $bank do not face each other across a channel"
  }
}

# KEEP-OUTS
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box yMin] - $halo_y * $dbu}] \
    [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}] [$inst getName]]
}
set row_bottoms {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_bottoms [$box yMin] 1
  foreach keepout $keepouts {
    lassign $keepout left bottom right top name
    if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
      lappend failures "row [$row getName] enters the keep-out of $name"
    }
  }
}

# cells once in rows
set legal 1
foreach inst $cells {
  if {![dict exists $row_bottoms [[$inst getBBox] yMin]]} {
    set legal 0
    break
  }
}
if {$legal} {
  foreach inst $cells {
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout left bottom right top name
      if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
        lappend failures "cell [$inst getName] enters the keep-out of $name"
      }
    }
  }
} else {
  puts "Cells are not in rows yet, so only the rows are held to the keep-outs."
}

# PINS
# edge of every port
set die [$block getDieArea]
set lanes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^tuple_} $name]} {
    set expected west
  } elseif {[regexp {^(result_|pclk$|presetn$|paddr|psel$|penable$|pwrite$|pwdata|prdata|pready$|pslverr$|irq$)} $name]} {
    set expected east
  } elseif {$name in {clk rst_n}} {
    set expected north
  } elseif {[regexp {^(scan_|test_mode$)} $name]} {
    set expected south
  } else {
    lappend failures "port $name has no edge"
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend failures "port $name is not placed"
    continue
  }
  switch $expected {
    west {set side [expr {[$box xMin] == [$die xMin]}]}
    east {set side [expr {[$box xMax] == [$die xMax]}]}
    south {set side [expr {[$box yMin] == [$die yMin]}]}
    north {set side [expr {[$box yMax] == [$die yMax] && abs($x - [$die xCenter]) < [$die dx] / 4}]}
  }
  if {!$side} {
    lappend failures "port $name is not on the $expected edge"
  }
  if {[regexp {^tuple_key\[(\d+)\]$} $name -> bit]} {
    dict lappend lanes [expr {$bit / 32}] $y
  } elseif {[regexp {^tuple_value\[(\d+)\]$} $name -> bit]} {
    dict lappend lanes [expr {$bit / 64}] $y
  } elseif {[regexp {^tuple_} $name]} {
    dict lappend lanes control $y
  }
}

# west lanes, north to south
set lane_order {0 1 control 2 3}
for {set index 1} {$index < [llength $lane_order]} {incr index} {
  set upper [lindex $lane_order [expr {$index - 1}]]
  set lower [lindex $lane_order $index]
  if {[tcl::mathfunc::min {*}[dict get $lanes $upper]] <= [tcl::mathfunc::max {*}[dict get $lanes $lower]]} {
    lappend failures "west pins of $upper and $lower are out of order"
  }
}

# SCAN
# all flops but reset synchronizers
set scan_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend failures "scan flop [$inst getName] has $pin open"
      }
    }
  } elseif {[regexp {^(DFF|SDF)} $master] && !([string match DFFASRHQN* $master] &&
      [string match *reset_sync* [$inst getName]])} {
    lappend failures "flop [$inst getName] ($master) is not a scan flop"
  }
}
if {$scan_flops == 0} {
  lappend failures "no scan flops"
}
puts "Scan flops: $scan_flops"

# CHAINS
# clock port of a net
proc scan_clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    # through gates and tree cells
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# scan loads and inversions
proc scan_loads {net} {
  set found {}
  set front [list [list $net 0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net parity
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName] $parity]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend found [list flop $inst $parity]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend next [list [[$inst findITerm Y] getNet] $parity]
        } elseif {[string match INV* $master]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
        }
      }
    }
    set front $next
  }
  return $found
}

# trace every chain
set chained {}
set clk_lengths {}
for {set chain 0} {$chain <= 16} {incr chain} {
  set expected_root [expr {$chain < 16 ? "clk" : "pclk"}]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set loads [scan_loads [$in_port getNet]]
  set length 0
  set inversions 0
  set last ""
  while {1} {
    if {[llength $loads] != 1} {
      lappend failures "scan chain $chain: [llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind item parity
    incr inversions $parity
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        lappend failures "scan chain $chain ends at $item"
      }
      break
    }
    if {[dict exists $chained [$item getName]]} {
      lappend failures "scan flop [$item getName] is in two chains"
      break
    }
    dict set chained [$item getName] $chain
    set root [scan_clock_root [[$item findITerm CLK] getNet]]
    if {$root ne $expected_root} {
      lappend failures "scan chain $chain holds [$item getName] on clock '$root'"
    }
    incr length
    incr inversions
    set last $item
    set loads [scan_loads [[$item findITerm QN] getNet]]
  }
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    lappend failures "scan chain $chain ends on the synchronizer stage [$last getName]"
  }
  if {$chain < 16} {
    lappend clk_lengths $length
  }
  puts "Scan chain $chain: $length flops, $inversions inversions"
}

# chain membership and lengths
if {[dict size $chained] != $scan_flops} {
  lappend failures "[expr {$scan_flops - [dict size $chained]}] scan flops are in no chain"
}
if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
  lappend failures "clk chain lengths range from [tcl::mathfunc::min {*}$clk_lengths] to [tcl::mathfunc::max {*}$clk_lengths]"
}

# RESULT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 920 "[llength $failures] floorplan and scan targets missed."
}
puts "Floorplan and scan targets met."
