name,figure,value
kamsack_lpm,bench_latency_max_cycles,108
kamsack_lpm,bench_latency_min_cycles,108
kamsack_lpm,bench_lookups_per_cycle,2
kamsack_lpm,bench_traffic_end_ns,6791.9
kamsack_lpm,bench_traffic_start_ns,4289.9
kamsack_lpm,cell_area_um2,1564.4
kamsack_lpm,core_area_um2,361215
kamsack_lpm,die_area_um2,363975
kamsack_lpm,excepted_endpoints,892
kamsack_lpm,exceptions,11
kamsack_lpm,hold_slack_ns,0.0054
kamsack_lpm,latency_spread_cycles,0
kamsack_lpm,max_delays_ns,0.8333
kamsack_lpm,period_ns,0.8333
kamsack_lpm,power_mw,501.743
kamsack_lpm,setup_slack_ns,0.148399
kamsack_lpm,synth_cells,6338
kamsack_lpm,timed_endpoints,14969
kamsack_lpm,wire_length_um,322042
kamsack_lpm_1300,bench_latency_max_cycles,108
kamsack_lpm_1300,bench_latency_min_cycles,108
kamsack_lpm_1300,bench_lookups_per_cycle,2
kamsack_lpm_1300,bench_traffic_end_ns,6791.9
kamsack_lpm_1300,bench_traffic_start_ns,4289.9
kamsack_lpm_1300,cell_area_um2,1564.4
kamsack_lpm_1300,core_area_um2,361215
kamsack_lpm_1300,die_area_um2,363975
kamsack_lpm_1300,excepted_endpoints,892
kamsack_lpm_1300,exceptions,11
kamsack_lpm_1300,hold_slack_ns,0.0054
kamsack_lpm_1300,latency_spread_cycles,0
kamsack_lpm_1300,max_delays_ns,0.7692
kamsack_lpm_1300,period_ns,0.7692
kamsack_lpm_1300,power_mw,539.699
kamsack_lpm_1300,setup_slack_ns,0.084299
kamsack_lpm_1300,synth_cells,6338
kamsack_lpm_1300,timed_endpoints,14969
kamsack_lpm_1300,wire_length_um,322042
lpm_slice,bench_latency_max_cycles,108
lpm_slice,bench_latency_min_cycles,108
lpm_slice,bench_lookups_per_cycle,2
lpm_slice,bench_traffic_end_ns,6791.9
lpm_slice,bench_traffic_start_ns,4289.9
lpm_slice,cell_area_um2,3540.08
lpm_slice,core_area_um2,27285.4
lpm_slice,die_area_um2,27285.4
lpm_slice,excepted_endpoints,0
lpm_slice,exceptions,2
lpm_slice,hold_slack_ns,0.005187
lpm_slice,period_ns,0.8333
lpm_slice,power_mw,61.9284
lpm_slice,setup_slack_ns,0.032057
lpm_slice,synth_cells,17300
lpm_slice,timed_endpoints,29492
lpm_slice,wire_length_um,204320
lpm_slice_1300,bench_latency_max_cycles,108
lpm_slice_1300,bench_latency_min_cycles,108
lpm_slice_1300,bench_lookups_per_cycle,2
lpm_slice_1300,bench_traffic_end_ns,6791.9
lpm_slice_1300,bench_traffic_start_ns,4289.9
lpm_slice_1300,cell_area_um2,3540.08
lpm_slice_1300,core_area_um2,27285.4
lpm_slice_1300,die_area_um2,27285.4
lpm_slice_1300,excepted_endpoints,0
lpm_slice_1300,exceptions,2
lpm_slice_1300,hold_slack_ns,0.005187
lpm_slice_1300,period_ns,0.7692
lpm_slice_1300,power_mw,66.5615
lpm_slice_1300,setup_slack_ns,0.012057
lpm_slice_1300,synth_cells,17300
lpm_slice_1300,timed_endpoints,29492
lpm_slice_1300,wire_length_um,204320
