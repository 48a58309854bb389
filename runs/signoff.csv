name,figure,value
gbu,bench_tuples_per_cycle,3.59
gbu,cell_area_um2,14541.5
gbu,cell_power_mw,16.72
gbu,core_area_um2,40609.4
gbu,die_area_um2,42376.7
gbu,excepted_endpoints,1288
gbu,exceptions,15
gbu,hold_slack_ns,0.008122
gbu,max_delays_ns,1
gbu,period_ns,1
gbu,power_mw,92.2535
gbu,setup_slack_ns,0.004971
gbu,synth_cells,97907
gbu,timed_endpoints,80156
gbu,wire_length_um,830498
