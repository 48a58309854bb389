# HOLD AT THE LOAD PIN
# The resizer's hold repair buffers a net at its driver, and leaves an endpoint alone when a buffer there would
# cost setup on the driver's other loads. A tuple input fans out to its capture flop, whose hold is short, and
# to the admission compare, whose setup is the block's tightest: the repair stopped on such inputs after the
# tree (u_ingress.c0_key[67] at -26.2 ps, run 12) and again after global route in run 10. So each endpoint
# under the hold margin whose own setup slack can pay for it takes BUFx2 buffers in front of its own pin, about
# one for every 12 ps it lacks at the fast corner and 25 ps of setup at the slow, in up to three rounds; the
# timing repair that follows mends the rest.
proc hold_load_fix {margin setup_margin} {
  set step 12.0
  set setup_cost 25.0
  set count 0
  for {set round 1} {$round <= 3} {incr round} {
    set added 0
    set ends 0
    set worst 1e9
    # The endpoints and their slack first: a new buffer invalidates the timer's paths.
    set found {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max $margin] {
      lappend found [list [get_property $path_end endpoint] [get_property $path_end slack]]
    }
    foreach record $found {
      lassign $record pin slack
      if {[get_property $pin is_port]} {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      if {[[[$db_pin getInst] getMaster] isBlock]} {
        continue
      }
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
set ::hold_load_count 0
