# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
# Reset bypass on. scan_en is left free, so that its paths to the scan enables and clock gates are timed, and
# every clock gate passes the clock. The functional paths are then timed as well, at the shift period.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while the chains shift.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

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

# CLK PORTS
# with chains 0 to 15
set clk_inputs [get_ports {rst_n scan_en test_mode tuple_valid tuple_key[*] tuple_value[*] tuple_mask[*] tuple_last result_ready}]
lappend clk_inputs {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay -max 2000 {*}$outside $clk_inputs
set_input_delay -min 0 {*}$outside $clk_inputs
set clk_outputs [get_ports {tuple_ready result_valid result_data[*] result_last}]
lappend clk_outputs {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay -max 2000 {*}$outside $clk_outputs
set_output_delay -min 0 {*}$outside $clk_outputs

# PCLK PORTS
# with chain 16
set pclk_inputs [get_ports {presetn paddr[*] psel penable pwrite pwdata[*] scan_in[16]}]
set_input_delay -max 2000 {*}$apb_outside $pclk_inputs
set_input_delay -min 0 {*}$apb_outside $pclk_inputs
set pclk_outputs [get_ports {prdata[*] pready pslverr irq scan_out[16]}]
set_output_delay -max 2000 {*}$apb_outside $pclk_outputs
set_output_delay -min 0 {*}$apb_outside $pclk_outputs

# CROSSINGS
# The functional data inputs of the registers stay timed while shifting, so the pclk to clk handshake data keeps
# its one clk period bound from normal operation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The clk to pclk status handshake keeps the same bound. It starts at the clk registers, because scan_en, which is
# referred to clk, is timed to the pclk registers as well, with both clocks in phase while shifting.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks pclk]
# Asynchronous clocks, no hold check.
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks pclk]
