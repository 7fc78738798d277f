name,figure,value
weisshorn_rns,bench_cycles_per_coefficient,7
weisshorn_rns,bench_lanes,6
weisshorn_rns,bench_latency_cycles,20
weisshorn_rns,cell_area_um2,8987.65
weisshorn_rns,core_area_um2,29284.1
weisshorn_rns,cycles_per_coefficient_minus_lanes,1
weisshorn_rns,die_area_um2,30822.3
weisshorn_rns,excepted_endpoints,426
weisshorn_rns,exceptions,10
weisshorn_rns,hold_slack_ns,0.009893
weisshorn_rns,latency_cycles_minus_lanes,14
weisshorn_rns,max_delays_ns,0.943
weisshorn_rns,period_ns,0.943
weisshorn_rns,power_mw,74.3275
weisshorn_rns,setup_slack_ns,0.054972
weisshorn_rns,synth_cells,50138
weisshorn_rns,timed_endpoints,37791
weisshorn_rns,wire_length_um,328067
