# FOUR-STATE RESET SIMULATION
# The "sorry" that iverilog prints for the kit cells' ifnone edge paths is harmless, since specify blocks are not
# simulated without -gspecify.
XSIM_BUILD = build/xsim
XSIM_RTL ?= $(RTL)

$(XSIM_BUILD)/reset_xsim.vvp: tests/reset_xsim_tb.v $(XSIM_RTL) tb/fakeregfile_128x64.v $(SIM_BUILD)/asap7_seq_lvt.v
	@mkdir -p $(@D)
	iverilog -g2012 -s reset_xsim_tb -o $@ $^

.PHONY: reset-xsim
reset-xsim: $(XSIM_BUILD)/reset_xsim.vvp
	set -o pipefail; vvp -n $< +order=together | tee $(XSIM_BUILD)/together.log
	set -o pipefail; vvp -n $< +order=together +result_ready | tee $(XSIM_BUILD)/together_ready.log
	set -o pipefail; vvp -n $< +order=minimum | tee $(XSIM_BUILD)/minimum.log
	set -o pipefail; vvp -n $< +order=minimum +result_ready | tee $(XSIM_BUILD)/minimum_ready.log
	grep -q '^PASS' $(XSIM_BUILD)/together.log
	grep -q '^PASS' $(XSIM_BUILD)/together_ready.log
	grep -q '^PASS' $(XSIM_BUILD)/minimum.log
	grep -q '^PASS' $(XSIM_BUILD)/minimum_ready.log
