run,netlist,threads,stage_reached,wns_ss_ps,tns_ss_ps,hold_ss_ps,wns_ff_ps,tns_ff_ps,hold_ff_ps,overflow,drc_count,cell_area_um2,utilization_pct,ir_vdd_mv,ir_vss_mv,record
fp-01,development netlist,4,floorplan (stopped in pdn),,,,,,,,,,,,,fp-01.rst
place-01,build/synth/rxc.v (10592 flops),4,detailed placement,-567.44,-4664383.97,-13.80 (both corners),not split,not split,not split,not routed,not run,7388,48.1,,,place-01.rst
place-02,build/synth/rxc.v (10592 flops),4,detailed placement,not recorded,not recorded,not recorded,not split,not split,not split,not routed,not run,,48.3,46.24,32.39,ir-01.rst
place-03,build/synth/rxc.v (10592 flops),4,detailed placement,-85.96,-2453.44,-10.97 (both corners),not split,not split,not split,not routed,not run,,48.1,37.16,57.57,ir-01.rst
place-04,build/synth/rxc.v (10592 flops),8,detailed placement,92.35,0.00,-10.52 (both corners),not split,not split,not split,not routed,not run,7235,47.7,48.96,54.14,place-04.rst
place-05,build/synth/rxc.v (10592 flops),4,detailed placement,74.54,0.00,-10.53 (both corners),not split,not split,not split,not routed,not run,7285,47.9,62.78,33.25,place-04.rst
ir-02,place-05 database (10592 flops),4,power grid rebuilt on the placed database,,,,,,,not routed,not run,7285,47.9,25.0,24.6,ir-02.rst
route-01,build/synth/rxc.v sha256 2d14b961 (39725 cells),8,detailed route (27 markers) and fill stopped,+30.2 (global route),0.00,+9.99 (both corners after the tree),,,,55 gcell edges over adjusted capacity with free tracks,27,,,29.6 (after tree),31.0 (after tree),route-01.rst
route-02,build/synth/rxc.v sha256 2d14b961 (39725 cells),8,GDS,+68.6,0.00,+9.5,+293.1,0.00,+1.3,65 gcell edges over adjusted capacity with free tracks,0,7323,48.4,29.1 (after tree),31.0 (after tree),route-02.rst
route-03,build/synth/rxc.v sha256 2d14b961 (39725 cells),8,GDS and sign-off slack (pass),+44.5,0.00,+21.2,+271.1,0.00,+3.9,62 gcell edges over adjusted capacity with free tracks,0,7796,49.5,29.5 (after tree),31.5 (after tree),route-03.rst
eco-01,route-03 final database,4,one ECO round (not streamed),+39.4 (worst of both),0.00,+15.4 (worst of both),,,,not reported,0,,,,,route-03.rst
route-04,build/synth/rxc.v sha256 57ef76a6 (39319 cells),8,GDS (database lost to a rebuild),+74.4,0.00,+20.9,+298.5,0.00,+8.8,5 gcell edges over adjusted capacity with free tracks,0,7756,49.4,,,route-05.rst
route-05,build/synth/rxc.v sha256 57ef76a6 (39319 cells) with constraints/rxc.sdc sha256 01a005ad,8,GDS and partial sign-off (slack and electrical fail),+36.5,0.00,+2.6 (sign-off -3.7),+259.3,0.00,+13.2,9 gcell edges over adjusted capacity with free tracks,0,7850,49.7,31.9 (after tree),30.9 (after tree),route-05.rst
eco-05,route-05 final database,4,one ECO round (not streamed),+41.9 (worst of both),0.00,+13.9 (worst of both),,,,not reported,0,,,,,route-05.rst
route-06,build/synth/rxc.v sha256 57ef76a6 (39319 cells) with constraints/rxc.sdc sha256 01a005ad,8,GDS (route-05 with scan buffers renamed),+36.5,0.00,+2.6,+259.3,0.00,+13.2,9 gcell edges over adjusted capacity with free tracks,0,7850,49.7,,,route-05.rst
route-07,build/synth/rxc.v sha256 57ef76a6 (39319 cells) with constraints/rxc.sdc sha256 01a005ad,8,GDS and partial sign-off (ir fails),+67.0,0.00,+28.9,+293.4,0.00,+11.1,8 gcell edges over adjusted capacity with free tracks,0,7723,49.4,31.9 (after tree) and 27.5 (sign-off),31.0 (after tree) and 26.8 (sign-off),route-07.rst
eco-07,route-07 final database,4,one ECO round (not streamed),+72.8 (worst of both),0.00,+13.2 (worst of both),,,,not reported,1,,,,,route-07.rst
route-08,build/synth/rxc.v sha256 57ef76a6 (39319 cells) with constraints/rxc.sdc sha256 01a005ad,8,GDS and partial sign-off (ir fails),+53.0,0.00,+24.0,+269.1,0.00,+10.2,5 gcell edges over adjusted capacity with free tracks,0,7827,49.6,26.9 (after tree) and 27.3 (sign-off),27.6 (after tree) and 27.4 (sign-off),route-08.rst
route-09,build/synth/rxc.v sha256 57ef76a6 (39319 cells) with constraints/rxc.sdc sha256 faffa70b,8,GDS and sign-off of layout timing and decks (ir fails),+54.7,0.00,+26.9,+261.1,0.00,+12.0,25 gcell edges over adjusted capacity with free tracks,0,7845,49.7,28.3 (after tree) and 26.7 (sign-off),28.3 (after tree) and 27.0 (sign-off),route-09.rst
eco-09,route-09 final database,4,one ECO round (not streamed),+61.9 (worst of both),0.00,+13.2 (worst of both),,,,not reported,0,,,,,route-09.rst
route-10,build/synth/rxc.v sha256 57ef76a6 (39319 cells) with constraints/rxc.sdc sha256 faffa70b,8,GDS and sign-off of layout timing and decks (ir open) at 420 x 93.333 um,+29.9,0.00,+22.8,+266.0,0.00,+10.9,22 gcell edges over adjusted capacity with free tracks,0,7837,52.6,25.7 (after tree) and 27.0 (sign-off) and 18.1 (stand-in at 3 mW a macro),25.8 (after tree) and 26.5 (sign-off) and 18.3 (stand-in at 3 mW a macro),route-10.rst
signoff-01,build/synth/rxc.v sha256 c598a96c (39462 cells) from a clean tree,8,GDS and whole sign-off (ir open),+80.7 (sign-off),0.00,+29.0 (sign-off),+441.7 (sign-off),0.00,+9.2 (sign-off),10 gcell edges over adjusted capacity with free tracks,0,7851,52.6,27.2 (sign-off) and 18.7 (stand-in at 3 mW a macro),26.6 (sign-off) and 18.2 (stand-in at 3 mW a macro),signoff-01.rst
route-11,build/synth/rxc.v sha256 e2eb24ab (39555 cells) with constraints/rxc.sdc sha256 01ec798b,8,GDS and partial sign-off of logic and timing,+167.9 (sign-off),0.00,+24.3 (sign-off),+465.3 (sign-off),0.00,+10.8 (sign-off),19 gcell edges over adjusted capacity with free tracks,0,,50.9 (placed),,,route-11.rst
signoff-02,build/synth/rxc.v sha256 e2eb24ab (39537 cells) from a clean tree,8,GDS and whole sign-off (ir open),+167.9 (sign-off),0.00,+24.3 (sign-off),+465.3 (sign-off),0.00,+10.8 (sign-off),19 gcell edges over adjusted capacity with free tracks,0,7869,52.6,26.9 (sign-off) and 18.2 (stand-in at 3 mW a macro),26.3 (sign-off) and 18.1 (stand-in at 3 mW a macro),signoff-02.rst
signoff-03,build/synth/rxc.v sha256 e2eb24ab (39537 cells) from a clean tree,8,GDS and whole sign-off (ir open),+87.8 (sign-off),0.00,+25.9 (sign-off),+450.2 (sign-off),0.00,+10.0 (sign-off),17 gcell edges over adjusted capacity with free tracks,0,7818,52.5,26.9 (sign-off) and 18.2 (stand-in at 3 mW a macro),26.2 (sign-off) and 18.1 (stand-in at 3 mW a macro),signoff-03.rst
signoff-04,build/synth/rxc.v sha256 e2eb24ab (39537 cells) from a clean tree,8,GDS and whole sign-off (record and pending row fail),+87.8 (sign-off),0.00,+25.9 (sign-off),+450.2 (sign-off),0.00,+10.0 (sign-off),17 gcell edges over adjusted capacity with free tracks,0,7818,52.5,16.8 (sign-off) and 15.4 (placement estimate),16.8 (sign-off) and 14.9 (placement estimate),signoff-04.rst
signoff-05,build/synth/rxc.v (39677 cells) from a clean tree at 16e2344,8,GDS and whole sign-off (pass),+190.6 (sign-off),0.00,+29.3 (sign-off),+431.4 (sign-off),0.00,+10.9 (sign-off),21 gcell edges over adjusted capacity with free tracks,0,7945,52.8,16.5 (sign-off) and 15.2 (placement estimate),17.0 (sign-off) and 14.7 (placement estimate),signoff-05.rst
signoff-06,build/synth/rxc.v (39677 cells) from a clean tree at d1ca2aa,8,GDS and whole sign-off (pass) and release run,+190.6 (sign-off),0.00,+29.3 (sign-off),+431.4 (sign-off),0.00,+10.9 (sign-off),21 gcell edges over adjusted capacity with free tracks,0,7945,52.8,16.5 (sign-off) and 15.2 (placement estimate),17.0 (sign-off) and 14.7 (placement estimate),signoff-06.rst
signoff-07,build/synth/rxc.v (39677 cells) from a clean tree at 96d58a7,8,GDS and whole sign-off (pass),+190.6 (sign-off),0.00,+29.3 (sign-off),+431.4 (sign-off),0.00,+10.9 (sign-off),21 gcell edges over adjusted capacity with free tracks,0,7945,52.8,16.5 (sign-off) and 15.2 (placement estimate),17.0 (sign-off) and 14.7 (placement estimate),signoff-07.rst
signoff-08,build/synth/rxc.v (39677 cells) from a clean tree at e169fc7,8,GDS and whole sign-off (pass) and release run,+197.9 (sign-off),0.00,+24.8 (sign-off),+426.2 (sign-off),0.00,+11.5 (sign-off),10 gcell edges over adjusted capacity with free tracks,0,7897,52.7,16.4 (sign-off) and 15.2 (placement estimate),17.3 (sign-off) and 14.7 (placement estimate),signoff-08.rst
handoff-04,build/synth/rxc.v (39677 cells) from a second clean tree at e169fc7,8,GDS and views (all 12 views equal to signoff-08's),,,,,,,,,,,,,handoff-04.rst
signoff-09,build/synth/rxc.v (39677 cells) from a clean tree at 158a6b4,8,GDS and whole sign-off (pass),+197.9 (sign-off),0.00,+24.8 (sign-off),+426.2 (sign-off),0.00,+11.5 (sign-off),10 gcell edges over adjusted capacity with free tracks,0,7897,52.7,16.4 (sign-off) and 15.2 (placement estimate),17.3 (sign-off) and 14.7 (placement estimate),signoff-09.rst
grade-01,released RTL synthesized at core_clk 1.0 ns (commit 56358cf with the period set to 1.0 ns),8,GDS (flow timing by class only),+31.2 (flow; state loop),not read,not read,not read,not read,not read,not read,0,,,,,grade-01.rst
ir-03,build/rxc_1000/synth/rxc.v (released RTL) on the 0.608 um M7 wires at 0554662,8,floorplan and detailed placement (drop estimates),,,,,,,,,,,18.3 (placement) and 21.0 (floorplan),17.7 (placement) and 21.0 (floorplan),ir-03.rst
grade-03a,build/rxc_1000/synth/rxc.v (39609 cells) at 8234562,8,GDS and whole sign-off (record row missing),+47.6 (sign-off),0.00,+32.2 (sign-off),,0.00,+11.2 (sign-off),,0,8319,53.5 (placement),19.3 (sign-off),20.5 (sign-off),grade-03.rst
grade-03b,as grade-03a with placement not timing-driven,6,GDS and sign-off slack and ir,+14.0 (flow),,,,,,,,,50.4 (placement),20.6 (sign-off),22.2 (sign-off; over the limit),grade-03.rst
grade-03c,as grade-03a with no sizing kept by timed placement,8,GDS and sign-off slack,+101.8 (flow),,,,,-6.4 (sign-off; shift hold on scan_en),,,,50.5 (placement),,,grade-03.rst
grade-03d,build/rxc_1000/synth/rxc.v with the flow-mode scan budgets at 87ce90b,8,GDS and sign-off slack and ir,+49.6 (sign-off),0.00,+33.7 (sign-off),,0.00,+11.5 (sign-off),,0,,51.0 (placement),19.3 (sign-off),20.3 (sign-off),grade-03.rst
signoff-10,build/LEVEL/synth/rxc.v (39677 and 39197 cells) from a clean tree at f9e53cc,8,GDS and whole sign-off of both grades (sign-off passed; compare-lef and two own checks of rxc_1000 failed),+175.7 (rxc) and +49.6 (rxc_1000) (sign-off),0.00,+28.1 and +33.7 (sign-off),,0.00,+7.5 and +11.5 (sign-off),,0,7855 and 8220,52.6 and 53.6,15.3 and 19.3 (sign-off),15.0 and 20.3 (sign-off),signoff-10.rst
signoff-11,build/LEVEL/synth/rxc.v (39677 and 39197 cells) from a clean tree at 5b7fc33,8,GDS and whole sign-off of both grades (pass) and release runs,+175.7 (rxc) and +40.0 (rxc_1000) (sign-off),0.00,+28.1 and +30.9 (sign-off),,0.00,+7.5 and +9.5 (sign-off),,0,7855 and 8245,52.6 and 53.6,15.3 and 19.8 (sign-off),15.0 and 19.0 (sign-off),signoff-11.rst
ir-04,signoff-11 layouts (commit 5b7fc33) with the estimate split at 6084e2e,4,drop estimates by stage with both grid solvers,,,,,,,,,,,20.77 (estimate after the tree; 21.80 with the layout tool's solver),19.25 (estimate after the tree),ir-04.rst
signoff-12,build/LEVEL/synth/rxc.v (39677 and 39197 cells) from a clean tree at 6084e2e,8,GDS and whole sign-off of both grades (pass; every own check passed) and release runs,+175.7 (rxc) and +40.0 (rxc_1000) (sign-off),0.00,+28.1 and +30.9 (sign-off),,0.00,+7.5 and +9.5 (sign-off),,0,7855 and 8245,52.6 and 53.6,15.3 and 19.8 (sign-off),15.0 and 19.0 (sign-off),signoff-12.rst
ir-05,build/rxc_1000/synth/rxc.v (39197 cells) at 3d70f28 with 0.572 um M7 wires,8,GDS and sign-off power and ir (rxc_1000 only),,,,,,,,,,,20.75 (sign-off),20.6 (sign-off),ir-05.rst
signoff-13,build/LEVEL/synth/rxc.v (39677 and 39197 cells) from a clean tree at 95a1e8f,8,GDS and whole sign-off of both grades (pass; every own check passed) and release runs,+196.1 (rxc) and +48.1 (rxc_1000) (sign-off),0.00,+26.0 and +22.5 (sign-off),,0.00,+8.0 and +8.2 (sign-off),,0,7843 and 8293,52.6 and 53.8,16.0 and 20.75 (sign-off),15.8 and 20.6 (sign-off),signoff-13.rst
eco-01,build/LEVEL/synth/rxc.v of the patched RTL at 1.0 ns (two structures) against signoff-13's layouts,4,synthesis and timing of the lowest-ID compare,-138.1 (rxc_1000 estimate of the first structure),,,,,,,,,,,,eco-01.rst
eco-02,signoff-13's routed databases with the patched cones (five versions of the ECO stage),8,ECO stage to GDS and sign-off of rxc_1000_eco1,+50.7 (version B; sign-off),0.00,,,0.00,+7.8 (version B; sign-off),,0,,,21.01 (version B; sign-off),,eco-02.rst
signoff-14,build/LEVEL/synth/rxc.v of four levels (39677 39197 39568 39874 cells) from a clean tree at e6d1e5e with the ECO levels rebuilt at 609921b,7 and 7 (two chains),GDS and whole sign-off of four levels (pass) and release runs; own checks: 2 open at the ECO levels,+196.1 / +48.1 / +194.5 / +50.5 (sign-off),0.00,+26.0 / +22.5 / +24.4 / +22.1 (sign-off),,0.00,+8.0 / +8.2 / +7.5 / +7.8 (sign-off),,0,,52.6 / 53.8 / 52.7 / 53.9,16.0 / 20.75 / 16.04 / 20.82 (sign-off),,signoff-14.rst
signoff-15,build/LEVEL/synth/rxc.v of three levels (39677 39197 39568 cells) from a clean tree at 55fb8e0,7 and 7 (two chains),GDS and whole sign-off of both grades (pass) and of rxc_eco1 (fail: frozen); stopped,+196.1 / +48.1 (sign-off),0.00,+26.0 / +22.5 (sign-off),,0.00,+8.0 / +8.2 (sign-off),,0,,52.6 / 53.8,16.0 / 20.75 (sign-off),,signoff-15.rst
signoff-16,build/LEVEL/synth/rxc.v of four levels (39677 39197 39568 39874 cells) from a clean tree at 9b62180,7 and 7 (two chains),GDS and whole sign-off of four levels (pass) and release runs; own checks: 1 open (rxc_1000_eco1 ir-estimate-routed),+196.1 / +48.1 / +194.6 / +50.8 (sign-off),0.00,+26.0 / +22.5 / +24.7 / +22.6 (sign-off),,0.00,+8.0 / +8.2 / +7.4 / +8.3 (sign-off),,0,7843 / 8293 / 7897 / 8340,52.6 / 53.8 / 52.7 / 53.9,16.02 / 20.75 / 16.04 / 20.82 (sign-off),,signoff-16.rst
base-01,build/rxc_1000/synth/rxc.v of each lowest-ID structure (39607 and 39892 cells) at 0abb8ed and e69d89a with release 1.3's engine patch,4,clock tree with placed timing (two structures),+177.1 / +289.6 (lowest-ID paths; placed with the tree),,,,,,,,,51.2 (per-bank),20.41 / 20.89 (after the tree),20.02 / 21.96 (after the tree),base-01.rst
base-02,build/rxc_1000/synth/rxc.v (39607 cells) with the flow of 0abb8ed to 6da1e87,4 to 12,clock tree (four trials),,,,,,,,,,,20.41 / 20.39 / 20.44 / 19.90 (after the tree),20.02 / 20.02 / 20.14 / 19.37 (after the tree),base-02.rst
signoff-17,build/LEVEL/synth/rxc.v (39706 and 39589 cells) from a clean tree at cba9317,7 and 7 (two chains),GDS and whole sign-off of both grades (rxc pass; rxc_1000 fail: electrical),+190.9 / +49.3 (sign-off),0.00,,,0.00,+10.3 / +12.8 (sign-off),,0,8061.8 / 8241.2,51.1 / 51.3 (placement),17.03 / 20.97 (sign-off),,signoff-17.rst
signoff-18,build/LEVEL/synth/rxc.v (39706 and 39589 cells) from a clean tree at 6da1e87,7 and 7 (two chains),GDS and whole sign-off of both grades (pass); own checks: 1 failed (rxc_1000 compare-views-fails),+140.2 / +59.9 (sign-off),0.00,+19.5 / +19.6 (sign-off),,0.00,+7.8 / +1.3 (sign-off),,0,8165.6 / 8211.5,51.1 / 51.3 (placement),16.11 / 19.83 (sign-off),15.7 / 19.3 (sign-off),signoff-18.rst
signoff-19,build/LEVEL/synth/rxc.v (39706 and 39589 cells) from a clean tree at 17874d0,7 and 7 (two chains),GDS and whole sign-off of both grades (pass; every own check passed) and release runs,+140.2 / +59.9 (sign-off),0.00,+19.5 / +19.6 (sign-off),,0.00,+7.8 / +1.3 (sign-off),,0,8165.6 / 8211.5,51.1 / 51.3 (placement),16.11 / 19.83 (sign-off),15.7 / 19.3 (sign-off),signoff-19.rst
signoff-20,build/LEVEL/synth/rxc.v (39928 and 39628 cells) from a clean tree at da5fb54,7 and 7 (two chains),GDS and whole sign-off of both grades (rxc fail: slack; rxc_1000 pass); own checks: every other step passed,+141.4 / +18.4 (sign-off),0.00,+18.3 / +20.7 (sign-off),,0.00,-2.2 / +7.5 (sign-off),,0,7991.7 / 8275.9,51.1 / 51.1 (placement),15.5 / 19.8 (sign-off),15.2 / 19.3 (sign-off),signoff-20.rst
signoff-21,build/LEVEL/synth/rxc.v (39928 and 39628 cells) from a clean tree at 4053a80,7 and 7 (two chains),GDS and whole sign-off of both grades (pass; every own check passed) and release runs,+141.4 / +18.4 (sign-off),0.00,+28.6 / +31.6 (sign-off),,0.00,+12.5 / +13.2 (sign-off),,0,7995.2 / 8281.7,51.1 / 51.1 (placement),15.5 / 19.8 (sign-off),15.2 / 19.3 (sign-off),signoff-21.rst
