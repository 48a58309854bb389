# ECO: THRESHOLD-VOLTAGE SWAP ON THE ROUTED DATABASE
# After the ECO's route, the last setup misses are mended by swapping cells on the failing paths to their SLVT
# twins. An ASAP7 cell and its SLVT twin differ only in their threshold-voltage implant layers (same size, pins
# and obstructions), so the routing stands as it is and only the final report and the GDS are made again.
# The step times the functional mode on the route step's extracted parasitics at both corners. Each round swaps
# every LVT or RVT cell on the data part of the paths within ECO_VT_MARGIN ps of failing at the slow corner
# (launch flops included; clock-tree cells, clock gates and macros never), until none is left or a round swaps
# nothing. Then the drivers of the pins whose slew comes within ECO_VT_SLEW_MARGIN ps of the limit (320 ps, the
# kit's) are swapped too: an SLVT driver gives a sharper edge over the same wire. Swaps that leave a hold miss at
# the fast corner on a path whose setup stays inside the margin are undone. Reads 5_eco_route.odb (the route
# step's database), writes 6_1_fill.odb for the final report.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_eco_route.odb 5_eco_route.sdc
set ::clock_tree_built 1
# The SPEF is read before the functional constraints: their port budgets count from the mean register arrival
# (at_mean_arrival), which is measured when they are read, and without the layout's parasitics it takes another
# reference register than sign-off does (run 14: the admission inputs timed at +13.9 ps here, -10.7 ps in
# sign-off).
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/eco_end.spef
if {![file readable $spef]} {
  utl::error FLW 994 "Cannot read the route step's SPEF $spef."
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
read_sdc constraints/gbu_func.sdc
set_propagated_clock [all_clocks]
set margin $::env(ECO_VT_MARGIN)

proc eco_vt_report {label} {
  puts "ECO VT $label"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 1
}

# The SLVT twin of a cell that may be swapped, or "" for cells on the clock network, clock gates, macros and
# cells that are SLVT already or have no twin
proc eco_vt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match ICG* $master] || [string match clk* [$inst getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  if {![regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

eco_vt_report "before the swaps"
set swapped [dict create]
for {set round 1} {$round <= 10} {incr round} {
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 8 \
      -unique_paths_to_endpoint -slack_max $margin] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set name [$inst getName]
      if {![dict exists $candidates $name]} {
        set twin [eco_vt_twin $inst]
        if {$twin ne ""} {
          dict set candidates $name [list $inst $twin]
        }
      }
    }
  }
  if {![dict size $candidates]} {
    break
  }
  dict for {name record} $candidates {
    lassign $record inst twin
    dict set swapped $name [[$inst getMaster] getName]
    replace_cell $name $twin
  }
  puts [format "ECO VT round %d: %d cells swapped to SLVT, worst setup %.2f ps" $round [dict size $candidates] \
    [sta::worst_slack -max]]
}

# SLEW
# The limit is tightened by the margin for the search and set back to the kit's value afterwards.
proc eco_vt_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set slew_limit 320
set_max_transition [expr {$slew_limit - $::env(ECO_VT_SLEW_MARGIN)}] [current_design]
for {set round 1} {$round <= 3} {incr round} {
  set drivers [dict create]
  set pins [eco_vt_slew_pins]
  foreach name $pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] \
        -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set twin [eco_vt_twin $inst]
      if {$twin ne ""} {
        dict set drivers [$inst getName] [list $inst $twin]
      }
    }
  }
  puts "ECO VT slew round $round: [llength $pins] pins within $::env(ECO_VT_SLEW_MARGIN) ps of the limit,\
    [dict size $drivers] drivers swapped to SLVT"
  if {![dict size $drivers]} {
    break
  }
  dict for {name record} $drivers {
    lassign $record inst twin
    if {![dict exists $swapped $name]} {
      dict set swapped $name [[$inst getMaster] getName]
    }
    replace_cell $name $twin
  }
}
set_max_transition $slew_limit [current_design]
puts "ECO VT: [llength [eco_vt_slew_pins]] pins over the slew limit after the swaps"

# HOLD
# A swap that leaves a hold miss goes back, unless the cell is on a path within the setup margin
set undone 0
set hold_paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 4 -slack_max 0]
foreach path_end $hold_paths {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $swapped $name] && [get_property $pin slack_max] >= $margin} {
      replace_cell $name [dict get $swapped $name]
      dict unset swapped $name
      incr undone
    }
  }
}
puts "ECO VT: [dict size $swapped] cells swapped to SLVT, $undone swaps undone for hold"
utl::metric_int "eco__vt_swaps" [dict size $swapped]
eco_vt_report "after the swaps"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
