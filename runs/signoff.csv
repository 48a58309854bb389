name,figure,value
gbu,bench_tuples_per_cycle,3.59
gbu,cell_area_um2,14429.2
gbu,core_area_um2,40609.4
gbu,die_area_um2,42376.7
gbu,excepted_endpoints,1276
gbu,exceptions,16
gbu,hold_slack_ns,0.005898
gbu,max_delays_ns,1
gbu,period_ns,1
gbu,power_mw,98.7392
gbu,setup_slack_ns,0.008058
gbu,synth_cells,95246
gbu,timed_endpoints,64582
gbu,wire_length_um,819490
