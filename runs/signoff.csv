name,figure,value
rxc,bench_cycles_per_packet,5.996
rxc,bench_latency_cycles,58
rxc,bench_workload_end_ns,25409.4
rxc,bench_workload_start_ns,13468.4
rxc,cell_area_um2,7995.19
rxc,core_area_um2,38015.4
rxc,die_area_um2,39199.9
rxc,excepted_endpoints,2276
rxc,exceptions,27
rxc,hold_slack_ns,0.012507
rxc,max_delays_ns,13.75
rxc,period_ns,1.25
rxc,power_mw,73.9968
rxc,setup_slack_ns,0.141386
rxc,synth_cells,39928
rxc,timed_endpoints,56154
rxc,wire_length_um,483906
rxc_1000,bench_cycles_per_packet,5.996
rxc_1000,bench_latency_cycles,58
rxc_1000,bench_workload_end_ns,21510.5
rxc_1000,bench_workload_start_ns,11957.8
rxc_1000,cell_area_um2,8281.66
rxc_1000,core_area_um2,38015.4
rxc_1000,die_area_um2,39199.9
rxc_1000,excepted_endpoints,2276
rxc_1000,exceptions,27
rxc_1000,hold_slack_ns,0.013208
rxc_1000,max_delays_ns,13.5
rxc_1000,period_ns,1
rxc_1000,power_mw,92.2183
rxc_1000,setup_slack_ns,0.018374
rxc_1000,synth_cells,39628
rxc_1000,timed_endpoints,56154
rxc_1000,wire_length_um,479049
rxc_1000_eco1,bench_cycles_per_packet,5.996
rxc_1000_eco1,bench_latency_cycles,59
rxc_1000_eco1,bench_workload_end_ns,21510.5
rxc_1000_eco1,bench_workload_start_ns,11957.8
rxc_1000_eco1,cell_area_um2,8340.01
rxc_1000_eco1,core_area_um2,38015.4
rxc_1000_eco1,die_area_um2,39199.9
rxc_1000_eco1,excepted_endpoints,2292
rxc_1000_eco1,exceptions,27
rxc_1000_eco1,hold_slack_ns,0.008329
rxc_1000_eco1,max_delays_ns,13.5
rxc_1000_eco1,period_ns,1
rxc_1000_eco1,power_mw,93.1283
rxc_1000_eco1,setup_slack_ns,0.05083
rxc_1000_eco1,synth_cells,39874
rxc_1000_eco1,timed_endpoints,56314
rxc_1000_eco1,wire_length_um,547667
rxc_eco1,bench_cycles_per_packet,5.996
rxc_eco1,bench_latency_cycles,59
rxc_eco1,bench_workload_end_ns,25409.4
rxc_eco1,bench_workload_start_ns,13468.4
rxc_eco1,cell_area_um2,7896.64
rxc_eco1,core_area_um2,38015.4
rxc_eco1,die_area_um2,39199.9
rxc_eco1,excepted_endpoints,2292
rxc_eco1,exceptions,27
rxc_eco1,hold_slack_ns,0.007404
rxc_eco1,max_delays_ns,13.75
rxc_eco1,period_ns,1.25
rxc_eco1,power_mw,73.9819
rxc_eco1,setup_slack_ns,0.194564
rxc_eco1,synth_cells,39568
rxc_eco1,timed_endpoints,56314
rxc_eco1,wire_length_um,491976
