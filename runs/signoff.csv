name,figure,value
pld_lane,bench_decode_width,2
pld_lane,bench_engine_postings_per_kcycle,15844
pld_lane,bench_idle_cycles,2400
pld_lane,bench_idle_from_ns,1035.01
pld_lane,bench_idle_to_ns,2748.61
pld_lane,bench_skip_cycles,17
pld_lane,bench_workload_from_ns,1158.54
pld_lane,bench_workload_to_ns,4014.54
pld_lane,cell_area_um2,6572.46
pld_lane,core_area_um2,30357.7
pld_lane,die_area_um2,31218.5
pld_lane,excepted_endpoints,0
pld_lane,exceptions,2
pld_lane,hold_slack_ns,0.009805
pld_lane,period_ns,0.714
pld_lane,power_mw,81.5987
pld_lane,setup_slack_ns,0.016652
pld_lane,synth_cells,40428
pld_lane,timed_endpoints,32300
pld_lane,wire_length_um,405792
pld_top,bench_decode_width,2
pld_top,bench_engine_postings_per_kcycle,15844
pld_top,bench_idle_cycles,2400
pld_top,bench_idle_from_ns,1035.01
pld_top,bench_idle_to_ns,2748.61
pld_top,bench_skip_cycles,17
pld_top,bench_workload_from_ns,1158.54
pld_top,bench_workload_to_ns,4014.54
pld_top,cell_area_um2,8297.16
pld_top,core_area_um2,85041.3
pld_top,die_area_um2,342263
pld_top,engine_rate_per_width,7922
pld_top,excepted_endpoints,166
pld_top,exceptions,15
pld_top,hold_slack_ns,0.007765
pld_top,max_delays_ns,0.714
pld_top,period_ns,0.714
pld_top,power_mw,694.069
pld_top,setup_slack_ns,0.024892
pld_top,synth_cells,35922
pld_top,timed_endpoints,77845
pld_top,wire_length_um,1.34195e+06
pld_top_eco,bench_decode_width,2
pld_top_eco,bench_engine_postings_per_kcycle,15844
pld_top_eco,bench_idle_cycles,2400
pld_top_eco,bench_idle_from_ns,1035.01
pld_top_eco,bench_idle_to_ns,2748.61
pld_top_eco,bench_payload_wait_cycles,2
pld_top_eco,bench_skip_cycles,17
pld_top_eco,bench_workload_from_ns,1158.54
pld_top_eco,bench_workload_to_ns,4014.54
pld_top_eco,cell_area_um2,8414.85
pld_top_eco,core_area_um2,85041.3
pld_top_eco,die_area_um2,342263
pld_top_eco,engine_rate_per_width,7922
pld_top_eco,excepted_endpoints,166
pld_top_eco,exceptions,15
pld_top_eco,hold_slack_ns,0.005717
pld_top_eco,max_delays_ns,0.714
pld_top_eco,period_ns,0.714
pld_top_eco,power_mw,695.858
pld_top_eco,setup_slack_ns,0.024604
pld_top_eco,synth_cells,35700
pld_top_eco,timed_endpoints,77992
pld_top_eco,wire_length_um,1.34712e+06
