# HOLD ON THE SCAN LINKS
# Links under SCAN_HOLD_MARGIN ps get buffers at their scan inputs before timing repair, because the resizer's
# hold repair stalls on links that miss by 60 to 110 ps and buffers thousands of other pins instead. A scan input
# has a whole shift cycle of setup to spare.
proc scan_hold_links {margin} {
  set links {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max $margin] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "SI"} {
      continue
    }
    lappend links [list $pin [get_property $path_end slack]]
  }
  return $links
}

proc scan_hold_fix {} {
  set margin $::env(SCAN_HOLD_MARGIN)
  # one BUFx2 per 12 ps
  set step 12.0
  set count 0
  for {set round 1} {$round <= 6} {incr round} {
    set links [scan_hold_links $margin]
    if {![llength $links]} {
      break
    }
    set worst 1e9
    set added 0
    foreach link $links {
      lassign $link pin slack
      set worst [expr {min($worst, $slack)}]
      set buffers [expr {max(1, int(ceil(($margin - $slack) / $step)))}]
      set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
      set x [ord::dbu_to_microns [lindex $location 0]]
      set y [ord::dbu_to_microns [lindex $location 1]]
      for {set i 0} {$i < $buffers} {incr i} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] -location [list $x $y] \
          -buffer_name scan_hold_$count -net_name scan_hold_net_$count
        incr count
        incr added
      }
    }
    puts [format "Scan hold, round %d: %d links under %s ps (worst %.1f ps), %d buffers" $round \
      [llength $links] $margin $worst $added]
    estimate_parasitics -placement
  }
  set left [scan_hold_links $margin]
  puts "Scan hold: $count buffers, [llength $left] links still under $margin ps"
}
