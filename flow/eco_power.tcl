# ECO: POWER RECOVERY ON THE ROUTED DATABASE
# SLVT data cells go back to their LVT twins where every endpoint keeps a setup slack of at least the smaller of
# its slack before and ECO_POWER_SETUP_GUARD, and a hold slack of at least the smaller of its slack before and
# ECO_POWER_HOLD_GUARD, with both corners loaded, and where no pin comes nearer the slew limit than
# ECO_POWER_SLEW_MARGIN unless it already was. Clock-network cells keep their threshold voltage, since a swap
# there moves clock arrivals.
set start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
foreach name {ECO_POWER_SETUP_GUARD ECO_POWER_HOLD_GUARD ECO_POWER_SLEW_MARGIN ECO_POWER_TOLERANCE} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    utl::error FLW 880 "$name must be set to a number of ps."
  }
}
set setup_guard $::env(ECO_POWER_SETUP_GUARD)
set hold_guard $::env(ECO_POWER_HOLD_GUARD)
set slew_margin $::env(ECO_POWER_SLEW_MARGIN)
foreach file {5_eco_vt.odb 5_eco_vt.sdc} {
  if {![file readable $::env(RESULTS_DIR)/$file]} {
    utl::error FLW 881 "Cannot read the threshold-voltage step's $::env(RESULTS_DIR)/$file."
  }
}
load_design 5_eco_vt.odb 5_eco_vt.sdc
set ::clock_tree_built 1

# PARASITICS
# A threshold-voltage swap keeps every wire, so the route step's extraction still holds. It is read before the
# functional constraints, whose port budgets count from the mean register arrival measured when they are read.
set spef $::env(RESULTS_DIR)/eco_end.spef
if {[info exists ::env(ECO_POWER_SPEF)]} {
  set spef $::env(ECO_POWER_SPEF)
}
set_propagated_clock [all_clocks]
source flow/spef.tcl
if {[catch {gbu_read_spef $spef $::env(CORNERS)} parasitics]} {
  utl::error FLW 882 "Cannot read the parasitics: $parasitics"
}
puts "ECO POWER parasitics $spef: $parasitics"
read_sdc constraints/gbu_func.sdc
set_propagated_clock [all_clocks]

proc eco_power_worst {scene side} {
  set path_ends [find_timing_paths -scenes $scene -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $path_ends]} {
    utl::error FLW 883 "No constrained [expr {$side eq {max} ? {setup} : {hold}}] path at the $scene corner."
  }
  return [get_property [lindex $path_ends 0] slack]
}

# Pins within the margin of the slew limit, with their slack
proc eco_power_slew_pins {margin} {
  set_max_transition [expr {320 - $margin}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set pins [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} {
        dict set pins $pin $slack
      }
    }
  }
  return $pins
}

proc eco_power_cap_count {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  return [regexp -all -line {\(VIOLATED\)$} $text]
}

proc eco_power_report {label setup_guard hold_guard} {
  set setup_near [llength [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $setup_guard]]
  set hold_near [llength [find_timing_paths -scenes fast -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $hold_guard]]
  puts [format "ECO POWER %s: worst setup %.2f ps at the slow corner (%d endpoints under %g ps), worst hold %.2f ps\
    at the fast corner (%d under %g ps), %d pins over the slew limit, %d over the load limit" $label \
    [eco_power_worst slow max] $setup_near $setup_guard [eco_power_worst fast min] $hold_near $hold_guard \
    [dict size [eco_power_slew_pins 0]] [eco_power_cap_count]]
}

# FOOTPRINTS
# A twin is taken only if its size, pins and obstructions equal the cell's, implant layers aside.
proc eco_power_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    lappend shapes [$mterm getName] [$mterm getSigType] [$mterm getIoType]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "IMPLANT"} {
      continue
    }
    lappend shapes obstruction [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $shapes
}

# LVT twin of a swappable SLVT cell
set ::eco_power_twins [dict create]
proc eco_power_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L twin]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  if {![dict exists $::eco_power_twins $name]} {
    set twin_master [[ord::get_db] findMaster $twin]
    set usable [expr {$twin_master ne "NULL" && [llength [get_lib_cells -quiet */$name]]
      && [llength [get_lib_cells -quiet */$twin]]}]
    if {$usable && [eco_power_shapes $master] ne [eco_power_shapes $twin_master]} {
      utl::error FLW 884 "$twin differs from $name in size, pins or obstructions."
    }
    dict set ::eco_power_twins $name [expr {$usable ? $twin : ""}]
  }
  return [dict get $::eco_power_twins $name]
}

# BEFORE
eco_power_report before $setup_guard $hold_guard
set setup_before [dict create]
set hold_before [dict create]
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  dict set setup_before $name [get_property $pin slack_max]
  dict set hold_before $name [get_property $pin slack_min]
}
set slew_before [eco_power_slew_pins $slew_margin]
set cap_before [eco_power_cap_count]

# SWAPS
# Every cell whose worst setup slack is at least the guard goes to LVT, which is about a fifth slower at the slow
# corner. The checks below undo what the paths cannot carry. A cell that the functional mode leaves untimed keeps
# SLVT, since only the shift mode would judge it. Cells are kept by their timing names, which carry no escapes.
set block [ord::get_db_block]
set swapped [dict create]
set slvt_data 0
foreach inst [$block getInsts] {
  set twin [eco_power_twin $inst]
  if {$twin eq ""} {
    continue
  }
  incr slvt_data
  set cell [sta::find_instance [$inst getName]]
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  if {$worst > 1e6 || $worst < $setup_guard} {
    continue
  }
  dict set swapped [get_full_name $cell] [list $cell [[$inst getMaster] getName] $twin]
}
dict for {name record} $swapped {
  replace_cell [lindex $record 0] [lindex $record 2]
}
puts "ECO POWER: $slvt_data SLVT data cells, [dict size $swapped] swapped to LVT on setup slack"

