# HOLD AT THE LOAD PIN
# Each endpoint under the hold margin takes buffers in front of its own pin where its setup slack can pay for
# them. The resizer buffers at the driver instead, and skips a net whose other loads would lose setup, such as a
# tuple input that also feeds the admission compare.
proc hold_load_fix {margin setup_margin} {
  # hold and setup per BUFx2
  set step 12.0
  set setup_cost 25.0
  set count 0
  for {set round 1} {$round <= 3} {incr round} {
    set added 0
    set ends 0
    set worst 1e9
    # Endpoints are collected first, since a new buffer invalidates the timer's paths.
    set found {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max $margin] {
      lappend found [list [get_property $path_end endpoint] [get_property $path_end slack]]
    }
    foreach record $found {
      lassign $record pin slack
      # ports and macro pins skipped
      if {[get_property $pin is_port]} {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      if {[[[$db_pin getInst] getMaster] isBlock]} {
        continue
      }

      # only where setup can pay
      set buffers [expr {max(1, int(ceil(($margin - $slack) / $step)))}]
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup - $setup_margin < $buffers * $setup_cost} {
        continue
      }
      set worst [expr {min($worst, $slack)}]
      set location [[$db_pin getInst] getLocation]
      set x [ord::dbu_to_microns [lindex $location 0]]
      set y [ord::dbu_to_microns [lindex $location 1]]
      for {set i 0} {$i < $buffers} {incr i} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] -location [list $x $y] \
          -buffer_name hold_load_$::hold_load_count -net_name hold_load_net_$::hold_load_count
        incr ::hold_load_count
        incr count
        incr added
      }
      incr ends
    }
    if {!$ends} {
      puts "Hold at the load pin, round $round: no endpoint left to buffer under $margin ps"
      break
    }
    puts [format "Hold at the load pin, round %d: %d endpoints under %s ps (worst %.1f ps), %d buffers" $round \
      $ends $margin $worst $added]
  }
  puts "Hold at the load pin: $count buffers"
}
# names stay unique across calls
set ::hold_load_count 0
