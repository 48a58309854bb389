# scan chains by placement
source flow/scan_stitch.tcl

# supplies of the new buffers
source flow/connect_supplies.tcl
