name,figure,value
pebble_trk,bench_cycles_per_region,48
pebble_trk,bench_frame_end_ns,217690
pebble_trk,bench_frame_start_ns,165057
pebble_trk,bench_latency_cycles,10
pebble_trk,bench_passes,6
pebble_trk,bench_track_end_ns,217682
pebble_trk,bench_track_start_ns,194965
pebble_trk,cell_area_um2,931342
pebble_trk,core_area_um2,3.64607e+06
pebble_trk,cycles_per_pass,8
pebble_trk,die_area_um2,3.71432e+06
pebble_trk,excepted_endpoints,3160
pebble_trk,exceptions,15
pebble_trk,hold_slack_ns,0.076721
pebble_trk,max_delays_ns,47.3
pebble_trk,period_ns,7.3
pebble_trk,power_mw,47.0876
pebble_trk,setup_slack_ns,0.428486
pebble_trk,synth_cells,39841
pebble_trk,timed_endpoints,57059
pebble_trk,wire_length_um,4.88612e+06
pebble_trk_eco,bench_cycles_per_region,48
pebble_trk_eco,bench_frame_end_ns,217690
pebble_trk_eco,bench_frame_start_ns,165057
pebble_trk_eco,bench_latency_cycles,10
pebble_trk_eco,bench_passes,6
pebble_trk_eco,bench_track_end_ns,217682
pebble_trk_eco,bench_track_start_ns,194965
pebble_trk_eco,cell_area_um2,871384
pebble_trk_eco,core_area_um2,3.64607e+06
pebble_trk_eco,cycles_per_pass,8
pebble_trk_eco,die_area_um2,3.71432e+06
pebble_trk_eco,excepted_endpoints,3106
pebble_trk_eco,exceptions,15
pebble_trk_eco,hold_slack_ns,0.091899
pebble_trk_eco,max_delays_ns,47.3
pebble_trk_eco,period_ns,7.3
pebble_trk_eco,power_mw,47.2508
pebble_trk_eco,setup_slack_ns,0.513369
pebble_trk_eco,synth_cells,37592
pebble_trk_eco,timed_endpoints,51857
pebble_trk_eco,wire_length_um,4.57779e+06
