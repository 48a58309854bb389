FLOW_BUILD ?= build/gbu
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/gbu/base

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command line. DFFHQx4 has no scan twin,
# SDFL and the negative-edge flops are never wanted, and clock gates come only from the RTL.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFL* SDFL* ICG*
FLOW_RTL ?= $(sort $(wildcard rtl/*.v))
# The global-route hook (flow/pre_grt.tcl) is set here rather than in flow/config_backend.mk, which the clock
# stage takes as an input; it is an input of the route stage.
FLOW_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) DONT_USE_CELLS='$(FLOW_DONT_USE)' VERILOG_FILES='$(FLOW_RTL)' \
  PRE_GLOBAL_ROUTE_TCL=flow/pre_grt.tcl

# STAGE INPUTS
# A stage runs again when the content of its inputs changes, not their time stamps. The stages run the flow's
# do- steps, which skip its own time stamp checks. Each make writes its own temporary file, since make ci runs
# two makes side by side.
FLOW_INPUTS_synth = $(FLOW_RTL) flow/config.mk constraints/gbu_flow.sdc constraints/gbu_func.sdc
FLOW_INPUTS_floorplan = flow/floorplan.tcl flow/scan_replace.tcl flow/macro_place.tcl flow/pins.tcl flow/pdn.tcl
FLOW_INPUTS_global_place = flow/global_place.tcl flow/connect_supplies.tcl flow/scan_stitch.tcl
FLOW_INPUTS_place = flow/place_repair.tcl
FLOW_INPUTS_cts = flow/config_backend.mk flow/pre_cts.tcl flow/post_cts.tcl flow/scan_reorder.tcl flow/useful_skew.tcl flow/scan_hold.tcl
FLOW_INPUTS_route = flow/pre_grt.tcl flow/hold_load.tcl
FLOW_INPUTS_final = flow/layer_rc.tcl

$(FLOW_BUILD)/stamps/%.sha: flow-inputs
	@mkdir -p $(@D)
	@new=$@.$$$$.new; (sha256sum $(FLOW_INPUTS_$*) /dev/null; echo '$(FLOW_DONT_USE)'$(if $(FLOW_SETTINGS_$*), && echo '$(FLOW_SETTINGS_$*)')) > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: flow-inputs
flow-inputs:

# STAGES
$(FLOW_BUILD)/synth.done: $(FLOW_BUILD)/stamps/synth.sha
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) synth
	touch $@

$(FLOW_BUILD)/floorplan.done: $(FLOW_BUILD)/synth.done $(FLOW_BUILD)/stamps/floorplan.sha
	$(FLOW_ORFS) clean_floorplan
	$(FLOW_ORFS) do-floorplan
	touch $@

$(FLOW_BUILD)/global_place.done: $(FLOW_BUILD)/floorplan.done $(FLOW_BUILD)/stamps/global_place.sha
	$(FLOW_ORFS) clean_place
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(FLOW_BUILD)/place.done: $(FLOW_BUILD)/global_place.done $(FLOW_BUILD)/stamps/place.sha
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(FLOW_BUILD)/cts.done: $(FLOW_BUILD)/place.done $(FLOW_BUILD)/stamps/cts.sha
	$(FLOW_ORFS) clean_cts
	$(FLOW_ORFS) do-cts
	touch $@

$(FLOW_BUILD)/grt.done: $(FLOW_BUILD)/cts.done $(FLOW_BUILD)/stamps/route.sha
	$(FLOW_ORFS) clean_route
	$(FLOW_ORFS) do-5_1_grt
	touch $@

# The two detailed routes, the base flow's and the ECO's, take about two thirds of make signoff's time, so they run
# on 12 threads and the other stages on the 8 that flow/config.mk gives. Each count is fixed, since the router's
# result depends on it.
ROUTE_THREADS = 12

$(FLOW_BUILD)/route.done: $(FLOW_BUILD)/grt.done
	$(FLOW_ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route
	$(FLOW_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(FLOW_BUILD)/final.done: $(FLOW_BUILD)/route.done $(FLOW_BUILD)/stamps/final.sha
	$(FLOW_ORFS) clean_finish
	$(FLOW_ORFS) do-finish
	$(FLOW_ORFS) do-gds
	touch $@

# ECO
# The last port-register skew, setup, hold and slew misses are mended on the routed database (flow/eco.tcl) in a
# flow variant of its own, with its own final report and GDS. Each step saves a database.
FLOW_INPUTS_eco = flow/eco.tcl flow/clock_sinks.tcl flow/hold_load.tcl constraints/gbu_func.sdc constraints/gbu_flow.sdc
# The ECO's settings count as its inputs too (the other stages take theirs from files).
FLOW_SETTINGS_eco = $(ECO_REROUTE_SETUP) $(ECO_SLEW_TO_VT) $(ECO_ROUTE_ALL_ABOVE) $(ECO_HOLD_MARGIN) $(ECO_HOLD_SETUP_KEEP) \
  $(ECO_HOLD_BRANCH_SHIFT) \
  $(ECO_CLOCK_SLEW) $(ECO_SPLIT_MARGIN) $(ECO_SPLIT_LOADS) $(ECO_SPLIT_WIRE) $(ECO_TAP_DISTANCE) $(ECO_TAP_INSIDE)
ECO_VARIANT ?= eco
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/gbu/$(ECO_VARIANT)
# The route step routes every net again from the guides when the clock and repair steps opened more than
# ECO_ROUTE_ALL_ABOVE nets, and otherwise only the opened nets, with the retries below for pins without access
# point. Incremental routes of this design, from 2,000 to 10,000 changed nets and their neighbours, stopped in
# the router's first to third iteration on a pin of an untouched net without access point (DRT-1231), each
# iteration taking 25 to 35 min over the whole die, while the full route takes about 2 h at 37 GB and ends clean.
# So any change is routed in full.
ECO_ROUTE_ALL_ABOVE ?= 0
# Setup misses are left to the threshold-voltage step (ECO_REROUTE_SETUP = 0), and so are pins over the slew
# limit by up to ECO_SLEW_TO_VT ps whose driver has an SLVT twin. That step mends them without new routing,
# while the full route that setup work in the clock and repair steps needs gives away what their repair
# estimated. The clock and repair steps then change the layout only for a port register outside its window, a
# hold miss, or a slew or load miss that a swap cannot mend; with no change, no net is routed again.
ECO_REROUTE_SETUP ?= 0
ECO_SLEW_TO_VT ?= 10
# Hold misses get buffers at their own pins up to ECO_HOLD_MARGIN ps of slack, where the endpoint keeps
# ECO_HOLD_SETUP_KEEP ps of setup. The margin covers part of the full route that follows, which draws every wire
# again, clock nets included.
ECO_HOLD_MARGIN ?= 10
ECO_HOLD_SETUP_KEEP ?= 10
# An endpoint between a free clock branch and a gated one is repaired to ECO_HOLD_BRANCH_SHIFT ps above that
# margin: the full route moved such links by up to 17 ps of hold at the fast corner, and links within one
# branch by up to 8 ps.
ECO_HOLD_BRANCH_SHIFT ?= 15
# A flip-flop whose clock slew at the slow corner is over ECO_CLOCK_SLEW ps gets a clock buffer of its own in the
# clock step, and after the route the SLVT twin of its leaf driver where it has one. The specification's limit is
# 60 ps at the typical corner, which reads about 0.92 of the slow corner's slew, and a full route has moved one
# pin's slow-corner slew by 10 ps.
ECO_CLOCK_SLEW ?= 50
# A signal net of ECO_SPLIT_LOADS loads or more whose slowest load comes within ECO_SPLIT_MARGIN ps of the
# kit's 320 ps slew limit is split in two, and so is a buffer's net whose wire adds ECO_SPLIT_WIRE ps to its
# driver's slew: the slew at the far loads of such a net follows the route's shape.
ECO_SPLIT_MARGIN ?= 50
ECO_SPLIT_LOADS ?= 8
ECO_SPLIT_WIRE ?= 180
# A late port register on an SLVT leaf takes its clock from a net of its branch within ECO_TAP_DISTANCE um, so
# that it lands ECO_TAP_INSIDE ps inside the port-register window: the full route has moved clock arrivals by 10
# to 17 ps.
ECO_TAP_DISTANCE ?= 25
ECO_TAP_INSIDE ?= 15
# ECO_SETUP_MARGIN (ps) is the repair's setup target, ECO_SKEW_GUARD (ps) is kept inside the port-register
# window, ECO_SKEW_CAPTURE (ps) is what the paths into a register keep when its clock is taken one buffer
# earlier, and the nets on the cells within ECO_NEIGHBOUR_HALO um of a changed cell are routed again.
ECO_ORFS = $(FLOW_ORFS) FLOW_VARIANT=$(ECO_VARIANT) ECO_BASE=../base ECO_SETUP_MARGIN=20 \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_SETUP_KEEP=$(ECO_HOLD_SETUP_KEEP) ECO_HOLD_BRANCH_SHIFT=$(ECO_HOLD_BRANCH_SHIFT) \
  ECO_SKEW_GUARD=5 ECO_SKEW_CAPTURE=100 ECO_NEIGHBOUR_HALO=1 ECO_ROUTE_ALL_ABOVE=$(ECO_ROUTE_ALL_ABOVE) \
  ECO_REROUTE_SETUP=$(ECO_REROUTE_SETUP) ECO_SLEW_TO_VT=$(ECO_SLEW_TO_VT) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
  ECO_SLEW_LIMIT=320 ECO_SPLIT_MARGIN=$(ECO_SPLIT_MARGIN) ECO_SPLIT_LOADS=$(ECO_SPLIT_LOADS) \
  ECO_SPLIT_WIRE=$(ECO_SPLIT_WIRE) ECO_TAP_DISTANCE=$(ECO_TAP_DISTANCE) ECO_TAP_INSIDE=$(ECO_TAP_INSIDE)

$(FLOW_BUILD)/$(ECO_VARIANT)_clock.done: $(FLOW_BUILD)/final.done $(FLOW_BUILD)/stamps/eco.sha
	rm -rf $(ECO_RESULTS) $(FLOW_BUILD)/logs/asap7/gbu/$(ECO_VARIANT) $(FLOW_BUILD)/reports/asap7/gbu/$(ECO_VARIANT)
	$(ECO_ORFS) ECO_STEP=clock CORNERS=slow run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_eco_clock
	touch $@

$(FLOW_BUILD)/$(ECO_VARIANT)_repair.done: $(FLOW_BUILD)/$(ECO_VARIANT)_clock.done
	$(ECO_ORFS) ECO_STEP=repair run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_eco_repair
	touch $@

# The route step is tried up to three times: a pin that the router finds without access point (DRT-1231) is
# listed in eco_route_reopen.txt, and the next attempt opens the nets around it too. Each attempt keeps its log.
# The routed database is kept as 5_eco_route.odb for the threshold-voltage step.
ECO_ROUTE_LOG = $(FLOW_BUILD)/logs/asap7/gbu/$(ECO_VARIANT)/5_eco_route.log
$(FLOW_BUILD)/$(ECO_VARIANT)_route.done: $(FLOW_BUILD)/$(ECO_VARIANT)_repair.done
	rm -f $(ECO_RESULTS)/eco_route_reopen.txt
	for attempt in 1 2 3; do \
	  if $(ECO_ORFS) ECO_STEP=route NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_eco_route; then break; fi; \
	  cp $(ECO_ROUTE_LOG) $(ECO_ROUTE_LOG:.log=_attempt$$attempt.log); \
	  pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_ROUTE_LOG)); \
	  if [ -z "$$pin" ] || [ $$attempt = 3 ]; then exit 1; fi; \
	  echo "$$pin" >> $(ECO_RESULTS)/eco_route_reopen.txt; \
	done
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/5_eco_route.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_eco_route.sdc
	touch $@

# The last setup misses on the routed layout go to SLVT twins of their cells (flow/eco_vt.tcl), and then the
# SLVT data cells that keep their margin go back to LVT twins (flow/eco_power.tcl). Both keep the routing. The
# final report and the GDS follow.
FLOW_INPUTS_eco_vt = flow/eco_vt.tcl flow/eco_power.tcl flow/spef.tcl flow/clock_sinks.tcl constraints/gbu_func.sdc
ECO_VT_MARGIN ?= 10
ECO_VT_SLEW_MARGIN ?= 25
# A swap may take an endpoint's setup slack down to 15 ps and its hold slack to 10 ps, or keep it where it was
# when it was already lower. Timing with both corners loaded reads setup about 1 ps better than sign-off.
ECO_POWER_SETUP_GUARD ?= 15
ECO_POWER_HOLD_GUARD ?= 10
ECO_POWER_SLEW_MARGIN ?= 25
# An endpoint already under its guard may lose up to ECO_POWER_TOLERANCE ps, while it stays positive.
ECO_POWER_TOLERANCE ?= 0.5
FLOW_SETTINGS_eco_vt = $(ECO_VT_MARGIN) $(ECO_VT_SLEW_MARGIN) $(ECO_POWER_SETUP_GUARD) $(ECO_POWER_HOLD_GUARD) \
  $(ECO_POWER_SLEW_MARGIN) $(ECO_POWER_TOLERANCE) $(ECO_CLOCK_SLEW)
$(FLOW_BUILD)/$(ECO_VARIANT).done: $(FLOW_BUILD)/$(ECO_VARIANT)_route.done $(FLOW_BUILD)/stamps/eco_vt.sha
	$(ECO_ORFS) ECO_VT_MARGIN=$(ECO_VT_MARGIN) ECO_VT_SLEW_MARGIN=$(ECO_VT_SLEW_MARGIN) run RUN_SCRIPT=flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_eco_vt
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/5_eco_vt.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_eco_vt.sdc
	$(ECO_ORFS) ECO_POWER_SETUP_GUARD=$(ECO_POWER_SETUP_GUARD) ECO_POWER_HOLD_GUARD=$(ECO_POWER_HOLD_GUARD) \
	  ECO_POWER_SLEW_MARGIN=$(ECO_POWER_SLEW_MARGIN) ECO_POWER_TOLERANCE=$(ECO_POWER_TOLERANCE) \
	  run RUN_SCRIPT=flow/eco_power.tcl RUN_LOG_NAME_STEM=5_eco_power
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
	touch $@

.PHONY: eco
eco: $(FLOW_BUILD)/$(ECO_VARIANT).done

# The layout that sign-off, the reports and the hand-off views take: the ECO's (signoff/gbu.toml names the same
# variant). FINAL_DONE is the stage that makes it.
FINAL_RESULTS = $(ECO_RESULTS)
FINAL_DONE = $(FLOW_BUILD)/$(ECO_VARIANT).done

# POWER FEED POINTS
# Built from the grid of the floorplan; sign-off holds the committed signoff/gbu_power.toml equal to it.
$(FLOW_BUILD)/power_sources.toml: $(FLOW_BUILD)/floorplan.done flow/power_sources.tcl
	SOURCES_ODB=$(FLOW_RESULTS)/2_floorplan.odb SOURCES_TOML=$@ openroad -no_splash -exit flow/power_sources.tcl

.PHONY: synth floorplan global-place place cts grt route final power-sources ci-place
power-sources: $(FLOW_BUILD)/power_sources.toml
synth: $(FLOW_BUILD)/synth.done
floorplan: $(FLOW_BUILD)/floorplan.done
global-place: $(FLOW_BUILD)/global_place.done
place: $(FLOW_BUILD)/place.done
cts: $(FLOW_BUILD)/cts.done
grt: $(FLOW_BUILD)/grt.done
route: $(FLOW_BUILD)/route.done
final: $(FLOW_BUILD)/final.done $(FLOW_BUILD)/power_sources.toml

# CHECKS
# Global placement, then its constraints, macros and supplies, and the floorplan and scan targets.
ci-place: $(FLOW_BUILD)/global_place.done
	$(FLOW_ORFS) run RUN_SCRIPT=flow/ci_check.tcl RUN_LOG_NAME_STEM=3_3_ci_check
	CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_3_check_floorplan

.PHONY: check-floorplan
check-floorplan: $(FLOW_BUILD)/place.done
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb $(FLOW_ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_check_floorplan
