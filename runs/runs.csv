run,netlist,threads,stage_reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc_count,cell_area_um2,utilization_pct,ir_vdd_mv,ir_vss_mv,record
fp-01,development netlist,4,floorplan (stopped in pdn),,,,,,,,,,fp-01.rst
place-01,build/synth/rxc.v (10592 flops),4,detailed placement,-567.44,-4664383.97,-13.80,not routed,not run,7388,48.1,,,place-01.rst
place-02,build/synth/rxc.v (10592 flops),4,detailed placement,not recorded,not recorded,not recorded,not routed,not run,,48.3,46.24,32.39,ir-01.rst
place-03,build/synth/rxc.v (10592 flops),4,detailed placement,-85.96,-2453.44,-10.97,not routed,not run,,48.1,37.16,57.57,ir-01.rst
place-04,build/synth/rxc.v (10592 flops),8,detailed placement,92.35,0.00,-10.52,not routed,not run,7235,47.7,48.96,54.14,place-04.rst
place-05,build/synth/rxc.v (10592 flops),4,detailed placement,74.54,0.00,-10.53,not routed,not run,7285,47.9,62.78,33.25,place-04.rst
