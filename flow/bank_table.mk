# PER-BANK TABLE
# The table fails on a missing input or a report of another layout rather than running make latency and make
# report-bank-slack itself, since the slack report loads the SPEF.
BANK_TABLE_LAYOUT ?= $(REPORT_ODB:.odb=.def)
BANK_TABLE_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
BANK_TABLE_DOC ?= doc/bank_figures.rst
# run that built the layout
BANK_TABLE_RUN ?= run 16

.PHONY: bank-table
bank-table:
	python3 flow/bank_table.py --latency $(SIM_BUILD)/latency.log --slack $(REPORT_DIR)/bank_slack.rpt \
	  --layout $(BANK_TABLE_LAYOUT) --lef $(BANK_TABLE_LEF) --run '$(BANK_TABLE_RUN)' --output $(BANK_TABLE_DOC)
