name,figure,value
vlsu,bench_load_gbps,25.6
vlsu,bench_load_latency_cycles,6
vlsu,bench_store_gbps,25.6
vlsu,cell_area_um2,7563.21
vlsu,core_area_um2,16946.5
vlsu,die_area_um2,18162.8
vlsu,excepted_endpoints,2790
vlsu,exceptions,18
vlsu,hold_slack_ns,0.011448
vlsu,max_delays_ns,1.25
vlsu,period_ns,1.25
vlsu,power_mw,33.72
vlsu,setup_slack_ns,0.063713
vlsu,synth_cells,43407
vlsu,timed_endpoints,38635
vlsu,wire_length_um,435873
vlsu-eco1,bench_load_gbps,25.6
vlsu-eco1,bench_load_latency_cycles,6
vlsu-eco1,bench_store_gbps,25.6
vlsu-eco1,cell_area_um2,7565.04
vlsu-eco1,core_area_um2,16946.5
vlsu-eco1,die_area_um2,18162.8
vlsu-eco1,excepted_endpoints,2798
vlsu-eco1,exceptions,18
vlsu-eco1,hold_slack_ns,0.01139
vlsu-eco1,max_delays_ns,1.25
vlsu-eco1,period_ns,1.25
vlsu-eco1,power_mw,33.7246
vlsu-eco1,setup_slack_ns,0.06442
vlsu-eco1,synth_cells,43388
vlsu-eco1,timed_endpoints,38647
vlsu-eco1,wire_length_um,436141
vlsu-eco2,bench_load_gbps,25.6
vlsu-eco2,bench_load_latency_cycles,6
vlsu-eco2,bench_store_gbps,25.6
vlsu-eco2,cell_area_um2,7566.95
vlsu-eco2,core_area_um2,16946.5
vlsu-eco2,die_area_um2,18162.8
vlsu-eco2,excepted_endpoints,2802
vlsu-eco2,exceptions,18
vlsu-eco2,hold_slack_ns,0.011002
vlsu-eco2,max_delays_ns,1.25
vlsu-eco2,period_ns,1.25
vlsu-eco2,power_mw,33.1917
vlsu-eco2,setup_slack_ns,0.063567
vlsu-eco2,synth_cells,43756
vlsu-eco2,timed_endpoints,38647
vlsu-eco2,wire_length_um,437116
