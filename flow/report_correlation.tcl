# SETTINGS, CORNER AND DATABASE
foreach name {CORRELATION_ODB CORRELATION_STAGE CORRELATION_CORNER CORRELATION_OUT CORRELATION_WINDOW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 983 "$name is not set."
  }
}
set corner $::env(CORRELATION_CORNER)
set libraries [expr {$corner eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]
if {$corner ni {slow fast} || ![info exists ::env($libraries)] || [string trim $::env($libraries)] eq ""} {
  utl::error FLW 984 "No Liberty files for the corner '$corner'."
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env($libraries) {
  read_liberty $library
}
set database $::env(CORRELATION_ODB)
if {![file readable $database]} {
  utl::error FLW 985 "Cannot read the database $database."
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/gbu_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
switch $::env(CORRELATION_STAGE) {
  grt {
    # global route with flow layers
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
  }
  final {
    # SPEF of the final report
    set spef [file rootname $database].spef
    if {![file readable $spef]} {
      utl::error FLW 986 "Cannot read the SPEF $spef."
    }
    read_spef $spef
  }
  default {
    utl::error FLW 987 "CORRELATION_STAGE is '$::env(CORRELATION_STAGE)', not grt or final."
  }
}

# ENDPOINTS NEAR FAILING
# setup slow, hold fast
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set out [open $::env(CORRELATION_OUT) w]
puts $out "# $::env(CORRELATION_STAGE) $corner $kind $database"
set count 0
foreach path_end [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $::env(CORRELATION_WINDOW)] {
  set start [get_full_name [get_property $path_end startpoint]]
  puts $out [format "slack %s %.2f %s" [get_full_name [get_property $path_end endpoint]] \
    [get_property $path_end slack] $start]
  incr count
}

# CLOCK ARRIVAL AT EVERY SINK
source flow/clock_sinks.tcl
lassign [gbu_clock_sink_pins] flop_pins macro_pins
foreach pin [concat $flop_pins $macro_pins] {
  if {[get_property $pin clocks] ne ""} {
    puts $out [format "clock %s %.2f" [get_full_name $pin] [gbu_mid_arrival $pin]]
  }
}
close $out
puts "Correlation: $count endpoints within $::env(CORRELATION_WINDOW) ps at the $corner corner written to\
  $::env(CORRELATION_OUT)"
if {$count == 0} {
  utl::error FLW 988 "No endpoint within the window: nothing to compare."
}
