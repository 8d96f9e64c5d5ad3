name,figure,value
rxc,bench_cycles_per_packet,5.996
rxc,bench_latency_cycles,58
rxc,bench_workload_end_ns,25409.4
rxc,bench_workload_start_ns,13468.4
rxc,cell_area_um2,7818.26
rxc,core_area_um2,38015.4
rxc,die_area_um2,39199.9
rxc,excepted_endpoints,2236
rxc,exceptions,25
rxc,hold_slack_ns,0.009982
rxc,max_delays_ns,13.75
rxc,period_ns,1.25
rxc,power_mw,114.889
rxc,setup_slack_ns,0.087777
rxc,synth_cells,39537
rxc,timed_endpoints,56049
rxc,wire_length_um,475942
