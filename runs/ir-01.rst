======================================
ir-01: Static IR Drop on the Floorplan
======================================

The drop was estimated on each placed database with ``flow/ir_estimate.tcl``:
typical corner (0.70 V), every macro at 3 mW, logic power from an activity of
0.1, and the supplies fed at both ends of every M7 wire on the north and south
edges. The total was 86 mW, of which 54 mW are the macros. Clocks are ideal
here, so each engine clock gate drives its whole register load, which
overstates the current near the gates.

The limit is 3% of 0.70 V (21 mV) per rail. Every run listed below is over
it.

========= ====================================== ========= =========
Run       Change                                 VDD       VSS
========= ====================================== ========= =========
place-02  channel stripes widened to 0.504 um    46.2 mV   32.4 mV
place-03  action macros set under both M7 pairs  37.2 mV   57.6 mV
place-04  (8 threads)                            49.0 mV   54.1 mV
place-05  (4 threads)                            62.8 mV   33.3 mV
========= ====================================== ========= =========

The drop falls into two parts. Rows in the north and south bands lose about
6 mV near the edges and 15 to 20 mV at the macro row, which is what the
specification's estimate of 16 mV from M7 predicted. The worst points lie in
the engine channels, at the engine clock gates and the cells beside them, 35
to 60 mV down, and move from run to run with the clock gates. A channel is fed
only by its two M5 stripes, which reach the rails of the north and south
bands.

In place-02 the worst VDD point was on ``u_lookup.u_action1.u_macro``. At
8.93 um an action macro can miss the VDD pair of M7, and its M6 straps then
have no VDD wire to join. Both action macros now stand where a VDD and a VSS
pair cross them, 24 um apart, which took that point from 46 to 37 mV.

The channels stay open. The next step is to join the channel stripes to M6
straps across each engine, so that a channel is fed within 6 um, and to repeat
the estimate after the clock tree, when the gates drive only their buffers.
