# ECO ON THE ROUTED DATABASE
# Each step (ECO_STEP) runs in a session of its own and saves a database. The settings are described in
# flow/flow.mk.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
switch $::env(ECO_STEP) {
  clock {
    load_design $::env(ECO_BASE)/6_final.odb $::env(ECO_BASE)/6_final.sdc
  }
  repair {
    load_design 5_eco_clock.odb 5_eco_clock.sdc
  }
  route {
    load_design 5_eco_repair.odb 5_eco_repair.sdc
  }
  default {
    utl::error FLW 990 "ECO_STEP is '$::env(ECO_STEP)', not clock, repair or route."
  }
}

# The port budgets count from the mean clock arrival at the registers (as after the tree), which
# at_mean_arrival measures when the constraints are read; so each step reads them again after the layout's
# parasitics (eco_constraints), as sign-off does. Read before the SPEF, they take another reference register
# than sign-off's, and the admission inputs' hold then reads 25 ps too short. The clock step measures the port
# registers of the functional mode, where scan_en is held low, so it reads that mode's constraints; the
# others read the flow's, which leave scan_en free so that the shift paths get hold repair.
set ::clock_tree_built 1
proc eco_constraints {} {
  if {$::env(ECO_STEP) eq "clock"} {
    read_sdc constraints/gbu_func.sdc
  } else {
    source $::env(GBU_FLOW_SDC)
  }
  set_propagated_clock [all_clocks]
}
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves both corners; it is read at each, so that the fast
# corner's hold sees it too. extract_parasitics drops the router's patches from the wires, so a database is never
# written after it: the repair step reads the SPEF that the base flow's final report extracted after writing
# its database, and the route step extracts only after writing its own.
proc eco_read_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  eco_constraints
}

proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  eco_read_spef $spef
}

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# Each net that a step changed loses its wires, so that the router draws it again
proc eco_destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc eco_write {name} {
  orfs_write_db $::env(RESULTS_DIR)/$name.odb
  orfs_write_sdc $::env(RESULTS_DIR)/$name.sdc
}

# How many nets a step opened, for the route step
proc eco_count_nets {step count} {
  set stream [open $::env(RESULTS_DIR)/eco_${step}_nets.txt w]
  puts $stream $count
  close $stream
}

