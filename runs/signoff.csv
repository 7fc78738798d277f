name,figure,value
weisshorn_rns,bench_cycles_per_coefficient,7
weisshorn_rns,bench_lanes,6
weisshorn_rns,bench_latency_cycles,20
weisshorn_rns,cell_area_um2,9116.47
weisshorn_rns,core_area_um2,29284.1
weisshorn_rns,cycles_per_coefficient_minus_lanes,1
weisshorn_rns,die_area_um2,30822.3
weisshorn_rns,excepted_endpoints,428
weisshorn_rns,exceptions,13
weisshorn_rns,hold_slack_ns,0.008144
weisshorn_rns,latency_cycles_minus_lanes,14
weisshorn_rns,max_delays_ns,0.943
weisshorn_rns,period_ns,0.943
weisshorn_rns,power_mw,50.5733
weisshorn_rns,setup_slack_ns,0.045453
weisshorn_rns,synth_cells,50239
weisshorn_rns,timed_endpoints,84977
weisshorn_rns,wire_length_um,333992
weisshorn_rns_1250,bench_cycles_per_coefficient,7
weisshorn_rns_1250,bench_lanes,6
weisshorn_rns_1250,bench_latency_cycles,20
weisshorn_rns_1250,cell_area_um2,9301.41
weisshorn_rns_1250,core_area_um2,29284.1
weisshorn_rns_1250,cycles_per_coefficient_minus_lanes,1
weisshorn_rns_1250,die_area_um2,30822.3
weisshorn_rns_1250,excepted_endpoints,856
weisshorn_rns_1250,exceptions,13
weisshorn_rns_1250,hold_slack_ns,0.009456
weisshorn_rns_1250,latency_cycles_minus_lanes,14
weisshorn_rns_1250,max_delays_ns,1.743
weisshorn_rns_1250,period_ns,0.8
weisshorn_rns_1250,power_mw,55.5907
weisshorn_rns_1250,setup_slack_ns,0.026197
weisshorn_rns_1250,synth_cells,52013
weisshorn_rns_1250,timed_endpoints,103935
weisshorn_rns_1250,wire_length_um,342304
weisshorn_rns_compact,bench_cycles_per_coefficient,7
weisshorn_rns_compact,bench_lanes,6
weisshorn_rns_compact,bench_latency_cycles,20
weisshorn_rns_compact,cell_area_um2,9083.5
weisshorn_rns_compact,core_area_um2,13762.4
weisshorn_rns_compact,cycles_per_coefficient_minus_lanes,1
weisshorn_rns_compact,die_area_um2,23618.6
weisshorn_rns_compact,excepted_endpoints,428
weisshorn_rns_compact,exceptions,13
weisshorn_rns_compact,hold_slack_ns,0.009397
weisshorn_rns_compact,latency_cycles_minus_lanes,14
weisshorn_rns_compact,max_delays_ns,0.943
weisshorn_rns_compact,period_ns,0.943
weisshorn_rns_compact,power_mw,50.1049
weisshorn_rns_compact,setup_slack_ns,0.056109
weisshorn_rns_compact,synth_cells,50239
weisshorn_rns_compact,timed_endpoints,84977
weisshorn_rns_compact,wire_length_um,317713
