# ONE MODE AT ONE CORNER
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set libraries_name [string toupper $corner]_LIB_FILES
if {![info exists ::env($libraries_name)] || [string trim $::env($libraries_name)] eq ""} {
  utl::error FLW 964 "No Liberty files for the corner '$corner': $libraries_name is not set."
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env($libraries_name) {
  read_liberty $library
}

# DATABASE AND PARASITICS
set database $::env(HANDOFF_ODB)
if {![file readable $database]} {
  utl::error FLW 965 "Cannot read the database $database."
}
read_db $database
source flow/spef.tcl
set parasitics [gbu_read_spef $::env(HANDOFF_SPEF)]

# CONSTRAINTS
# The SDC is read after the SPEF, as sign-off reads it, because at_mean_arrival measures the port budgets'
# reference register when the SDC is read.
set sdc constraints/gbu_$mode.sdc
if {![file readable $sdc]} {
  utl::error FLW 966 "Mode $mode has no constraints: $sdc is missing."
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# CLOCK GATES HELD OPEN
# Each clock-gate SE that the mode holds at 1 is held at 0 here, because OpenSTA passes no clock edge through an
# ICG with SE at 1 and the registers behind it would go untimed. Sign-off times them, and the gate's clock arcs
# do not depend on SE.
set held_open {}
foreach gate [get_cells -hierarchical -filter "ref_name=~ICG*"] {
  foreach pin [get_pins -of_objects $gate -filter "lib_pin_name==SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held_open $pin
    }
  }
}
# TIMING_KEEP_GATE_ENABLES=1 fails the scan check
set keep_gates [expr {[info exists ::env(TIMING_KEEP_GATE_ENABLES)] && $::env(TIMING_KEEP_GATE_ENABLES) eq "1"}]
if {[llength $held_open] && !$keep_gates} {
  set_case_analysis 0 $held_open
}
set gate_line "clock gates whose SE the mode holds at 1: [llength $held_open],\
  [expr {[llength $held_open] && !$keep_gates ? {held at 0 in this session} : {left as the SDC holds them}}]"

# SCAN INPUTS TIMED
set scan_en_value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]]
set scan_inputs [get_pins -hierarchical -filter "lib_pin_name==SI"]
set untimed 0
foreach pin $scan_inputs {
  if {abs([get_property $pin slack_min]) > 1e9} {
    incr untimed
  }
}
set scan_line "scan_en held at $scan_en_value; scan inputs without a hold check: $untimed of [llength $scan_inputs]"
if {$scan_en_value eq "1" && $untimed > 0} {
  utl::error FLW 969 "Mode $mode at the $corner corner: $untimed of [llength $scan_inputs] scan inputs have no hold\
    check although scan_en is held at 1 ($gate_line)."
}

# SUMMARY
set lines [list "Timing of gbu in mode $mode at the $corner corner" "database $database" \
  "parasitics $::env(HANDOFF_SPEF): $parasitics" "constraints $sdc, clocks propagated" $gate_line $scan_line ""]
lappend lines [format "%-6s %12s %12s %10s" check "worst ps" "TNS ps" failing]
set summary [format "%-6s %-8s" $mode $corner]
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  if {abs($worst) > 1e9} {
    utl::error FLW 967 "Mode $mode at the $corner corner has no constrained $check path."
  }
  lappend lines [format "%-6s %12.1f %12.1f %10d" $check $worst $total $failing]
  append summary [format "  %s WS %7.1f ps  TNS %9.1f ps  %5d failing" $check $worst $total $failing]
}

# WORST PATHS
set report $::env(HANDOFF_DIR)/timing_${mode}_$corner.rpt
set output [open $report w]
puts $output [join $lines "\n"]
puts $output "\nWorst setup paths, five in each path group\n"
close $output
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock -fields {slew cap} \
  -digits 1 >> $report
set output [open $report a]
puts $output "\nWorst hold paths, five in each path group\n"
close $output
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock -fields {slew cap} \
  -digits 1 >> $report

set output [open $::env(HANDOFF_DIR)/timing_${mode}_$corner.summary w]
puts $output $summary
close $output
puts [join $lines "\n"]