# The signal and clock nets on the given cells and on the cells in the same and the adjacent rows within
# halo_um of them
proc eco_neighbour_nets {changed halo_um} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $halo_um]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  # The cells of each row, by the row's lower edge
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set nets [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set xl [expr {[$box xMin] - $halo}]
    set xh [expr {[$box xMax] + $halo}]
    foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
      if {![dict exists $rows $y]} {
        continue
      }
      foreach record [dict get $rows $y] {
        lassign $record left right other
        if {$right < $xl || $left > $xh} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  return [dict values $nets]
}

# The first clock gate above a clock net, or its clock port when none: nets of one branch carry the same
# gating.
proc eco_clock_branch {net} {
  for {set level 0} {$level < 64} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# CLOCK
# The specification holds each register on a port path within a window of the mean clock arrival at the flops
# (5% of the period or 30 ps). A register that arrives early gets clock buffers in front of its clock pin, one
# at a time until it is inside the window less the guard; one that arrives late gets the SLVT twin of the
# buffer that drives its clock pin. Arrivals are read at the slow corner, where the spread is widest.
if {$::env(ECO_STEP) eq "clock"} {
  if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 991 "The ECO clock step reads one corner; CORNERS is '$::env(CORNERS)'."
  }
  read_spef $::env(RESULTS_DIR)/$::env(ECO_BASE)/6_final.spef
  eco_constraints
  source flow/clock_sinks.tcl
  lassign [gbu_clock_sink_pins] flop_pins macro_pins
  set port_registers [gbu_port_registers]
  set block [ord::get_db_block]
  set guard $::env(ECO_SKEW_GUARD)

  # The mean arrival at each clock's flops, and each port register's offset from it: {clock pin offset}
  proc eco_clock_means {flop_pins} {
    set arrivals {}
    foreach pin $flop_pins {
      foreach clock [get_property $pin clocks] {
        dict lappend arrivals [get_name $clock] [gbu_mid_arrival $pin]
      }
    }
    return [dict map {clock values} $arrivals {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  }
  proc eco_port_offsets {flop_pins port_registers means} {
    set offsets {}
    foreach pin $flop_pins {
      if {![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        continue
      }
      foreach clock [get_property $pin clocks] {
        lappend offsets [list $clock $pin [expr {[gbu_mid_arrival $pin] - [dict get $means [get_name $clock]]}]]
      }
    }
    return $offsets
  }
  set means [eco_clock_means $flop_pins]

  # CLOCK TAPS
  # The buffer-driven clock nets of each branch
  set clock_nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict lappend clock_nets [eco_clock_branch $net] $net
  }
  # Manhattan distance (dbu) from a point to the nearest cell on a net
  proc eco_net_distance {net x y} {
    set nearest 1e12
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] ix iy
      set nearest [expr {min($nearest, abs($ix - $x) + abs($iy - $y))}]
    }
    return $nearest
  }
  # The clock pin from a tap net through count new SLVT BUFx4 at the register: {buffers nets}
  proc eco_tap_clock {db_pin tap count x y prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
    set buffers {}
    set nets {}
    set source $tap
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $master ${prefix}_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $source
      set source [odb::dbNet_create $block ${prefix}_net_$index]
      $source setSigType CLOCK
      [$buffer findITerm Y] connect $source
      lappend buffers $buffer
      lappend nets $source
    }
    $db_pin disconnect
    $db_pin connect $source
    return [list $buffers $nets]
  }
  proc eco_tap_undo {db_pin leaf created} {
    $db_pin disconnect
    $db_pin connect $leaf
    foreach buffer [lindex $created 0] {
      odb::dbInst_destroy $buffer
    }
    foreach net [lindex $created 1] {
      odb::dbNet_destroy $net
    }
  }

  # Clock pins over the slew limit of the clock step, read before any change: a net that a change touches loses
  # its extracted parasitics in this session, and the other pins on it then read without their wire.
  set slow_clock_pins {}
  foreach pin $flop_pins {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > $::env(ECO_CLOCK_SLEW)} {
      lappend slow_clock_pins [list $pin $slew [[sta::sta_to_db_pin $pin] getNet]]
    }
  }

  global_route -start_incremental
  set touched {}
  set inserted 0
  set swapped 0
  set advanced_ports 0
  # The window step for one port register ({clock pin offset}): a register later than late_above ps (the window
  # less the guard when empty) counts as late, and with min_count 1 a late register on an SLVT leaf takes its
  # clock from a tap through at least one buffer at the register. Returns 1 if it moved the register's clock.
  proc eco_window {record min_count late_above} {
    upvar 1 touched touched inserted inserted swapped swapped advanced_ports advanced_ports \
      clock_nets clock_nets means means guard guard
    set moved_clock 0
    lassign $record clock pin offset
    set limit [expr {[gbu_port_window $clock] - $guard}]
    if {$late_above eq ""} {
      set late_above $limit
    }
    set name [get_full_name $pin]
    if {$offset < -$limit} {
      # Early: clock buffers in front of the pin, at the register, until it is inside
      set db_pin [sta::sta_to_db_pin $pin]
      set location [[$db_pin getInst] getLocation]
      set x [ord::dbu_to_microns [lindex $location 0]]
      set y [ord::dbu_to_microns [lindex $location 1]]
      set start $offset
      for {set count 0} {$count < 3 && $offset < -$limit} {incr count} {
        lappend touched [$db_pin getNet]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] -location [list $x $y] \
          -buffer_name eco_skew_$inserted -net_name eco_skew_net_$inserted
        lappend touched [$db_pin getNet]
        incr inserted
        set offset [expr {[gbu_mid_arrival $pin] - [dict get $means [get_name $clock]]}]
      }
      puts [format "ECO clock: %s early %+.1f ps, %d buffers" $name $start $count]
      set moved_clock [expr {$count > 0}]
    } elseif {$offset > $late_above} {
      # Late: the SLVT twin of the driving clock buffer
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      set master [[$driver getInst] getMaster]
      if {[string match *_SL [$master getName]]} {
        # Late on an SLVT buffer: the register takes its clock from an earlier net of the same branch that passes
        # within ECO_TAP_DISTANCE um of it, directly or through one or two clock buffers of its own at the
        # register. Of the choices that bring it ECO_TAP_INSIDE ps inside the window, the latest is taken, since
        # it moves the register's paths least. Taking the clock from the leaf's own input net instead hangs a far
        # register on a long upper-level net (150 ps of slew at the slow corner in a placement estimate). The
        # short wire to the tap is not counted here.
        set start $offset
        set db_pin [sta::sta_to_db_pin $pin]
        set leaf [$db_pin getNet]
        set branch [eco_clock_branch $leaf]
        lassign [[$db_pin getInst] getLocation] x y
        set inside [expr {$limit - $::env(ECO_TAP_INSIDE)}]
        set best ""
        foreach tap [dict get $clock_nets $branch] {
          if {$tap eq $leaf || [eco_net_distance $tap $x $y] > [ord::microns_to_dbu $::env(ECO_TAP_DISTANCE)]} {
            continue
          }
          for {set count $min_count} {$count <= 2} {incr count} {
            set created [eco_tap_clock $db_pin $tap $count $x $y eco_skew_tap_$inserted]
            set moved [expr {[gbu_mid_arrival $pin] - [dict get $means [get_name $clock]]}]
            eco_tap_undo $db_pin $leaf $created
            if {abs($moved) <= $inside && ($best eq "" || $moved > [lindex $best 0])} {
              set best [list $moved $tap $count]
            }
          }
        }
        if {$best eq ""} {
          set done "no tap within $::env(ECO_TAP_DISTANCE) um brings it inside, left"
        } else {
          lassign $best moved tap count
          set created [eco_tap_clock $db_pin $tap $count $x $y eco_skew_tap_$inserted]
          set offset [expr {[gbu_mid_arrival $pin] - [dict get $means [get_name $clock]]}]
          lappend touched $leaf $tap {*}[lindex $created 1]
          incr inserted $count
          incr advanced_ports
          set moved_clock 1
          set done [format "%s through %d buffers: %+.1f ps" [$tap getName] $count $offset]
        }
        puts [format "ECO clock: %s late %+.1f ps, SLVT driver, clock from %s" $name $start $done]
      } elseif {[regsub {_L$} [$master getName] _SL faster] && [get_lib_cells -quiet */$faster] ne ""} {
        replace_cell [[$driver getInst] getName] $faster
        foreach iterm [[$driver getInst] getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [$iterm getNet]
          }
        }
        incr swapped
        set moved_clock 1
        puts [format "ECO clock: %s late %+.1f ps, %s now %s" $name $offset [[$driver getInst] getName] $faster]
      } else {
        puts [format "ECO clock: %s late %+.1f ps, driver %s has no faster twin" $name $offset [$master getName]]
      }
    }
    return $moved_clock
  }
  foreach record [eco_port_offsets $flop_pins $port_registers $means] {
    eco_window $record 0 ""
  }
  puts "ECO clock: $inserted buffers inserted, $swapped drivers swapped, $advanced_ports registers on an earlier tap"

  # CLOCK SLEW AT THE REGISTERS
  # The specification holds the clock slew at each register under 60 ps at the typical corner. A flip-flop whose
  # clock pin sees more than ECO_CLOCK_SLEW ps at the slow corner, where slews are longest, gets a clock buffer
  # at its own location, which drives it over a short wire of its own. Such a pin hangs on a branch net with
  # tens of fF of wire, where the leaves around it stay under 50 ps at the slow corner. The buffer moves the
  # register's clock about one buffer later, to the level of the leaves around it; the repair step then mends
  # the hold that this costs.
  set sharpened 0
  foreach record $slow_clock_pins {
    lassign $record pin slew net
    set name [get_full_name $pin]
    set db_pin [sta::sta_to_db_pin $pin]
    if {[$db_pin getNet] ne $net} {
      puts [format "ECO clock slew: %s %.1f ps at the slow corner, moved by the window step, left" $name $slew]
      continue
    }
    set location [[$db_pin getInst] getLocation]
    set x [ord::dbu_to_microns [lindex $location 0]]
    set y [ord::dbu_to_microns [lindex $location 1]]
    set before [gbu_mid_arrival $pin]
    lappend touched [$db_pin getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [list $pin] -location [list $x $y] \
      -buffer_name eco_skew_slew_$sharpened -net_name eco_skew_slew_net_$sharpened
    lappend touched [$db_pin getNet]
    incr sharpened
    puts [format "ECO clock slew: %s %.1f ps at the slow corner, buffered: %.1f ps, clock %+.1f ps" $name $slew \
      [get_property $pin slew_max_rise] [expr {[gbu_mid_arrival $pin] - $before}]]
  }
  puts "ECO clock slew: $sharpened registers over $::env(ECO_CLOCK_SLEW) ps buffered"

  # PORT REGISTERS BEHIND A SLEW BUFFER
  # A slew buffer moves its register about one buffer later, which can take a port register that was inside the
  # window out of it: one went from +38 to +50 ps in this estimate and read +62.9 ps at sign-off, since the leaf
  # net that the buffer joined loses its extracted wire here. So the window is judged again, with the means
  # after the slew step, on each port register behind a slew buffer, against the window less the guard and
  # ECO_TAP_INSIDE, as a tap is. One that is later takes its clock from an earlier net of its branch through one
  # or two buffers of its own at the register, as in the window step, so that its clock pin still sees a short
  # wire; where no such tap brings it inside, it goes back to its earlier clock net. Either way its slew buffer,
  # which then drives nothing, comes out.
  set means [eco_clock_means $flop_pins]
  set rejudged 0
  foreach record [eco_port_offsets $flop_pins $port_registers $means] {
    lassign $record clock pin offset
    set db_pin [sta::sta_to_db_pin $pin]
    set slew_net [$db_pin getNet]
    set slew_driver [$slew_net getFirstOutput]
    set late_above [expr {[gbu_port_window $clock] - $guard - $::env(ECO_TAP_INSIDE)}]
    if {$offset <= $late_above || $slew_driver eq "NULL"
        || ![string match eco_skew_slew_* [[$slew_driver getInst] getName]]} {
      continue
    }
    set slew_buffer [$slew_driver getInst]
    set earlier [[$slew_buffer findITerm A] getNet]
    if {[eco_window $record 1 $late_above]} {
      set how "on an earlier tap"
    } else {
      $db_pin disconnect
      $db_pin connect $earlier
      set how "back on [$earlier getName]"
    }
    if {[llength [$slew_net getITerms]] != 1} {
      utl::error FLW 819 "The slew buffer [$slew_buffer getName] still drives loads after its register moved."
    }
    set touched [lsearch -all -inline -not -exact $touched $slew_net]
    odb::dbInst_destroy $slew_buffer
    odb::dbNet_destroy $slew_net
    incr sharpened -1
    incr rejudged
    puts [format "ECO clock slew: %s %+.1f ps after its slew buffer, now %s: %+.1f ps, clock slew %.1f ps" \
      [get_full_name $pin] $offset $how [expr {[gbu_mid_arrival $pin] - [dict get $means [get_name $clock]]}] \
      [get_property $pin slew_max_rise]]
  }
  puts "ECO clock slew: $rejudged port registers judged again after their slew buffer, $sharpened slew buffers kept"
  set means [eco_clock_means $flop_pins]
  foreach record [eco_port_offsets $flop_pins $port_registers $means] {
    lassign $record clock pin offset
    if {abs($offset) > [gbu_port_window $clock]} {
      puts [format "ECO clock: still outside %s %+.1f ps (wires of the changed nets not counted)" \
        [get_full_name $pin] $offset]
    }
  }

  # SETUP SKEW
  # The setup misses at the slow corner start at a few registers whose own inputs have slack to spare: the
  # overflow banks' pair index, which selects one of 32 stored keys for the compare that decides the key write
  # and its clock gates. Such a register takes its clock from the input net of its leaf clock buffer, one
  # buffer earlier, if every path into it keeps ECO_SKEW_CAPTURE ps at that corner before the move. Port
  # registers keep their clock, which the window above governs; the repair step mends the hold that the move
  # costs on the paths into and out of the register.
  proc eco_setup_launchers {margin} {
    set launchers {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 4 \
        -unique_paths_to_endpoint -slack_max $margin] {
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
  # The worst setup slack of the paths into a register's data inputs (ps)
  proc eco_capture_slack {cell} {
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
  # The threshold-voltage step mends such misses without new routing, while the routing that a clock move
  # needs can give away what the repair estimated; so the moves are made only with ECO_REROUTE_SETUP = 1.
  set advanced 0
  set capture_floor $::env(ECO_SKEW_CAPTURE)
  set setup_launchers {}
  if {$::env(ECO_REROUTE_SETUP)} {
    set setup_launchers [eco_setup_launchers $::env(ECO_SETUP_MARGIN)]
  } else {
    puts "ECO skew: setup misses left to the threshold-voltage step (ECO_REROUTE_SETUP = 0)"
  }
  dict for {name launch} $setup_launchers {
    set cell [get_cells $name]
    set db_inst [sta::sta_to_db_inst $cell]
    if {[dict exists $port_registers $name] || [[$db_inst getMaster] isBlock]} {
      continue
    }
    set clock_pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend clock_pins $pin
      }
    }
    if {[llength $clock_pins] != 1} {
      continue
    }
    set clock_pin [lindex $clock_pins 0]
    set capture [eco_capture_slack $cell]
    set leaf [[sta::sta_to_db_pin $clock_pin] getNet]
    set buffer [[$leaf getFirstOutput] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      puts [format "ECO skew: %s launch %+.1f ps, its clock comes from %s, not a buffer" $name $launch \
        [[$buffer getMaster] getName]]
      continue
    }
    if {$capture < $capture_floor} {
      puts [format "ECO skew: %s launch %+.1f ps, capture %+.1f ps: left" $name $launch $capture]
      continue
    }
    set parent [[$buffer findITerm A] getNet]
    set before [gbu_mid_arrival $clock_pin]
    set db_pin [sta::sta_to_db_pin $clock_pin]
    $db_pin disconnect
    $db_pin connect $parent
    lappend touched $leaf $parent
    incr advanced
    puts [format "ECO skew: %s launch %+.1f ps, capture %+.1f ps, clock from %s: %+.1f ps" $name $launch $capture \
      [$parent getName] [expr {[gbu_mid_arrival $clock_pin] - $before}]]
  }
  puts "ECO skew: $advanced registers clocked one buffer earlier"
  report_worst_slack -max -digits 2
  eco_destroy_wires [lsort -unique $touched]
  puts "ECO clock: [llength [lsort -unique $touched]] nets to route again"
  eco_count_nets clock [llength [lsort -unique $touched]]
  global_route -end_incremental
  eco_write 5_eco_clock
  exit
}

# REPAIR
if {$::env(ECO_STEP) eq "repair"} {
  eco_read_spef $::env(RESULTS_DIR)/$::env(ECO_BASE)/6_final.spef
  eco_report "before repair"
  remove_fillers

  # What each signal and clock net connects, and where each of its instances stands, before the repair
  proc eco_signature {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set terms {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
          [$inst getLocation] [$inst getOrient]]
      }
      dict set nets [$net getName] [lsort $terms]
    }
    return $nets
  }
  set before [eco_signature]

  set masters [dict create]
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }

  # HOLD BUFFERS AHEAD OF AN EARLIER CLOCK
  # A port register that the clock step took earlier keeps the hold buffers that its inputs got for the late
  # clock, up to ten on one tuple input. On each path that misses setup, the hold buffers are taken out from the endpoint back, while the
  # endpoint's hold slack less their delay keeps ECO_HOLD_MARGIN ps, until the path has ECO_HOLD_MARGIN ps of
  # setup slack.
  proc eco_pin_delay {input output property} {
    set delay 0
    foreach edge {rise fall} {
      set late [get_property $output ${property}_$edge]
      set early [get_property $input ${property}_$edge]
      if {$late ne "" && $early ne "" && $late - $early > $delay} {
        set delay [expr {$late - $early}]
      }
    }
    return $delay
  }
  # The paths are read out first, since a later timing query frees them.
  set misses {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    if {[get_property $endpoint is_port]} {
      continue
    }
    set outputs {}
    foreach point [lreverse [get_property $path_end points]] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        lappend outputs [get_full_name $pin]
      }
    }
    lappend misses [list [get_full_name $endpoint] [get_property $path_end slack] $outputs]
  }
  set unbuffered {}
  foreach miss $misses {
    lassign $miss endpoint slack outputs
    set setup $slack
    set hold [get_property [get_pins $endpoint] slack_min]
    set count 0
    foreach name $outputs {
      set pin [get_pins $name]
      set cell [get_cells -of_objects $pin]
      set cell_name [get_name $cell]
      if {![string match hold* $cell_name] || ![string match BUF* [get_property $cell ref_name]]
          || [lsearch -exact $unbuffered $cell_name] >= 0} {
        continue
      }
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set hold_delay [eco_pin_delay $input $pin arrival_min]
      if {$hold - $hold_delay < $::env(ECO_HOLD_MARGIN)} {
        break
      }
      lappend unbuffered $cell_name
      incr count
      set hold [expr {$hold - $hold_delay}]
      set setup [expr {$setup + [eco_pin_delay $input $pin arrival_max]}]
      if {$setup >= $::env(ECO_HOLD_MARGIN)} {
        break
      }
    }
    puts [format "ECO unbuffer: %s setup %+.1f ps, estimated %+.1f ps with %d hold buffers out, hold %+.1f ps" \
      $endpoint $slack $setup $count $hold]
  }
  # The buffers come out before the global router's incremental session, which stops with GRT-0703 on a net
  # that a removal merged. The merged nets then take new names inside the session, so that the router gives
  # them guides of their own. remove_buffers with no argument, or one that matches nothing, takes out every
  # buffer.
  set merged_names {}
  foreach name $unbuffered {
    lappend merged_names [[[[[ord::get_db_block] findInst $name] findITerm A] getNet] getName]
  }
  if {[llength $unbuffered]} {
    set cells_before [llength [[ord::get_db_block] getInsts]]
    remove_buffers {*}$unbuffered
    set removed [expr {$cells_before - [llength [[ord::get_db_block] getInsts]]}]
    if {$removed != [llength $unbuffered]} {
      utl::error FLW 811 "remove_buffers took out $removed cells for [llength $unbuffered] hold buffers."
    }
  }
  global_route -start_incremental
  foreach name [lsort -unique $merged_names] {
    set old [[ord::get_db_block] findNet $name]
    if {$old eq "NULL"} {
      continue
    }
    set fresh [odb::dbNet_create [ord::get_db_block] ${name}_unbuffered]
    foreach iterm [$old getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    odb::dbNet_destroy $old
  }
  if {[llength $unbuffered]} {
    global_route -end_incremental
    global_route -start_incremental
    report_worst_slack -max -digits 2
    report_worst_slack -min -digits 2
  }
  puts "ECO unbuffer: [llength $unbuffered] hold buffers removed"

  # SLEW
  # repair_design judges each net by the resizer's own estimate, which with extracted parasitics loaded is the
  # wire-load model (EST-0027): it misses the slew of long routed nets. So the driver of each net that the timer,
  # on the extracted parasitics, finds over its slew limit at either corner is sized up one drive step, in up to
  # three rounds. Resizing keeps the net's pins, so its extracted parasitics still hold.
  proc eco_slew_pins {} {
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
  # The next larger drive of a cell's master that may be used, or "" (NOR2x1_ASAP7_75t_L: NOR2x2_ASAP7_75t_L)
  proc eco_next_drive {master} {
    if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> base drive strong kind]} {
      return ""
    }
    set best ""
    set best_drive 1000
    foreach cell [get_lib_cells -quiet */${base}x*_$kind] {
      set name [get_name $cell]
      if {![regexp "^${base}x(\[0-9\]+)${strong}_$kind\$" $name -> other]} {
        continue
      }
      if {[get_property $cell dont_use]} {
        continue
      }
      if {$other > $drive && $other < $best_drive} {
        set best $name
        set best_drive $other
      }
    }
    return $best
  }
  proc eco_repair_slew {} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 3} {incr round} {
      set drivers {}
      foreach pin [eco_slew_pins] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
          dict set drivers [[$driver getInst] getName] 1
        }
      }
      if {![dict size $drivers]} {
        puts "ECO slew: round $round, no pin over its limit"
        return
      }
      set sized 0
      foreach name [dict keys $drivers] {
        set master [[[$block findInst $name] getMaster] getName]
        set larger [eco_next_drive $master]
        if {$larger eq ""} {
          puts "ECO slew: $name ($master) has no larger drive"
          continue
        }
        replace_cell $name $larger
        incr sized
        puts "ECO slew: round $round, $name $master -> $larger"
      }
      if {!$sized} {
        return
      }
    }
    puts "ECO slew: pins still over after three rounds: [llength [eco_slew_pins]]"
  }

  # Slew and load are repaired only where the timer, on the extracted parasitics, finds a pin over its limit
  # that the threshold-voltage step cannot mend: over by more than ECO_SLEW_TO_VT ps, or with a driver that has
  # no SLVT twin (on the clock network, SLVT already, or a macro). The resizer estimates the nets that it adds;
  # the others keep their extracted values.
  proc eco_slew_needs_repair {} {
    set block [ord::get_db_block]
    set count 0
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
        continue
      }
      set iterm [$block findITerm $pin]
      set twin 0
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {[[$iterm getNet] getSigType] ne "CLOCK" && ![[$driver getMaster] isBlock]
            && [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL slvt] && [[ord::get_db] findMaster $slvt] ne "NULL"} {
          set twin 1
        }
      }
      if {!$twin || -$slack > $::env(ECO_SLEW_TO_VT)} {
        puts [format "ECO slew: %s over by %.1f ps, repaired here" $pin [expr {-$slack}]]
        incr count
      } else {
        puts [format "ECO slew: %s over by %.1f ps, left to the threshold-voltage step" $pin [expr {-$slack}]]
      }
    }
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[regexp {\(VIOLATED\)} $line]} {
        puts "ECO load: $line"
        incr count
      }
    }
    return $count
  }
  set slew_pins [eco_slew_needs_repair]
  if {$slew_pins} {
    puts "ECO slew: $slew_pins pins to repair here"
    repair_design -verbose
    eco_repair_slew
  } else {
    puts "ECO slew: no pin to repair here"
  }

  # NETS NEAR THE SLEW LIMIT
  # The route step draws every wire again, and the slew at the far loads of a net that spreads over tens of
  # microns moves with its wire, by up to 140 ps on one 80-load net. That slew comes from the wire, so neither a
  # larger drive nor an SLVT twin mends it. So each signal net with ECO_SPLIT_LOADS loads or more whose slowest
  # load comes within ECO_SPLIT_MARGIN ps of the limit at either corner is split, and so is a buffer's net whose
  # wire adds ECO_SPLIT_WIRE ps or more to its driver's slew. The half of its loads farthest from the driver
  # moves to a new buffer at their centre: the driver's own master behind a buffer, a BUFx12f behind any other
  # cell. Behind any other cell, a second BUFx12f at the driver then takes the rest of the net, the new buffer's
  # input among it, so that the cell drives only a short wire: the loads nearest such a driver can lie on both
  # sides of it, and a NOR2x2 with 11 loads over 190 um that drove the near half and the wire to the far buffer
  # read 331 ps at the slow corner after the route. One BUFx12f at the driver with every load read 337 ps in a
  # placement estimate, and the two buffers 160 ps. The wire rule leaves other drivers alone: behind an
  # inverter on an overflow bank's pair-index select, a path without slack, a BUFx4 took 112 ps on the routed
  # layout, and a clone of the inverter doubled the load on the NOR2x1 in front of it.
  proc eco_sta_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    return $pin
  }
  proc eco_net_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [eco_sta_pin [$iterm getName]]
      if {$pin eq ""} {
        utl::error FLW 813 "The timer has no pin [$iterm getName] of net [$net getName]."
      }
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    return $worst
  }
  set split_limit [expr {$::env(ECO_SLEW_LIMIT) - $::env(ECO_SPLIT_MARGIN)}]
  set split_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $::env(ECO_SPLIT_LOADS)} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set slew [eco_net_slew $net]
    set driver_pin [eco_sta_pin [$driver getName]]
    set wire_slew 0
    if {$driver_pin ne ""} {
      set wire_slew [expr {$slew - [get_property $driver_pin slew_max]}]
    }
    set buffer [string match BUF* [[[$driver getInst] getMaster] getName]]
    if {$slew >= $split_limit || ($buffer && $wire_slew >= $::env(ECO_SPLIT_WIRE))} {
      lappend split_nets [list $net $driver $slew]
    }
  }
  set split 0
  foreach record $split_nets {
    lassign $record net driver slew
    set name [$net getName]
    set driver_inst [$driver getInst]
    set origin [$driver_inst getLocation]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set location [[$iterm getInst] getLocation]
      set distance [expr {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1])}]
      lappend loads [list $distance $iterm $location]
    }
    if {[llength $loads] < $::env(ECO_SPLIT_LOADS)} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set master [[$driver_inst getMaster] getName]
    set buffer_driver [string match BUF* $master]
    if {!$buffer_driver} {
      set master BUFx12f_ASAP7_75t_SL
    }
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set x 0
    set y 0
    set pins {}
    foreach load $far {
      lassign $load distance iterm location
      set x [expr {$x + [lindex $location 0]}]
      set y [expr {$y + [lindex $location 1]}]
      lappend pins [eco_sta_pin [$iterm getName]]
    }
    set x [expr {$x / [llength $far]}]
    set y [expr {$y / [llength $far]}]
    insert_buffer -buffer_cell $master -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_split_$split -net_name eco_split_net_$split
    set how [format "%d far loads to a %s at (%.1f, %.1f) um" [llength $far] $master [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y]]
    if {!$buffer_driver} {
      # The rest of the net, the far buffer's input among it, to a BUFx12f at the driver
      set pins {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pins [eco_sta_pin [$iterm getName]]
        }
      }
      lassign $origin dx dy
      insert_buffer -buffer_cell $master -load_pins $pins \
        -location [list [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]] \
        -buffer_name eco_split_driver_$split -net_name eco_split_driver_net_$split
      append how [format ", the other %d loads and that buffer to a %s at the driver" \
        [expr {[llength $pins] - 1}] $master]
    }
    puts [format "ECO split: %s (%d loads, %.1f ps): %s, now %.1f ps" $name [llength $loads] $slew $how \
      [eco_net_slew $net]]
    incr split
  }
  puts "ECO split: $split nets within $::env(ECO_SPLIT_MARGIN) ps of the slew limit or with $::env(ECO_SPLIT_WIRE) ps\
    from their wire split"

  if {$::env(ECO_REROUTE_SETUP)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  } else {
    puts "ECO setup: left to the threshold-voltage step (ECO_REROUTE_SETUP = 0)"
  }
  # Hold is repaired, to ECO_HOLD_MARGIN, only where an endpoint misses at some corner: a layout that meets hold
  # on its extracted parasitics is not routed again for margin alone. The buffers go in front of each endpoint's
  # own pin (flow/hold_load.tcl), so that only the nets of those pins change: the resizer's own hold repair, which
  # buffers at the driver, stalls on the tuple inputs' capture flops, whose inputs also feed the admission
  # compare, and each net it changes is routed again.
  set hold_worst [sta::worst_slack_cmd min]
  if {$hold_worst < 0} {
    puts [format "ECO hold: worst %.2f ps, repaired to a margin of %s ps" [sta::time_sta_ui $hold_worst] \
      $::env(ECO_HOLD_MARGIN)]
    source flow/hold_load.tcl
    hold_load_fix $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_SETUP_KEEP)
  } else {
    puts [format "ECO hold: worst %.2f ps, met" [sta::time_sta_ui $hold_worst]]
  }

  # HOLD BETWEEN THE FREE BRANCH AND A GATED ONE
  # The route step draws every clock net again. The free branch (registers clocked from their clock's tree with
  # no clock gate) then arrives 13 to 15 ps earlier at the fast corner against the gated branches than on the
  # base layout's wires, and a register behind a slew buffer of the clock step up to 17 ps later, since the
  # buffer's input wire has no extracted parasitics here. A link from one of those branches to the other then
  # loses up to 17 ps of hold in the route. So once this ECO changes the layout, each endpoint whose launch and
  # capture registers sit on different clock branches, exactly one of them a free branch, is repaired
  # to ECO_HOLD_MARGIN + ECO_HOLD_BRANCH_SHIFT ps with buffers in front of its own pin, where its setup slack less
  # ECO_HOLD_SETUP_KEEP ps pays 25 ps for each 12 ps buffer.
  set clock_count_file $::env(RESULTS_DIR)/eco_clock_nets.txt
  if {![file readable $clock_count_file]} {
    utl::error FLW 820 "Cannot read $clock_count_file, which the clock step writes."
  }
  set stream [open $clock_count_file]
  set clock_nets_changed [string trim [read $stream]]
  close $stream
  if {![string is integer -strict $clock_nets_changed]} {
    utl::error FLW 821 "$clock_count_file holds '$clock_nets_changed', not a count of nets."
  }
  proc eco_register_branch {pin} {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        return [eco_clock_branch $net]
      }
    }
    return ""
  }
  set block [ord::get_db_block]
  set branch_target [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_HOLD_BRANCH_SHIFT)}]
  set branch_buffers 0
  set branch_ends 0
  set branch_left 0
  if {$clock_nets_changed || $slew_pins || $split || [llength $unbuffered] || $hold_worst < 0} {
    set found {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max $branch_target] {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      if {[get_property $start is_port] || [get_property $end is_port]} {
        continue
      }
      if {[[[[sta::sta_to_db_pin $end] getInst] getMaster] isBlock]} {
        continue
      }
      set launch [eco_register_branch $start]
      set capture [eco_register_branch $end]
      if {$launch eq "" || $capture eq "" || $launch eq $capture} {
        continue
      }
      set free_launch [expr {[$block findBTerm $launch] ne "NULL"}]
      set free_capture [expr {[$block findBTerm $capture] ne "NULL"}]
      if {$free_launch == $free_capture} {
        continue
      }
      lappend found [list $end [get_property $path_end slack] $launch $capture]
    }
    foreach record $found {
      lassign $record pin slack launch capture
      set buffers [expr {max(1, int(ceil(($branch_target - $slack) / 12.0)))}]
      set setup [get_property $pin slack_max]
      set name [get_full_name $pin]
      if {$setup eq "" || $setup - $::env(ECO_HOLD_SETUP_KEEP) < $buffers * 25.0} {
        puts [format "ECO hold across branches: %s hold %+.1f ps, setup %s ps: left" $name $slack $setup]
        incr branch_left
        continue
      }
      set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
      set x [ord::dbu_to_microns [lindex $location 0]]
      set y [ord::dbu_to_microns [lindex $location 1]]
      for {set index 0} {$index < $buffers} {incr index} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] -location [list $x $y] \
          -buffer_name eco_hold_branch_$branch_buffers -net_name eco_hold_branch_net_$branch_buffers
        incr branch_buffers
      }
      incr branch_ends
      puts [format "ECO hold across branches: %s (%s to %s) hold %+.1f ps, %d buffers" $name $launch $capture \
        $slack $buffers]
    }
  }
  puts "ECO hold across branches: $branch_ends endpoints under $branch_target ps buffered with $branch_buffers\
    buffers, $branch_left left for setup"
  eco_report "after repair, before legalisation"

  # Only new and resized cells and the clock step's buffers are legalised: every other placed cell is locked
  # around the legaliser and released after it.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_skew_* $name]
        && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "ECO legalisation: [llength $locked] cells locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Each net whose pins changed, moved or were resized is routed again
  set after [eco_signature]
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      lappend changed $net
    }
  }
  # The router draws the access points of the cells beside a new, moved or resized cell again, and a net that
  # is left routed on such a cell can then stop it (DRT-1231, a pin without access point, seen in iteration 2
  # of an earlier run of this step). So the nets on the cells in the same and the adjacent rows within
  # ECO_NEIGHBOUR_HALO um of a changed cell are routed again too.
  proc eco_changed_insts {masters places} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[[$inst getMaster] isFiller]} {
        continue
      }
      if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
          || [dict get $places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
        lappend insts $inst
      }
    }
    return $insts
  }
  set changed_insts [eco_changed_insts $masters $places]
  set neighbour_nets [eco_neighbour_nets $changed_insts $::env(ECO_NEIGHBOUR_HALO)]
  puts "ECO cells changed: [llength $changed_insts], nets on them and their neighbours: [llength $neighbour_nets]"
  set changed [lsort -unique [concat $changed $neighbour_nets]]
  eco_destroy_wires $changed
  puts "ECO nets to route again: [llength $changed]"
  eco_count_nets repair [llength $changed]
  utl::metric_int "eco__nets_rerouted" [llength $changed]

  # Guides for the changed nets only
  global_route -end_incremental
  eco_write 5_eco_repair
  exit
}

