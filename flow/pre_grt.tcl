# HOLD AT THE LOAD PIN BEFORE REPAIR
# The stage's repair_timing_helper is wrapped so that hold_load_fix runs first, on global-route parasitics.
source flow/hold_load.tcl
rename repair_timing_helper gbu_repair_timing_helper
proc repair_timing_helper {args} {
  hold_load_fix $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN)
  gbu_repair_timing_helper {*}$args
}
