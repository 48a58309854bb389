source constraints/gbu_func.sdc

# TEST PINS
# The flow leaves scan_en free, so that the shift paths get hold repair too. It arrives with the clock edge and
# gets the whole cycle, because its tree to some 15,000 scan enables takes most of a 1 GHz cycle. Sign-off times
# it in shift mode, with its 2 ns budget against each clock, for setup and hold. It is timed against pclk here
# as well, for the hold of chain 16 and the pclk clock gates, and each delay reaches only its own clock's
# registers, as in shift mode. test_mode stays low, since it only selects the reset bypass, which shift mode
# leaves idle with the resets held inactive.
unset_case_analysis [get_ports scan_en]
set_input_delay -max 0 {*}$outside [get_ports scan_en]
set_input_delay -min 0 {*}$outside [get_ports scan_en]
set_input_delay -max 0 {*}$apb_outside -add_delay [get_ports scan_en]
set_input_delay -min 0 {*}$apb_outside -add_delay [get_ports scan_en]
# scan_en is timed against the clock of each register that it reaches, so its delay on the other clock starts
# no crossing.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
