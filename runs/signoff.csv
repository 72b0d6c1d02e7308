name,figure,value
ldec_slice,bench_cycles,8220
ldec_slice,bench_lat_occupancy_pct,50
ldec_slice,bench_sustained_rate_pct,99.9
ldec_slice,bench_window_cycles,6122
ldec_slice,bench_window_from_ns,38721.9
ldec_slice,bench_window_to_ns,46667
ldec_slice,cell_area_um2,7827.52
ldec_slice,core_area_um2,31371.5
ldec_slice,die_area_um2,32920.5
ldec_slice,excepted_endpoints,0
ldec_slice,exceptions,4
ldec_slice,hold_slack_ns,0.00429
ldec_slice,period_ns,1.2987
ldec_slice,power_mw,50.1387
ldec_slice,setup_slack_ns,0.099293
ldec_slice,synth_cells,38806
ldec_slice,timed_endpoints,53714
ldec_slice,wire_length_um,406201
