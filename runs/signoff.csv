name,figure,value
lpm_slice,bench_latency_max_cycles,108
lpm_slice,bench_latency_min_cycles,108
lpm_slice,bench_lookups_per_cycle,2
lpm_slice,bench_traffic_end_ns,6776
lpm_slice,bench_traffic_start_ns,4274
lpm_slice,cell_area_um2,3834.23
lpm_slice,core_area_um2,27285.4
lpm_slice,die_area_um2,27285.4
lpm_slice,excepted_endpoints,0
lpm_slice,exceptions,2
lpm_slice,hold_slack_ns,0.002886
lpm_slice,period_ns,0.8333
lpm_slice,power_mw,62.451
lpm_slice,setup_slack_ns,0.008728
lpm_slice,synth_cells,17200
lpm_slice,timed_endpoints,29492
lpm_slice,wire_length_um,213984
