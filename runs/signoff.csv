name,figure,value
mre_top,bench_cycles_per_copy,3
mre_top,bench_first_copy_cycles,11
mre_top,cell_area_um2,641089
mre_top,core_area_um2,5.59262e+06
mre_top,die_area_um2,5.7132e+06
mre_top,excepted_endpoints,4
mre_top,exceptions,6
mre_top,hold_slack_ns,0.155298
mre_top,max_delays_ns,5
mre_top,period_ns,12.207
mre_top,power_mw,96.6599
mre_top,setup_slack_ns,1.50267
mre_top,synth_cells,37261
mre_top,timed_endpoints,52740
mre_top,wire_length_um,3.70189e+06
