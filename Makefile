SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG = signoff/gbu.toml
SIGNOFF_JOBS ?= 8
RTL = $(sort $(wildcard rtl/*.v))
SIM_BUILD = build/sim
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: all lint bench mutants coverage function latency early ci signoff clean reset-xsim
all: bench latency place

include flow/flow.mk
include tests/reset_xsim.mk
include tests/scan_shift.mk
include flow/reports.mk
include flow/image.mk
include flow/views.mk
include flow/pin_order.mk
include flow/handoff_reports.mk
include flow/bank_table.mk
include flow/power_table.mk

# CELL MODELS
# The LVT models are renamed copies of the RVT ones, since the kit ships Verilog for its RVT cells only.
$(SIM_BUILD)/asap7_seq_lvt.v: $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# RTL CHECKS
lint: $(SIM_BUILD)/asap7_seq_lvt.v
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module gbu tests/lint.vlt $(RTL) tb/fakeregfile_128x64.v $<

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants -j $(SIGNOFF_JOBS)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage -j $(SIGNOFF_JOBS)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(SIGNOFF_JOBS)

# LATENCY BENCH
# It runs outside sign-off because it probes the bank write strobes inside the design.
$(SIM_BUILD)/latency/Vgbu_latency_tb: $(RTL) tb/fakeregfile_128x64.v tb/gbu_model.sv tb/gbu_latency_tb.sv $(SIM_BUILD)/asap7_seq_lvt.v
	verilator --binary --timing -j 4 -Wno-fatal --top-module gbu_latency_tb -Mdir $(SIM_BUILD)/latency \
	  $(RTL) tb/fakeregfile_128x64.v $(SIM_BUILD)/asap7_seq_lvt.v tb/gbu_model.sv tb/gbu_latency_tb.sv > $(SIM_BUILD)/latency.build.log

latency: $(SIM_BUILD)/latency/Vgbu_latency_tb
	$< +period_ns=1 | tee $(SIM_BUILD)/latency.log
	grep -q '^LATENCY PASS' $(SIM_BUILD)/latency.log

# EARLY SIGN-OFF ON THE PLACED DESIGN
early: $(FLOW_BUILD)/global_place.done
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early -j $(SIGNOFF_JOBS)

# SIGN-OFF
# The figures that --record writes to runs/signoff.csv are committed with the run's record, and signoff run
# --release compares its own with them.
signoff: final eco power-sources scan-shift reports pin-order-check latency reset-xsim
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/full -j $(SIGNOFF_JOBS)

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

clean:
	rm -rf build/*
