name,figure,value
voqtx,bench_gbps,404.8
voqtx,bench_slot_latency,11
voqtx,bench_window_end_ns,19347.5
voqtx,bench_window_start_ns,8986.3
voqtx,cell_area_um2,15640
voqtx,core_area_um2,37550.4
voqtx,die_area_um2,38582.6
voqtx,synth_cells,81534
