# SCAN SHIFT SIMULATION
# The netlist and the chains are written afresh on every run, so that a new SCAN_ODB is never judged by an old
# netlist.
SCAN_ODB ?= $(FINAL_RESULTS)/6_final.odb
SCAN_BUILD = build/scan
SCAN_TIMEOUT = 600
SCAN_KIT_MODELS = $(addprefix $(KIT_VERILOG)/,asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)

# CELL MODELS
# Flops and latches get 20 ps from clock to output, because in zero delay a flop behind a deeper clock branch or
# a clock gate can take the new value of the flop before it. The timing-check gates are dropped, since no check
# runs without -gspecify and they took a quarter of the run time.
$(SCAN_BUILD)/cells.v: $(SCAN_KIT_MODELS) tests/scan_shift.mk
	@mkdir -p $(@D)
	for flavour in R L SL; do \
	  cat $(SCAN_KIT_MODELS) | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.02 (\2, /' \
	    -e '/\/\/ Additional timing gates/,/^\s*specify/{/^\s*specify/!d}'; \
	done > $@

# database, folder
define scan_shift_simulation
	@test -f $(1) || { echo "SCAN SHIFT FAIL: no database $(1)"; exit 1; }
	@mkdir -p $(2)
	set -o pipefail; SCAN_ODB=$(1) SCAN_NETLIST=$(2)/gbu.v SCAN_CHAINS=$(2)/chains.txt \
	  openroad -no_splash -threads 4 -exit tests/scan_shift/netlist.tcl 2>&1 | tee $(2)/netlist.log
	iverilog -g2012 -s scan_shift_tb -o $(2)/scan_shift.vvp tests/scan_shift/scan_shift_tb.v $(SCAN_BUILD)/cells.v \
	  tb/fakeregfile_128x64.v $(2)/gbu.v > $(2)/iverilog.log 2>&1 || { cat $(2)/iverilog.log; exit 1; }
endef

.PHONY: scan-shift scan-shift-selftest
scan-shift: $(SCAN_BUILD)/cells.v
	$(call scan_shift_simulation,$(SCAN_ODB),$(SCAN_BUILD)/design)
	set -o pipefail; timeout $(SCAN_TIMEOUT) vvp -n $(SCAN_BUILD)/design/scan_shift.vvp \
	  +chains=$(SCAN_BUILD)/design/chains.txt | tee $(SCAN_BUILD)/design/scan_shift.log || \
	  { echo "SCAN SHIFT FAIL: simulation ended with status $$?"; exit 1; }
	grep -q '^SCAN SHIFT PASS' $(SCAN_BUILD)/design/scan_shift.log

# SELF-TEST
# only chains 3, 8 and 16 fail
scan-shift-selftest: $(SCAN_BUILD)/cells.v
	@test -f $(SCAN_ODB) || { echo "SCAN SHIFT FAIL: no database $(SCAN_ODB)"; exit 1; }
	@mkdir -p $(SCAN_BUILD)/selftest
	SCAN_ODB=$(SCAN_ODB) SCAN_BROKEN_ODB=$(SCAN_BUILD)/selftest/broken.odb \
	  openroad -no_splash -threads 4 -exit tests/scan_shift/break_chain.tcl > $(SCAN_BUILD)/selftest/break_chain.log 2>&1 || \
	  { cat $(SCAN_BUILD)/selftest/break_chain.log; exit 1; }
	grep '^Chain' $(SCAN_BUILD)/selftest/break_chain.log
	$(call scan_shift_simulation,$(SCAN_BUILD)/selftest/broken.odb,$(SCAN_BUILD)/selftest)
	! timeout $(SCAN_TIMEOUT) vvp -n $(SCAN_BUILD)/selftest/scan_shift.vvp \
	  +chains=$(SCAN_BUILD)/selftest/chains.txt > $(SCAN_BUILD)/selftest/scan_shift.log
	cat $(SCAN_BUILD)/selftest/scan_shift.log
	grep -q '^SCAN SHIFT FAIL' $(SCAN_BUILD)/selftest/scan_shift.log
	test "$$(grep -c '^chain .* PASS$$' $(SCAN_BUILD)/selftest/scan_shift.log)" = 14
	grep -Eq '^chain +3 .* FAIL' $(SCAN_BUILD)/selftest/scan_shift.log
	grep -Eq '^chain +8 .* FAIL' $(SCAN_BUILD)/selftest/scan_shift.log
	grep -Eq '^chain +16 .* FAIL' $(SCAN_BUILD)/selftest/scan_shift.log
	@echo "SCAN SHIFT SELFTEST PASS"