# ROUTE
# The nets that the clock and repair steps changed have no wires and new guides; every other net keeps its
# routed wires, patches included, and the detailed router draws only the open ones. When the two steps opened
# more than ECO_ROUTE_ALL_ABOVE nets, every signal and clock net is opened and routed from the guides instead,
# since incremental routes of some thousands of nets stop on pins of untouched nets without access point. When
# the clock and repair steps opened no net, nothing is routed. Each of them wrote how many nets it opened
# (eco_clock_nets.txt, eco_repair_nets.txt).
set changed_nets 0
foreach step {clock repair} {
  set count_file $::env(RESULTS_DIR)/eco_${step}_nets.txt
  if {![file readable $count_file]} {
    utl::error FLW 996 "Cannot read $count_file, which the $step step writes."
  }
  set stream [open $count_file]
  set count [string trim [read $stream]]
  close $stream
  if {![string is integer -strict $count]} {
    utl::error FLW 997 "$count_file holds '$count', not a count of nets."
  }
  incr changed_nets $count
}
set open_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {$changed_nets && [$net getSigType] ni {POWER GROUND}
      && ([$net getWire] eq "NULL" || $changed_nets > $::env(ECO_ROUTE_ALL_ABOVE))} {
    lappend open_nets $net
  }
}
puts "ECO nets changed by the clock and repair steps: $changed_nets"
# A pin that the router found without access point in an earlier attempt of this step (DRT-1231, listed by
# the flow in eco_route_reopen.txt, one pin a line) has the nets of its cell and of the cells around it opened
# too, as the nets beside changed cells are in the repair step.
set reopen_file $::env(RESULTS_DIR)/eco_route_reopen.txt
if {[file exists $reopen_file]} {
  set reopen_insts {}
  set stream [open $reopen_file]
  foreach pin [split [string trim [read $stream]] "\n"] {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 993 "The pin '$pin' of eco_route_reopen.txt names no cell of the design."
    }
    lappend reopen_insts $inst
  }
  close $stream
  set reopen_nets [eco_neighbour_nets $reopen_insts $::env(ECO_NEIGHBOUR_HALO)]
  puts "ECO pins without access point in earlier attempts: [llength $reopen_insts], nets opened for them:\
    [llength $reopen_nets]"
  foreach net $reopen_nets {
    if {$net ni $open_nets} {
      lappend open_nets $net
    }
  }
}
eco_destroy_wires $open_nets
puts "ECO nets to route: [llength $open_nets]"
if {![llength $open_nets]} {
  puts "ECO route: no net changed, so the base layout's wires stand and only the fill is put back"
} else {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route {*}$route_args
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
}
if {![design_is_routed]} {
  utl::error FLW 992 "The design has unrouted nets after the ECO's routing."
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# extract_parasitics drops the router's patches from the wires, so the database is written before it
eco_write 6_1_fill
eco_extract eco_end
eco_report "after repair"
