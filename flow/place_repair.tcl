# SETUP REPAIR
# Placement is the first stage with wires, so setup is repaired here, before the cells are legalized. Hold
# waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max -digits 1
report_tns -digits 1

# SUPPLIES
# Buffers and resized cells of this step join VDD and VSS.
global_connect
