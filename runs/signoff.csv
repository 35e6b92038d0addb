name,figure,value
mre_top,bench_cycles_per_copy,3
mre_top,bench_first_copy_cycles,11
mre_top,cell_area_um2,660979
mre_top,core_area_um2,5.59262e+06
mre_top,die_area_um2,5.7132e+06
mre_top,excepted_endpoints,4
mre_top,exceptions,6
mre_top,hold_slack_ns,0.147013
mre_top,max_delays_ns,5
mre_top,period_ns,12.207
mre_top,power_mw,96.6434
mre_top,setup_slack_ns,1.51926
mre_top,synth_cells,37261
mre_top,timed_endpoints,52740
mre_top,wire_length_um,3.71689e+06
mre_top_eco,bench_cycles_per_copy,3
mre_top_eco,bench_first_copy_cycles,11
mre_top_eco,cell_area_um2,661418
mre_top_eco,core_area_um2,5.59262e+06
mre_top_eco,die_area_um2,5.7132e+06
mre_top_eco,eco_changed_share,0.00201868
mre_top_eco,excepted_endpoints,4
mre_top_eco,exceptions,6
mre_top_eco,hold_slack_ns,0.147983
mre_top_eco,max_delays_ns,5
mre_top_eco,period_ns,12.207
mre_top_eco,power_mw,97.2281
mre_top_eco,setup_slack_ns,1.36305
mre_top_eco,synth_cells,37261
mre_top_eco,timed_endpoints,52740
mre_top_eco,wire_length_um,3.71818e+06
mre_top_fast,bench_cycles_per_copy,3
mre_top_fast,bench_first_copy_cycles,11
mre_top_fast,cell_area_um2,671189
mre_top_fast,copies_per_us,34.1333
mre_top_fast,core_area_um2,5.59262e+06
mre_top_fast,die_area_um2,5.7132e+06
mre_top_fast,excepted_endpoints,4
mre_top_fast,exceptions,6
mre_top_fast,hold_slack_ns,0.156991
mre_top_fast,max_delays_ns,5
mre_top_fast,period_ns,9.76562
mre_top_fast,power_mw,86.8131
mre_top_fast,setup_slack_ns,0.709278
mre_top_fast,synth_cells,37355
mre_top_fast,timed_endpoints,52793
mre_top_fast,wire_length_um,3.93732e+06
mre_top_fix,bench_cycles_per_copy,3
mre_top_fix,bench_first_copy_cycles,11
mre_top_fix,cell_area_um2,661418
mre_top_fix,core_area_um2,5.59262e+06
mre_top_fix,die_area_um2,5.7132e+06
mre_top_fix,excepted_endpoints,4
mre_top_fix,exceptions,6
mre_top_fix,hold_slack_ns,0.147983
mre_top_fix,max_delays_ns,5
mre_top_fix,period_ns,12.207
mre_top_fix,power_mw,97.2339
mre_top_fix,setup_slack_ns,1.36305
mre_top_fix,synth_cells,37404
mre_top_fix,timed_endpoints,52745
mre_top_fix,wire_length_um,3.72078e+06
mre_top_wide,bench_cycles_per_copy,3
mre_top_wide,bench_first_copy_cycles,11
mre_top_wide,cell_area_um2,678043
mre_top_wide,copies_per_us,27.3067
mre_top_wide,core_area_um2,5.58596e+06
mre_top_wide,die_area_um2,5.7122e+06
mre_top_wide,die_aspect,2
mre_top_wide,excepted_endpoints,4
mre_top_wide,exceptions,6
mre_top_wide,hold_slack_ns,0.159503
mre_top_wide,max_delays_ns,5
mre_top_wide,period_ns,12.207
mre_top_wide,power_mw,69.7155
mre_top_wide,setup_slack_ns,1.68959
mre_top_wide,synth_cells,36734
mre_top_wide,timed_endpoints,52793
mre_top_wide,wire_length_um,3.70958e+06
