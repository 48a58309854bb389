source constraints/gbu_func.sdc

# TEST PINS
# The flow leaves scan_en free, so that the shift paths get hold repair too. It takes the chain ports' budget of
# half a clk period. test_mode stays low: it only selects the reset bypass, which shift mode leaves idle with
# the resets held inactive.
unset_case_analysis [get_ports scan_en]
set_input_delay -max 500 {*}$outside [get_ports scan_en]
set_input_delay -min 0 {*}$outside [get_ports scan_en]
