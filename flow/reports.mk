REPORT_ODB ?= $(FINAL_RESULTS)/6_final.odb
REPORT_SPEF ?= $(REPORT_ODB:.odb=.spef)
REPORT_DIR ?= $(FLOW_BUILD)/reports/own

# REPORT_SPEF= for placement estimates
REPORT_RUN = set -a && . $(REPORT_DIR)/flow.env && set +a && REPORT_ODB=$(REPORT_ODB) REPORT_SPEF=$(REPORT_SPEF) \
  REPORT_DIR=$(REPORT_DIR) openroad -no_splash -threads 4 -exit

.PHONY: reports report-settings report-utilization report-vt report-clock-slow report-clock-fast report-bank-slack
reports: report-utilization report-vt report-clock-slow report-clock-fast report-bank-slack

# flow settings for the reports
report-settings:
	@mkdir -p $(REPORT_DIR)
	$(FLOW_ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-CORE_AREA print-DIE_AREA print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-MIN_CLK_ROUTING_LAYER \
	  | sed -n 's/^\([A-Z_]*\): \(.*\)$$/\1="\2"/p' > $(REPORT_DIR)/flow.env

report-utilization: report-settings
	$(REPORT_RUN) -log $(REPORT_DIR)/utilization.log flow/report_utilization.tcl

report-vt: report-settings
	$(REPORT_RUN) -log $(REPORT_DIR)/vt.log flow/report_vt.tcl

report-clock-slow report-clock-fast: report-clock-%: report-settings
	export REPORT_CORNER=$* && $(REPORT_RUN) -log $(REPORT_DIR)/clock_$*.log flow/report_clock.tcl

report-bank-slack: report-settings
	$(REPORT_RUN) -log $(REPORT_DIR)/bank_slack.log flow/report_bank_slack.tcl

# CORRELATION
# sessions per database and corner
CORRELATION_GRT_ODB ?= $(dir $(REPORT_ODB))5_1_grt.odb
CORRELATION_WINDOW ?= 150
CORRELATION_FILES = $(foreach run,grt_slow final_slow grt_fast final_fast,$(REPORT_DIR)/correlation_$(run).txt)
.PHONY: report-correlation
report-correlation: report-settings
	for stage in grt final; do for corner in slow fast; do \
	  odb=$(REPORT_ODB); [ $$stage = grt ] && odb=$(CORRELATION_GRT_ODB); \
	  set -a && . $(REPORT_DIR)/flow.env && set +a && CORRELATION_ODB=$$odb CORRELATION_STAGE=$$stage \
	    CORRELATION_CORNER=$$corner CORRELATION_WINDOW=$(CORRELATION_WINDOW) \
	    CORRELATION_OUT=$(REPORT_DIR)/correlation_$${stage}_$$corner.txt \
	    openroad -no_splash -threads 4 -exit -log $(REPORT_DIR)/correlation_$${stage}_$$corner.log \
	    flow/report_correlation.tcl || exit 1; \
	done; done
	python3 flow/correlation.py $(CORRELATION_FILES) $(REPORT_DIR)/correlation.rpt
