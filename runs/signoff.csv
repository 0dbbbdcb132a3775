name,figure,value
voqtx,bench_gbps,404.8
voqtx,bench_slot_latency,11
voqtx,bench_window_end_ns,19347.5
voqtx,bench_window_start_ns,8986.3
voqtx,cell_area_um2,15762.2
voqtx,core_area_um2,37550.4
voqtx,die_area_um2,38582.6
voqtx,excepted_endpoints,556
voqtx,exceptions,8
voqtx,hold_slack_ns,0.008155
voqtx,max_delays_ns,1.25
voqtx,period_ns,1.25
voqtx,power_mw,19.1377
voqtx,setup_slack_ns,0.029175
voqtx,standard_cell_power_mw,5.16108
voqtx,synth_cells,81446
voqtx,timed_endpoints,88240
voqtx,wire_length_um,779490
voqtx_900,bench_gbps,404.8
voqtx_900,bench_slot_latency,11
voqtx_900,bench_window_end_ns,17212.6
voqtx_900,bench_window_start_ns,7995.3
voqtx_900,cell_area_um2,16887.4
voqtx_900,core_area_um2,37550.4
voqtx_900,die_area_um2,38582.6
voqtx_900,excepted_endpoints,560
voqtx_900,exceptions,9
voqtx_900,grade_gbps,455.446
voqtx_900,hold_slack_ns,0.006557
voqtx_900,max_delays_ns,1.361
voqtx_900,period_ns,1.111
voqtx_900,power_mw,21.796
voqtx_900,setup_slack_ns,0.028786
voqtx_900,standard_cell_power_mw,6.15167
voqtx_900,synth_cells,86876
voqtx_900,timed_endpoints,88312
voqtx_900,wire_length_um,856343
voqtx_eco,bench_gbps,404.8
voqtx_eco,bench_slot_latency,11
voqtx_eco,bench_window_end_ns,19347.5
voqtx_eco,bench_window_start_ns,8986.3
voqtx_eco,cell_area_um2,15762.2
voqtx_eco,core_area_um2,37550.4
voqtx_eco,die_area_um2,38582.6
voqtx_eco,excepted_endpoints,556
voqtx_eco,exceptions,8
voqtx_eco,hold_slack_ns,0.008155
voqtx_eco,max_delays_ns,1.25
voqtx_eco,period_ns,1.25
voqtx_eco,power_mw,19.2032
voqtx_eco,setup_slack_ns,0.029175
voqtx_eco,standard_cell_power_mw,5.2266
voqtx_eco,synth_cells,81446
voqtx_eco,timed_endpoints,88238
voqtx_eco,wire_length_um,779500
