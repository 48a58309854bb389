source constraints/gbu_func.sdc

# TEST PINS
# The flow leaves scan_en free, so that the shift paths get hold repair too. It arrives with the clock edge and
# gets the whole cycle, because its tree to some 15,000 scan enables takes most of a 1 GHz cycle. Sign-off times
# it in shift mode with its 2 ns budget, for setup and hold, to the pclk registers too, which here are across the
# crossing's bound. test_mode stays low, since it only selects the reset bypass, which shift mode leaves idle
# with the resets held inactive.
unset_case_analysis [get_ports scan_en]
set_input_delay -max 0 {*}$outside [get_ports scan_en]
set_input_delay -min 0 {*}$outside [get_ports scan_en]
