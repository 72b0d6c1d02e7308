name,figure,value
ldec_slice,bench_cycles,8220
ldec_slice,bench_lat_occupancy_pct,50
ldec_slice,bench_sustained_rate_pct,99.9
ldec_slice,bench_window_cycles,6122
ldec_slice,bench_window_from_ns,38737.5
ldec_slice,bench_window_to_ns,46682.6
ldec_slice,cell_area_um2,7890.33
ldec_slice,core_area_um2,32724.5
ldec_slice,die_area_um2,34306.2
ldec_slice,excepted_endpoints,0
ldec_slice,exceptions,4
ldec_slice,hold_slack_ns,0.004996
ldec_slice,period_ns,1.2987
ldec_slice,power_mw,50.2882
ldec_slice,setup_slack_ns,0.112655
ldec_slice,synth_cells,38637
ldec_slice,timed_endpoints,53722
ldec_slice,wire_length_um,407025
ldec_slice_eco,bench_cycles,8220
ldec_slice_eco,bench_lat_occupancy_pct,50
ldec_slice_eco,bench_sustained_rate_pct,99.9
ldec_slice_eco,bench_window_cycles,6122
ldec_slice_eco,bench_window_from_ns,38737.5
ldec_slice_eco,bench_window_to_ns,46682.6
ldec_slice_eco,cell_area_um2,7921.65
ldec_slice_eco,core_area_um2,32724.5
ldec_slice_eco,die_area_um2,34306.2
ldec_slice_eco,eco_added_moved_pct,1.20652
ldec_slice_eco,eco_resized_pct,0
ldec_slice_eco,excepted_endpoints,0
ldec_slice_eco,exceptions,4
ldec_slice_eco,hold_slack_ns,0.00646
ldec_slice_eco,period_ns,1.25
ldec_slice_eco,power_mw,51.5226
ldec_slice_eco,setup_slack_ns,0.063956
ldec_slice_eco,synth_cells,44497
ldec_slice_eco,timed_endpoints,53722
ldec_slice_eco,wire_length_um,407247
ldec_slice_eco850,bench_cycles,8220
ldec_slice_eco850,bench_lat_occupancy_pct,50
ldec_slice_eco850,bench_sustained_rate_pct,99.9
ldec_slice_eco850,bench_window_cycles,6122
ldec_slice_eco850,bench_window_from_ns,38737.5
ldec_slice_eco850,bench_window_to_ns,46682.6
ldec_slice_eco850,cell_area_um2,7921.65
ldec_slice_eco850,core_area_um2,32724.5
ldec_slice_eco850,die_area_um2,34306.2
ldec_slice_eco850,eco_added_moved_pct,1.20652
ldec_slice_eco850,eco_resized_pct,0.0606633
ldec_slice_eco850,excepted_endpoints,0
ldec_slice_eco850,exceptions,4
ldec_slice_eco850,hold_slack_ns,0.00646
ldec_slice_eco850,period_ns,1.176
ldec_slice_eco850,power_mw,53.6239
ldec_slice_eco850,setup_slack_ns,0.030128
ldec_slice_eco850,synth_cells,44497
ldec_slice_eco850,timed_endpoints,53722
ldec_slice_eco850,wire_length_um,407245
ldec_top,bench_cycles,8220
ldec_top,bench_lat_occupancy_pct,50
ldec_top,bench_sustained_rate_pct,99.9
ldec_top,bench_window_cycles,6122
ldec_top,bench_window_from_ns,38737.5
ldec_top,bench_window_to_ns,46682.6
ldec_top,cell_area_um2,5862.71
ldec_top,core_area_um2,51029.1
ldec_top,die_area_um2,342982
ldec_top,excepted_endpoints,16
ldec_top,exceptions,8
ldec_top,hold_slack_ns,0.011624
ldec_top,max_delays_ns,11.2987
ldec_top,period_ns,1.2987
ldec_top,power_mw,414.163
ldec_top,setup_slack_ns,0.127731
ldec_top,synth_cells,25788
ldec_top,timed_endpoints,46578
ldec_top,wire_length_um,1.45894e+06
ldec_top_eco,bench_cycles,8220
ldec_top_eco,bench_lat_occupancy_pct,50
ldec_top_eco,bench_sustained_rate_pct,99.9
ldec_top_eco,bench_window_cycles,6122
ldec_top_eco,bench_window_from_ns,38737.5
ldec_top_eco,bench_window_to_ns,46682.6
ldec_top_eco,cell_area_um2,5863
ldec_top_eco,core_area_um2,51029.1
ldec_top_eco,die_area_um2,342982
ldec_top_eco,eco_added_moved_pct,0.0120534
ldec_top_eco,eco_resized_pct,0
ldec_top_eco,excepted_endpoints,16
ldec_top_eco,exceptions,8
ldec_top_eco,hold_slack_ns,0.011624
ldec_top_eco,max_delays_ns,11.25
ldec_top_eco,period_ns,1.25
ldec_top_eco,power_mw,424.49
ldec_top_eco,setup_slack_ns,0.079031
ldec_top_eco,synth_cells,41474
ldec_top_eco,timed_endpoints,46578
ldec_top_eco,wire_length_um,1.45895e+06
ldec_top_eco850,bench_cycles,8220
ldec_top_eco850,bench_lat_occupancy_pct,50
ldec_top_eco850,bench_sustained_rate_pct,99.9
ldec_top_eco850,bench_window_cycles,6122
ldec_top_eco850,bench_window_from_ns,38737.5
ldec_top_eco850,bench_window_to_ns,46682.6
ldec_top_eco850,cell_area_um2,5863
ldec_top_eco850,core_area_um2,51029.1
ldec_top_eco850,die_area_um2,342982
ldec_top_eco850,eco_added_moved_pct,0.0120534
ldec_top_eco850,eco_resized_pct,0.00964274
ldec_top_eco850,excepted_endpoints,16
ldec_top_eco850,exceptions,8
ldec_top_eco850,hold_slack_ns,0.011624
ldec_top_eco850,max_delays_ns,11.176
ldec_top_eco850,period_ns,1.176
ldec_top_eco850,power_mw,442.069
ldec_top_eco850,setup_slack_ns,0.041666
ldec_top_eco850,synth_cells,41474
ldec_top_eco850,timed_endpoints,46578
ldec_top_eco850,wire_length_um,1.45895e+06
