# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
# shift and reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register file takes 10% on each side, since it has only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# budgets from mean arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# TUPLE STREAM (clk)
set tuple_inputs [get_ports {tuple_valid tuple_key[*] tuple_value[*] tuple_mask[*] tuple_last}]
set_input_delay -max 650 {*}$outside $tuple_inputs
set_input_delay -min 0 {*}$outside $tuple_inputs
set_output_delay -max 650 {*}$outside [get_ports tuple_ready]
set_output_delay -min 0 {*}$outside [get_ports tuple_ready]

# RESULT STREAM (clk)
set_input_delay -max 450 {*}$outside [get_ports result_ready]
set_input_delay -min 0 {*}$outside [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data[*] result_last}]
set_output_delay -max 450 {*}$outside $result_outputs
set_output_delay -min 0 {*}$outside $result_outputs

# APB (pclk)
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay -max 5000 {*}$apb_outside $apb_inputs
set_input_delay -min 0 {*}$apb_outside $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_output_delay -max 5000 {*}$apb_outside $apb_outputs
set_output_delay -min 0 {*}$apb_outside $apb_outputs

# SCAN CHAINS
# The scan ports keep half a period of their chain's clock, so that the first and last flop of each chain stay
# timed. They carry no data while scan_en is low, and shift mode holds them to their own budget.
set clk_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay -max 500 {*}$outside $clk_chain_inputs
set_input_delay -min 0 {*}$outside $clk_chain_inputs
set clk_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay -max 500 {*}$outside $clk_chain_outputs
set_output_delay -min 0 {*}$outside $clk_chain_outputs
# chain 16 on pclk
set_input_delay -max 5000 {*}$apb_outside [get_ports {scan_in[16]}]
set_input_delay -min 0 {*}$apb_outside [get_ports {scan_in[16]}]
set_output_delay -max 5000 {*}$apb_outside [get_ports {scan_out[16]}]
set_output_delay -min 0 {*}$apb_outside [get_ports {scan_out[16]}]

# RESETS
# Each asynchronous reset is referred to its own clock, so that the reset synchronizer inputs count as timed.
set_input_delay 0 {*}$outside [get_ports rst_n]
set_input_delay 0 {*}$apb_outside [get_ports presetn]
# A synchronizer takes its input at any time, but the input must still settle within one clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS
# Commands and configuration cross from pclk to clk behind a request and acknowledge handshake, so the data only
# has to settle within one clk period of the synchronized request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Status and counters return from clk to pclk by the same handshake, with the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous clocks, no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
