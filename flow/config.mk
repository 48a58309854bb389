export DESIGN_NAME = gbu
export DESIGN_NICKNAME = gbu
export PLATFORM = asap7

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard rtl/*.v))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/gbu_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# ABC_AREA selects the script that maps for delay on this design. It makes the 64-bit accumulate paths about
# 90 ps shorter at the floorplan than the default script, for 3% more cell area and less SLVT.
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = flow/pins.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = flow/pdn.tcl
# frozen outline from floorplan.tcl
export DIE_AREA = 0 0 225.504 187.920
export CORE_AREA = 2.16 2.16 223.344 185.760
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/global_place.tcl
export POST_RESIZE_TCL = flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/connect_supplies.tcl
export HOLD_SLACK_MARGIN = 20

export NUM_CORES = 8

# LATER STAGES
# Their settings sit in a file of their own, so that a change to them does not run synthesis again.
include flow/config_backend.mk
