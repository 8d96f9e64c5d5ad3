name,figure,value
rxc,bench_cycles_per_packet,5.996
rxc,bench_latency_cycles,58
rxc,bench_workload_end_ns,25409.4
rxc,bench_workload_start_ns,13468.4
rxc,cell_area_um2,7896.53
rxc,core_area_um2,38015.4
rxc,die_area_um2,39199.9
rxc,excepted_endpoints,2276
rxc,exceptions,27
rxc,hold_slack_ns,0.011458
rxc,max_delays_ns,13.75
rxc,period_ns,1.25
rxc,power_mw,73.7131
rxc,setup_slack_ns,0.197933
rxc,synth_cells,39677
rxc,timed_endpoints,56154
rxc,wire_length_um,476656
