# CLOCK TREE
# The tree's own repair is replaced by one after the SDC is read again (post_cts.tcl).
export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export GBU_FLOW_SDC = constraints/gbu_flow.sdc
# SLVT buffers above the leaves keep the insertion about 65 ps lower than LVT. The leaves, which carry most of
# the tree's load, are LVT BUFx12, and no dummy loads are added: together they take about 2.2 mW off the tree
# on the workload, as estimated after the tree, for 4 ps more insertion at SS. CTS_ARGS replaces the flow's own
# arguments, so they are repeated here.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list "$(CTS_BUF_LIST)" -dont_use_dummy_load \
  -sink_clustering_buffer BUFx12_ASAP7_75t_L
export SCAN_REORDER_WINDOW = 64
# Scan links get hold buffers up to this slack (ps, fast corner, placement estimate) before timing repair
# (flow/scan_hold.tcl). Links between neighbours on one leaf have 15 to 35 ps, and a margin of 35 ps would
# buffer nearly all of them; local links move only a few ps from global route to the extracted layout.
export SCAN_HOLD_MARGIN = 10
# Hold margin of timing repair from the tree on, in place of config.mk's 20 ps, at which most scan links
# between neighbours start under the margin and the repair stalls. The input ports get 10 ps more in the
# flow's constraints (flow/post_cts.tcl).
export HOLD_SLACK_MARGIN = 10
export USEFUL_SKEW_MARGIN = 0
export USEFUL_SKEW_CAPTURE = 100
export USEFUL_SKEW_LEVELS = 3

# REPAIR MARGINS
# The clock-gate enables lose 12 to 28 ps of setup from global route to the extracted layout, while other
# paths gain about 9 ps on average.
export SETUP_SLACK_MARGIN = 30
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = flow/layer_rc.tcl
