# THRESHOLD-VOLTAGE SWAP ON THE ROUTED DATABASE
# An ASAP7 cell and its SLVT twin differ only in their implant layers, so the routing stands and only the final
# report and the GDS are made again.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_eco_route.odb 5_eco_route.sdc
set ::clock_tree_built 1

# The SPEF is read before the functional constraints, because at_mean_arrival measures the port budgets'
# reference register when they are read, and without parasitics it takes another register than sign-off does.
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

# worst slack and TNS
proc eco_vt_report {label} {
  puts "ECO VT $label"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 1
}

# SLVT twin of data cells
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

# CLOCK GATES NEAR THE SLEW LIMIT
# An ICGx1 drives a register file's clock pin (25 fF) at 313 to 322 ps at the slow corner, against the kit's
# 320 ps. Its SLVT twin has the same layout and drives that pin at about 277 ps. The gates go first, so that the
# setup and hold steps below time their sinks with the new clock arrivals.
eco_vt_report "before the swaps"
set slew_limit 320
set gates 0
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*_ASAP7_75t_L"] \
    -filter "lib_pin_name == GCLK"] {
  if {[get_property $pin slew_max] > $slew_limit - $::env(ECO_VT_SLEW_MARGIN)} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    replace_cell [$inst getName] [regsub {_L$} [[$inst getMaster] getName] _SL]
    incr gates
  }
}
puts "ECO VT: $gates clock gates within $::env(ECO_VT_SLEW_MARGIN) ps of the slew limit swapped to SLVT"
utl::metric_int "eco__vt_clock_gates" $gates

# CLOCK SLEW AT THE REGISTERS
# The route draws the tree's wires again, and a leaf with a long wire can then pass the specification's clock
# slew limit, which the clock step held at ECO_CLOCK_SLEW ps at the slow corner on the base layout. The leaf
# driver of each flip-flop over it goes to its SLVT twin, which drives the same wire about a fifth faster and
# moves its registers' clock a few ps earlier; the setup and hold steps below time the new arrivals.
set leaf_swaps 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW)} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regsub {_L$} $master _SL twin] && [get_lib_cells -quiet */$twin] ne ""} {
      replace_cell [[sta::sta_to_db_inst $cell] getName] $twin
      incr leaf_swaps
      puts [format "ECO VT clock slew: %s %.1f ps, %s now %s: %.1f ps" [get_full_name $pin] $slew \
        [get_full_name $cell] $twin [get_property $pin slew_max_rise]]
    } else {
      puts [format "ECO VT clock slew: %s %.1f ps, driver %s has no faster twin" [get_full_name $pin] $slew $master]
    }
  }
}
puts "ECO VT: $leaf_swaps clock drivers swapped to SLVT for the slew at their registers"
utl::metric_int "eco__vt_clock_drivers" $leaf_swaps

# SETUP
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
# drivers near the slew limit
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

# search below the kit's limit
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
# undo swaps that break hold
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

# HOLD MISSES AFTER THE ROUTE
# The full route draws the free branch's upper clock nets again, and a scan link that had 11.5 ps of hold on the
# base layout lost 13 to 17 ps from an earlier launch clock in two runs. An endpoint that still misses hold takes a
# later launch clock: the SLVT buffers on its launch register's clock path, from the register up to the first
# clock gate, are tried one at a time at their LVT twins, and the first that leaves fewer hold misses, no lower
# worst setup, and no clock pin on its net over 60 ps at the slow corner is kept.
proc eco_vt_hold_misses {} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    lappend misses [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end startpoint]]
  }
  return $misses
}
set later 0
foreach miss [eco_vt_hold_misses] {
  lassign $miss endpoint start
  if {[get_property $start is_port]} {
    continue
  }
  set misses [llength [eco_vt_hold_misses]]
  set setup [sta::worst_slack_cmd max]
  set net "NULL"
  foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    }
  }
  set kept ""
  for {set level 0} {$level < 32 && $net ne "NULL" && $kept eq ""} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      break
    }
    set next [[$inst findITerm A] getNet]
    if {[regsub {_SL$} $master _L twin]} {
      replace_cell [$inst getName] $twin
      set sharp 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} {
          set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$iterm getName]]]
        }
        if {$pin eq "" || ([get_property $pin is_clock] && [get_property $pin slew_max_rise] > 60)} {
          set sharp 0
        }
      }
      if {$sharp && [llength [eco_vt_hold_misses]] < $misses && [sta::worst_slack_cmd max] >= $setup - 1e-14} {
        set kept [format "%s now %s, hold %.2f ps" [$inst getName] $twin [get_property [get_pins $endpoint] slack_min]]
        incr later
      } else {
        replace_cell [$inst getName] $master
      }
    }
    set net $next
  }
  if {$kept eq ""} {
    set kept "no launch clock buffer mends it"
  }
  puts "ECO VT hold: $endpoint, $kept"
}
puts "ECO VT: $later launch clock buffers swapped to LVT for hold"
utl::metric_int "eco__vt_hold_clock_buffers" $later

