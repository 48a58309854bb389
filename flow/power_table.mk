# POWER BREAKDOWN
# The power of a signed-off layout on the workload by figure, unit, cell class, Vt, clock network, clock gating
# and the flow's added cells (scripts/power_table.py), from that layout's sign-off folder and the flow's netlists.
# flow/report_power.tcl adds every cell's power at the typical and the slow corner, on sign-off's extracted
# parasitics and toggle rates, with the flip-flops' clock pins separated. Another build's layout is given by
# POWER_SIGNOFF and POWER_RESULTS; the record names POWER_RUN.
POWER_SIGNOFF ?= build/signoff/full
POWER_RESULTS ?= $(FLOW_BUILD)/results/asap7/gbu
POWER_DIR ?= build/power
POWER_RUN ?= run 16
POWER_TABLE ?= runs/16_power_breakdown.rst
# corner and sign-off's parasitics of that corner
POWER_CORNERS = typical:TT slow:SS

.PHONY: power-sessions power-table
power-sessions: handoff-settings
	@mkdir -p $(POWER_DIR)
	for pair in $(POWER_CORNERS); do \
	  corner=$${pair%:*} && $(HANDOFF_ENV) && POWER_CORNER=$$corner \
	    POWER_ODB=$(POWER_RESULTS)/$(ECO_VARIANT)/6_final.odb POWER_SPEF=$(POWER_SIGNOFF)/parasitics/$${pair#*:}.spef \
	    POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl POWER_MACRO_LIB=$(POWER_SIGNOFF)/power/macro0.lib \
	    POWER_DIR=$(POWER_DIR) openroad -no_splash -threads 4 -exit -log $(POWER_DIR)/power_$$corner.log \
	    flow/report_power.tcl || exit 1; \
	done

power-table: power-sessions
	$(HANDOFF_ENV) && python3 scripts/power_table.py --report $(POWER_SIGNOFF)/report.json \
	  --instances $(POWER_SIGNOFF)/power/instances.tsv --activity $(POWER_SIGNOFF)/activity/activity.tcl \
	  --run-log $(POWER_SIGNOFF)/activity/run.log \
	  --netlist $(POWER_RESULTS)/$(ECO_VARIANT)/6_final.v --base-netlist $(POWER_RESULTS)/base/6_final.v \
	  --synthesis $(POWER_RESULTS)/base/1_2_yosys.v --liberty $$TYPICAL_LIB_FILES \
	  --typical $(POWER_DIR)/power_typical.tsv --slow $(POWER_DIR)/power_slow.tsv --run '$(POWER_RUN)' \
	  --output $(POWER_TABLE)
