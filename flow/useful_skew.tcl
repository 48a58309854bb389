# USEFUL SKEW FOR THE CLOCK-GATE ENABLES
# clock-gate enable pins
proc useful_skew_gate_enables {} {
  set enables {}
  foreach cell [get_cells -quiet -filter {ref_name =~ ICG*} *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock] && [get_property $pin lib_pin_name] eq "ENA"} {
        lappend enables $pin
      }
    }
  }
  return $enables
}

# launch registers and worst slack
proc useful_skew_launchers {enables margin} {
  set launchers {}
  foreach path_end [find_timing_paths -path_delay max -to $enables -group_path_count 100000 \
      -endpoint_path_count 64 -unique_paths_to_endpoint -slack_max $margin] {
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $start]]
    set slack [get_property $path_end slack]
    if {![dict exists $launchers $name] || $slack < [dict get $launchers $name]} {
      dict set launchers $name $slack
    }
  }
  return $launchers
}

# worst slack into a register
proc useful_skew_capture_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc useful_skew_clock_pin {cell} {
  set clock_pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

# functional port registers only
proc useful_skew_port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_name $port]] && [get_name $port] ne "test_mode"} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} {
      lappend outputs $port
    }
  }
  set registers {}
  foreach path_end [find_timing_paths -from $inputs -endpoint_path_count 1 -group_path_count 100000 \
      -unique_paths_to_endpoint] {
    set pin [get_property $path_end endpoint]
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path_end [find_timing_paths -to $outputs -endpoint_path_count 1000 -group_path_count 100000 \
      -unique_paths_to_endpoint] {
    set pin [get_property $path_end startpoint]
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $registers
}

# Each register that launches a gate enable within USEFUL_SKEW_MARGIN ps takes its clock one buffer higher per
# level, because the gate's clock pin sits above its gated branch and is clocked about 190 ps earlier at the slow
# corner. The paths into the register keep USEFUL_SKEW_CAPTURE ps, and the hold repair that follows mends the hold
# that a move costs.
proc useful_skew {} {
  set port_registers [useful_skew_port_registers]
  puts "Useful skew: [dict size $port_registers] port registers keep their clock"
  set margin $::env(USEFUL_SKEW_MARGIN)
  set floor $::env(USEFUL_SKEW_CAPTURE)
  set enables [useful_skew_gate_enables]
  set moves 0
  set registers {}
  for {set level 1} {$level <= $::env(USEFUL_SKEW_LEVELS)} {incr level} {
    set moved_now 0
    dict for {name launch} [useful_skew_launchers $enables $margin] {
      set cell [get_cells $name]
      # Port registers and macros keep their clock, since the specification bounds the port registers' skew.
      if {[dict exists $port_registers $name] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        continue
      }
      set clock_pins [useful_skew_clock_pin $cell]
      if {[llength $clock_pins] != 1} {
        continue
      }
      set clock_pin [lindex $clock_pins 0]
      set net [[sta::sta_to_db_pin $clock_pin] getNet]
      set buffer [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        continue
      }
      set before [get_property $clock_pin arrival_max_rise]
      set parent [[$buffer findITerm A] getNet]
      # gain is the buffer's delay
      set buffer_input [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == input"]
      set gain [expr {$before - [get_property $buffer_input arrival_max_rise]}]
      set capture [useful_skew_capture_slack $cell]
      if {$capture - $gain < $floor} {
        continue
      }
      set db_pin [sta::sta_to_db_pin $clock_pin]
      $db_pin disconnect
      $db_pin connect $parent
      dict set registers $name 1
      incr moves
      incr moved_now
    }
    estimate_parasitics -placement
    puts [format "Useful skew, level %d: %d registers moved up one buffer; enable slack %.1f ps" $level \
      $moved_now [get_property [lindex [find_timing_paths -path_delay max -to $enables] 0] slack]]
    if {$moved_now == 0} {
      break
    }
  }
  puts "Useful skew: [dict size $registers] registers, $moves moves"
}
