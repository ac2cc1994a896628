name,figure,value
kamsack_lpm,bench_latency_max_cycles,108
kamsack_lpm,bench_latency_min_cycles,108
kamsack_lpm,bench_lookups_per_cycle,2
kamsack_lpm,bench_traffic_end_ns,6776
kamsack_lpm,bench_traffic_start_ns,4274
kamsack_lpm,cell_area_um2,1523.55
kamsack_lpm,core_area_um2,361215
kamsack_lpm,die_area_um2,363975
kamsack_lpm,excepted_endpoints,892
kamsack_lpm,exceptions,11
kamsack_lpm,hold_slack_ns,0.005663
kamsack_lpm,latency_spread_cycles,0
kamsack_lpm,max_delays_ns,0.833
kamsack_lpm,period_ns,0.8333
kamsack_lpm,power_mw,502.289
kamsack_lpm,setup_slack_ns,0.13389
kamsack_lpm,synth_cells,6239
kamsack_lpm,timed_endpoints,14891
kamsack_lpm,wire_length_um,320325
lpm_slice,bench_latency_max_cycles,108
lpm_slice,bench_latency_min_cycles,108
lpm_slice,bench_lookups_per_cycle,2
lpm_slice,bench_traffic_end_ns,6776
lpm_slice,bench_traffic_start_ns,4274
lpm_slice,cell_area_um2,3548.8
lpm_slice,core_area_um2,27285.4
lpm_slice,die_area_um2,27285.4
lpm_slice,excepted_endpoints,0
lpm_slice,exceptions,2
lpm_slice,hold_slack_ns,0.005167
lpm_slice,period_ns,0.8333
lpm_slice,power_mw,62.0325
lpm_slice,setup_slack_ns,0.027396
lpm_slice,synth_cells,17238
lpm_slice,timed_endpoints,29492
lpm_slice,wire_length_um,208087
