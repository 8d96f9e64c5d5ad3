name,figure,value
rxc,bench_cycles_per_packet,5.996
rxc,bench_latency_cycles,58
rxc,bench_workload_end_ns,24688.1
rxc,bench_workload_start_ns,12748.1
rxc,cell_area_um2,7851.48
rxc,core_area_um2,38015.4
rxc,die_area_um2,39199.9
rxc,excepted_endpoints,2298
rxc,exceptions,25
rxc,hold_slack_ns,0.009185
rxc,max_delays_ns,13.75
rxc,period_ns,1.25
rxc,power_mw,114.994
rxc,setup_slack_ns,0.080681
rxc,synth_cells,39462
rxc,timed_endpoints,55729
rxc,wire_length_um,465359
