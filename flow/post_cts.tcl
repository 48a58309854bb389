# CLOCK ROOT
# One buffer at the clk pin drives both branches that the tree builder made, the registers' and the clock
# gates', so the pin's own load stays small and the two branches part after a shared cell.
set clock_pin [[ord::get_db_block] findBTerm clk]
set pin_box [[lindex [$clock_pin getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
set root_y [expr {[$pin_box yMin] / 1000.0 - 3.0}]
insert_buffer -net clk -buffer_cell BUFx12_ASAP7_75t_SL -location [list $root_x $root_y] -buffer_name clkroot \
  -net_name clk_root
puts "Clock root buffer clkroot at ($root_x, $root_y) um"

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which exists only once the tree is
# built, so the SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(GBU_FLOW_SDC)
# INPUT HOLD MARGIN
# The input ports lose up to 13 ps of hold from global route to the extracted layout, more than the repair's
# 10 ps margin, so the flow sees the stream and chain inputs 10 ps earlier than the specification's minimum.
# Later stages take this from the SDC that this stage writes; sign-off reads the mode SDCs as committed.
set_input_delay -min -10 {*}$outside $tuple_inputs
set_input_delay -min -10 {*}$outside [get_ports result_ready]
set_input_delay -min -10 {*}$outside $clk_chain_inputs
set_input_delay -min -10 {*}$apb_outside [get_ports {scan_in[16]}]
estimate_parasitics -placement
report_clock_latency -clocks clk

# USEFUL SKEW
source flow/useful_skew.tcl
useful_skew

# SCAN ORDER
# After the useful skew, so that the order follows the moved registers' clock too. A register clocked three
# buffers early that feeds a later flop's scan input leaves a hold miss that repair cannot mend.
source flow/scan_reorder.tcl
estimate_parasitics -placement

# HOLD ON THE SCAN LINKS
source flow/scan_hold.tcl
scan_hold_fix

# REPAIR
# The new scan connections may be long, so slew and load come first.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
