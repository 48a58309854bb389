# PER-BANK TABLE
# Latency from the latency bench log and setup slack from the bank slack report, with the banks' macro positions
# from the DEF written beside the database that the report timed. Run make latency and make report-bank-slack first;
# the table fails on a missing input or a report of another layout rather than running them, since the slack
# report loads the SPEF.
BANK_TABLE_LAYOUT ?= $(REPORT_ODB:.odb=.def)
BANK_TABLE_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
BANK_TABLE_DOC ?= doc/bank_figures.rst
# the run that built the layout, named in the table; change it with the layout
BANK_TABLE_RUN ?= run 16

.PHONY: bank-table
bank-table:
	python3 flow/bank_table.py --latency $(SIM_BUILD)/latency.log --slack $(REPORT_DIR)/bank_slack.rpt \
	  --layout $(BANK_TABLE_LAYOUT) --lef $(BANK_TABLE_LEF) --run '$(BANK_TABLE_RUN)' --output $(BANK_TABLE_DOC)