# SETUP MISSES LEFT AFTER THE SWAPS
# A path can miss setup with every data cell on it already SLVT: after run 27's route, an input port's budget
# path to an admission register kept -0.4 ps at the slow corner. Such an endpoint takes a later capture clock:
# the SLVT buffers on its capture register's clock path, from the register up to the first clock gate, are
# tried one at a time at their LVT twins. A swap is kept when the worst setup slack rises, the worst hold slack
# stays at or above the lower of its value before and ECO_VT_MARGIN, no clock pin on the buffer's net goes over
# 60 ps of slew at the slow corner, and no port register goes outside its window less 5 ps at the slow or the
# fast corner (offsets from the mean clock arrival at the clock's flops, as the specification counts them).
source flow/clock_sinks.tcl
proc eco_vt_port_outside {flop_pins port_registers} {
  set outside 0
  foreach property {arrival_max_rise arrival_min_rise} {
    set sums [dict create]
    set counts [dict create]
    set values {}
    foreach pin $flop_pins {
      set arrival [get_property $pin $property]
      if {$arrival eq ""} {
        continue
      }
      set port [dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]
      foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        dict incr counts $name
        if {[dict exists $sums $name]} {
          dict set sums $name [expr {[dict get $sums $name] + $arrival}]
        } else {
          dict set sums $name $arrival
        }
        if {$port} {
          lappend values [list $name $arrival [gbu_port_window $clock]]
        }
      }
    }
    foreach value $values {
      lassign $value name arrival window
      if {abs($arrival - [dict get $sums $name] / [dict get $counts $name]) > $window - 5.0} {
        incr outside
      }
    }
  }
  return $outside
}
proc eco_vt_setup_misses {} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path_end endpoint]
    if {![get_property $pin is_port]} {
      lappend misses $pin
    }
  }
  return $misses
}
set later_capture 0
set setup_misses [eco_vt_setup_misses]
if {[llength $setup_misses]} {
  lassign [gbu_clock_sink_pins] vt_flop_pins vt_macro_pins
  set vt_port_registers [gbu_port_registers]
  set outside_before [eco_vt_port_outside $vt_flop_pins $vt_port_registers]
}
foreach end_pin $setup_misses {
  set endpoint [get_full_name $end_pin]
  set setup [sta::worst_slack_cmd max]
  if {$setup >= 0} {
    break
  }
  set hold [sta::worst_slack_cmd min]
  set hold_floor [expr {min($hold, $margin * 1e-12)}]
  set net "NULL"
  foreach pin [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    }
  }
  set kept ""
  for {set level 0} {$level < 32 && $net ne "NULL" && $kept eq ""} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      break
    }
    set next [[$inst findITerm A] getNet]
    if {[regsub {_SL$} $master _L twin]} {
      replace_cell [$inst getName] $twin
      set sharp 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$iterm getName]]]
        if {$pin eq "" || ([get_property $pin is_clock] && [get_property $pin slew_max_rise] > 60)} {
          set sharp 0
        }
      }
      set setup_after [sta::worst_slack_cmd max]
      set hold_after [sta::worst_slack_cmd min]
      if {$sharp && $setup_after > $setup + 1e-14 && $hold_after >= $hold_floor - 1e-14
          && [eco_vt_port_outside $vt_flop_pins $vt_port_registers] <= $outside_before} {
        set kept [format "%s now %s, worst setup %.2f ps, worst hold %.2f ps" [$inst getName] $twin \
          [sta::time_sta_ui $setup_after] [sta::time_sta_ui $hold_after]]
        incr later_capture
      } else {
        replace_cell [$inst getName] $master
      }
    }
    set net $next
  }
  if {$kept eq ""} {
    set kept "no capture clock buffer mends it"
  }
  puts "ECO VT setup: $endpoint, $kept"
}
puts "ECO VT: $later_capture capture clock buffers swapped to LVT for setup"
utl::metric_int "eco__vt_setup_clock_buffers" $later_capture

puts "ECO VT: [dict size $swapped] cells swapped to SLVT, $undone swaps undone for hold"
utl::metric_int "eco__vt_swaps" [dict size $swapped]
eco_vt_report "after the swaps"

# input of the final report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
