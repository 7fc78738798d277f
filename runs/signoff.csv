name,figure,value
weisshorn_rns,bench_cycles_per_coefficient,7
weisshorn_rns,bench_lanes,6
weisshorn_rns,bench_latency_cycles,20
weisshorn_rns,cell_area_um2,9254.31
weisshorn_rns,core_area_um2,29284.1
weisshorn_rns,cycles_per_coefficient_minus_lanes,1
weisshorn_rns,die_area_um2,30822.3
weisshorn_rns,excepted_endpoints,424
weisshorn_rns,exceptions,13
weisshorn_rns,hold_slack_ns,0.011721
weisshorn_rns,latency_cycles_minus_lanes,14
weisshorn_rns,max_delays_ns,0.943
weisshorn_rns,period_ns,0.943
weisshorn_rns,power_mw,75.272
weisshorn_rns,setup_slack_ns,0.058402
weisshorn_rns,synth_cells,50138
weisshorn_rns,timed_endpoints,84670
weisshorn_rns,wire_length_um,335225
weisshorn_rns_1250,bench_cycles_per_coefficient,7
weisshorn_rns_1250,bench_lanes,6
weisshorn_rns_1250,bench_latency_cycles,20
weisshorn_rns_1250,cell_area_um2,9495.74
weisshorn_rns_1250,core_area_um2,29284.1
weisshorn_rns_1250,cycles_per_coefficient_minus_lanes,1
weisshorn_rns_1250,die_area_um2,30822.3
weisshorn_rns_1250,excepted_endpoints,848
weisshorn_rns_1250,exceptions,13
weisshorn_rns_1250,hold_slack_ns,0.012204
weisshorn_rns_1250,latency_cycles_minus_lanes,14
weisshorn_rns_1250,max_delays_ns,1.743
weisshorn_rns_1250,period_ns,0.8
weisshorn_rns_1250,power_mw,85.2136
weisshorn_rns_1250,setup_slack_ns,0.037189
weisshorn_rns_1250,synth_cells,52306
weisshorn_rns_1250,timed_endpoints,103566
weisshorn_rns_1250,wire_length_um,336757
weisshorn_rns_1250_stall,bench_cycles_per_coefficient,7
weisshorn_rns_1250_stall,bench_lanes,6
weisshorn_rns_1250_stall,bench_latency_cycles,20
weisshorn_rns_1250_stall,cell_area_um2,9495.74
weisshorn_rns_1250_stall,core_area_um2,29284.1
weisshorn_rns_1250_stall,cycles_per_coefficient_minus_lanes,1
weisshorn_rns_1250_stall,die_area_um2,30822.3
weisshorn_rns_1250_stall,excepted_endpoints,856
weisshorn_rns_1250_stall,exceptions,13
weisshorn_rns_1250_stall,hold_slack_ns,0.012204
weisshorn_rns_1250_stall,latency_cycles_minus_lanes,14
weisshorn_rns_1250_stall,max_delays_ns,1.743
weisshorn_rns_1250_stall,period_ns,0.8
weisshorn_rns_1250_stall,power_mw,85.1997
weisshorn_rns_1250_stall,setup_slack_ns,0.037193
weisshorn_rns_1250_stall,synth_cells,52011
weisshorn_rns_1250_stall,timed_endpoints,103601
weisshorn_rns_1250_stall,wire_length_um,337833
weisshorn_rns_compact,bench_cycles_per_coefficient,7
weisshorn_rns_compact,bench_lanes,6
weisshorn_rns_compact,bench_latency_cycles,20
weisshorn_rns_compact,cell_area_um2,9034.35
weisshorn_rns_compact,core_area_um2,13762.4
weisshorn_rns_compact,cycles_per_coefficient_minus_lanes,1
weisshorn_rns_compact,die_area_um2,23618.6
weisshorn_rns_compact,excepted_endpoints,428
weisshorn_rns_compact,exceptions,13
weisshorn_rns_compact,hold_slack_ns,0.008786
weisshorn_rns_compact,latency_cycles_minus_lanes,14
weisshorn_rns_compact,max_delays_ns,0.943
weisshorn_rns_compact,period_ns,0.943
weisshorn_rns_compact,power_mw,60.0392
weisshorn_rns_compact,setup_slack_ns,0.050375
weisshorn_rns_compact,synth_cells,50025
weisshorn_rns_compact,timed_endpoints,84768
weisshorn_rns_compact,wire_length_um,305268
weisshorn_rns_stall,bench_cycles_per_coefficient,7
weisshorn_rns_stall,bench_lanes,6
weisshorn_rns_stall,bench_latency_cycles,20
weisshorn_rns_stall,cell_area_um2,9254.31
weisshorn_rns_stall,core_area_um2,29284.1
weisshorn_rns_stall,cycles_per_coefficient_minus_lanes,1
weisshorn_rns_stall,die_area_um2,30822.3
weisshorn_rns_stall,excepted_endpoints,428
weisshorn_rns_stall,exceptions,13
weisshorn_rns_stall,hold_slack_ns,0.011721
weisshorn_rns_stall,latency_cycles_minus_lanes,14
weisshorn_rns_stall,max_delays_ns,0.943
weisshorn_rns_stall,period_ns,0.943
weisshorn_rns_stall,power_mw,75.264
weisshorn_rns_stall,setup_slack_ns,0.058402
weisshorn_rns_stall,synth_cells,50292
weisshorn_rns_stall,timed_endpoints,84698
weisshorn_rns_stall,wire_length_um,336528
