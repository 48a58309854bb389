# CLOCK SINKS
# Macro clock pins are taken from each macro, since all_registers -clock_pins leaves out the write clock, which
# has only setup checks.
proc gbu_clock_sink_pins {} {
  set flop_pins {}
  set macro_pins {}
  foreach cell [all_registers -cells] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} {
          lappend macro_pins $pin
        }
      }
    }
  }
  foreach pin [all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend flop_pins $pin
    }
  }
  return [list $flop_pins $macro_pins]
}

# rising arrival, midway between derates
proc gbu_mid_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# PORT REGISTERS
proc gbu_port_registers {} {
  set port_registers {}
  set port_pins {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -endpoint_path_count 1 \
      -group_path_count 100000 -unique_paths_to_endpoint] {
    lappend port_pins [get_property $path_end endpoint]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -endpoint_path_count 1000 -group_path_count 100000 \
      -unique_paths_to_endpoint] {
    lappend port_pins [get_property $path_end startpoint]
  }
  foreach pin $port_pins {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $port_registers
}

# the specification's port window
proc gbu_port_window {clock} {
  return [expr {max(0.05 * [get_property $clock period], 30.0)}]
}