# CHECKS
# Undo swaps until every endpoint and pin keeps its margin. On a setup miss the swapped cells of the worst path go
# back, slowest first, until about a sixth of their delay covers the shortfall. On a hold miss the swapped cells
# that load the path's nets go back, since a swap lowers their input capacitance. A miss that comes again, or
# that has none of these, takes back every swapped cell on the path, on its nets and driving its cells.
proc eco_power_undo {name} {
  lassign [dict get $::swapped $name] cell master
  replace_cell $cell $master
  dict unset ::swapped $name
}

# Swapped cells among the drivers (out) or loads (in) of the nets on the given pins
proc eco_power_neighbours {pins direction} {
  set names {}
  foreach pin $pins {
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == $direction"] {
      set name [get_full_name [get_cells -of_objects $other]]
      if {[dict exists $::swapped $name]} {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}

# Swapped cells on the path, on its nets and driving its cells
proc eco_power_around {pins} {
  set names [concat [eco_power_neighbours $pins input] [eco_power_neighbours $pins output]]
  foreach pin $pins {
    if {![get_property $pin is_port]} {
      lappend names {*}[eco_power_neighbours [get_pins -of_objects [get_cells -of_objects $pin] \
        -filter "direction == input"] output]
    }
  }
  return [lsort -unique $names]
}

set undone 0
set repeats [dict create]
for {set round 1} {$round <= 30} {incr round} {
  set misses {}
  set undo {}
  foreach side {max min} guard [list $setup_guard $hold_guard] before [list $setup_before $hold_before] {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $guard] {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      # An endpoint already under the guard is held to its own figure, less ECO_POWER_TOLERANCE ps while that
      # stays positive: swaps farther away move it by hundredths of a ps, which no undo near it recovers.
      set floor $guard
      set tolerance 0.01
      if {[dict exists $before $endpoint] && [dict get $before $endpoint] < $guard} {
        set floor [dict get $before $endpoint]
        if {$floor < 0} {
          set tolerance $::env(ECO_POWER_TOLERANCE)
        } else {
          set tolerance [expr {max(0.01, min($::env(ECO_POWER_TOLERANCE), $floor))}]
        }
      }
      set shortfall [expr {$floor - $slack}]
      if {$shortfall <= $tolerance} {
        continue
      }
      lappend misses [format "%s %s %.2f ps (floor %.2f ps)" [expr {$side eq "max" ? "setup" : "hold"}] $endpoint \
        $slack $floor]
      set cells {}
      set pins {}
      set previous ""
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        lappend pins $pin
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output" && $previous ne ""} {
          set name [get_full_name [get_cells -of_objects $pin]]
          if {[dict exists $swapped $name]} {
            lappend cells [list $name [expr {$arrival - $previous}]]
          }
        }
        set previous $arrival
      }
      set names {}
      if {$side eq "max"} {
        set recovered 0
        foreach cell [lsort -real -decreasing -index 1 $cells] {
          lappend names [lindex $cell 0]
          set recovered [expr {$recovered + [lindex $cell 1] / 6.0}]
          if {$recovered >= $shortfall} {
            break
          }
        }
      } else {
        set on_path [lmap cell $cells {lindex $cell 0}]
        foreach name [eco_power_neighbours $pins input] {
          if {$name ni $on_path} {
            lappend names $name
          }
        }
      }
      dict incr repeats "$side $endpoint"
      if {![llength $names] || [dict get $repeats "$side $endpoint"] > 1} {
        set names [eco_power_around $pins]
      }
      lappend undo {*}$names
    }
  }

  # Pins that come nearer the slew limit: their net's driver goes back, or the drivers of its inputs
  dict for {name slack} [eco_power_slew_pins $slew_margin] {
    if {[dict exists $slew_before $name] && $slack >= [dict get $slew_before $name] - 0.01} {
      continue
    }
    lappend misses [format "slew %s %.2f ps from the tightened limit" $name $slack]
    set pin [sta::find_pin $name]
    set names [eco_power_neighbours $pin output]
    if {![llength $names]} {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        lappend names {*}[eco_power_around [list $driver]]
      }
    }
    lappend undo {*}$names
  }
  if {[eco_power_cap_count] > $cap_before} {
    utl::error FLW 885 "A swap to LVT raised the number of pins over their load limit."
  }

  set undo [lsort -unique $undo]
  puts "ECO POWER check round $round: [llength $misses] misses, [llength $undo] swaps undone"
  if {![llength $misses]} {
    break
  }
  if {![llength $undo]} {
    utl::error FLW 886 "[llength $misses] endpoints or pins lost their margin, and no swap near them is left to\
      undo: [join [lrange $misses 0 4] {; }]"
  }
  foreach name $undo {
    eco_power_undo $name
  }
  incr undone [llength $undo]
}
if {[llength $misses]} {
  utl::error FLW 887 "[llength $misses] endpoints or pins still miss their margin after 30 rounds of undoing swaps:\
    [join [lrange $misses 0 4] {; }]"
}

# SUMMARY
set masters [dict create]
dict for {name record} $swapped {
  dict incr masters [lindex $record 1]
}
set common [lrange [lsort -stride 2 -index 1 -integer -decreasing $masters] 0 9]
puts "ECO POWER: [dict size $swapped] of $slvt_data SLVT data cells swapped to LVT, $undone swaps undone;\
  most swapped: $common"
utl::metric_int "eco__power_swaps" [dict size $swapped]
eco_power_report after $setup_guard $hold_guard
puts "ECO POWER: [expr {[clock seconds] - $start}] s"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
