# HAND-OFF REPORTS
# Timing of each mode at each corner and the static IR drop of both rails, on the final database with its SPEF,
# into $(HANDOFF_DIR). Every corner is an openroad session of its own. The summaries hold one line for each mode
# and corner, and for each rail and corner.
HANDOFF_ODB = $(FINAL_RESULTS)/6_final.odb
HANDOFF_SPEF = $(HANDOFF_ODB:.odb=.spef)
HANDOFF_RUN = $(HANDOFF_ENV) && HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_DIR=$(HANDOFF_DIR)
TIMING_CORNERS = $(VIEW_CORNERS)
# typical, as sign-off judges the drop, and slow, the corner of the specification's clock
IR_CORNERS = typical slow

.PHONY: timing-reports ir-report
timing-reports: handoff-settings
	rm -f $(HANDOFF_DIR)/timing_*
	for mode in $(VIEW_MODES); do \
	  for corner in $(TIMING_CORNERS); do \
	    $(HANDOFF_RUN) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	      $(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/logs/timing_$${mode}_$$corner.log flow/timing_report.tcl || exit 1; \
	  done; \
	done
	{ echo "Timing of $(HANDOFF_ODB) with its SPEF, clocks propagated (flow/timing_report.tcl, make timing-reports)"; \
	  cat $(foreach mode,$(VIEW_MODES),$(foreach corner,$(TIMING_CORNERS),$(HANDOFF_DIR)/timing_$(mode)_$(corner).summary)); \
	} > $(HANDOFF_DIR)/timing_summary.txt
	cat $(HANDOFF_DIR)/timing_summary.txt

# A short excerpt of the timing reports for a run's record: each mode and corner's summary with its worst setup and
# worst hold path (scripts/timing_excerpt.py, which names the run in the file it writes)
TIMING_EXCERPT_RUN ?= run 16
TIMING_EXCERPT ?= runs/16_timing_excerpt.txt
.PHONY: timing-excerpt
timing-excerpt:
	python3 scripts/timing_excerpt.py $(HANDOFF_DIR) '$(TIMING_EXCERPT_RUN)' $(TIMING_EXCERPT)

# The workload's activity and sign-off's figures come from the sign-off run of the same build folder
IR_SIGNOFF_DIR ?= build/signoff/full
ir-report: handoff-settings
	rm -f $(HANDOFF_DIR)/ir_*
	for corner in $(IR_CORNERS); do \
	  $(HANDOFF_RUN) IR_CORNER=$$corner IR_SIGNOFF_DIR=$(IR_SIGNOFF_DIR) \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/logs/ir_$$corner.log flow/ir_report.tcl || exit 1; \
	done
	{ echo "Static IR drop of $(HANDOFF_ODB) (psm, flow/ir_report.tcl, make ir-report). It judges nothing:"; \
	  echo "sign-off's ir check judges the specification's limit, on the workload at typical."; \
	  echo "workload: the activity of sign-off's workload run, $(IR_SIGNOFF_DIR)/activity/activity.tcl"; \
	  echo "default:  the timer's default activity on constraints/gbu_func.sdc"; \
	  echo "signoff:  sign-off's ir check, from $(IR_SIGNOFF_DIR)/report.json"; \
	  echo "In both cases each register file draws its Liberty power plus the specification's macro power, as in"; \
	  echo "sign-off. Feed points of signoff/gbu_power.toml as points, M8 and M9 resistance of flow/layer_rc.tcl."; \
	  echo ""; \
	  echo "case      rail corner    drop mV  drop %  supply  power mW   worst pin"; \
	  cat $(foreach corner,$(IR_CORNERS),$(HANDOFF_DIR)/ir_$(corner).summary) $(HANDOFF_DIR)/ir_signoff.summary; \
	} > $(HANDOFF_DIR)/ir_summary.txt
	cat $(HANDOFF_DIR)/ir_summary.txt
