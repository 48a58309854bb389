name,figure,value
gbu,bench_tuples_per_cycle,3.59
gbu,cell_area_um2,14300.3
gbu,cell_power_mw,16.4626
gbu,core_area_um2,40609.4
gbu,die_area_um2,42376.7
gbu,excepted_endpoints,1280
gbu,exceptions,16
gbu,hold_slack_ns,0.000763
gbu,max_delays_ns,1
gbu,period_ns,1
gbu,power_mw,91.9932
gbu,setup_slack_ns,0.000459
gbu,synth_cells,95975
gbu,timed_endpoints,64712
gbu,wire_length_um,821410
