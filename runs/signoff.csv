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
