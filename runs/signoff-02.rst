==================================================
signoff-02: Whole Sign-off after the Second Review
==================================================

signoff-02 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 5b21e20, with nothing built beforehand. That commit holds the RTL,
bench, constraints and checks for the second design review (DR-16 to
DR-21 in ``doc/design_review.rst``). The run rebuilt the trimmed platform,
the netlist (sha256 e2eb24ab), the layout to GDS at 420 x 93.333 um and the
hand-off views, ran the whole sign-off with ``--record``, and then every check
of the project's own. The layout is the same as route-11's, which was built
from the same netlist and settings.

1. Rebuild
==========

Platform, synthesis, layout and views took 0, 6, 137 and 25 s. Global
routing ended with 19 gcell edges over their adjusted capacity, all with free
tracks, and detailed routing with no violation.

2. Sign-off
===========

Every check that ran passed, except static IR drop:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1049 s
           fail drop/VDD: 3.8493 % (at most 3), 26.9 mV at u_lookup.u_action0.u_macro (198.541, 42.768)
           fail drop/VSS: 3.7541 % (at most 3), 26.3 mV at u_lookup.u_action0.u_macro (198.541, 42.384)
   SIGNOFF OPEN rxc (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The record check wrote ``runs/signoff.csv`` instead of comparing, as
``--record`` asks. The lock check was not applicable in the clean clone,
which has no locked copy beside it. ``signoff lock`` passes in the working
tree.

The main figures were the following.

======================== ================== ================
Figure                   Value              Limit
======================== ================== ================
Setup slack, func, SS    +167.9 ps          0
Setup slack, func, FF    +465.3 ps          0
Hold slack, SS / FF      +24.3 / +10.8 ps   0
Power                    115.1 mW           none set
Macro power              95.1 mW            18 x 3 mW stated
Static IR drop           3.85%, 26.9 mV     3%
Utilization              52.6%              52%
Die area                 39,199.9 um2       39,200 um2 goal
Placed cells             52,072             100,000 (synth)
Router violations        0                  0
Bench, cycles per packet 5.996              6.0
Bench, latency           58 cycles          64
Coverage, lines/branches 99.7% / 99.4%      90%
Mutants                  30/30, 20/20       26/30, 14/20
======================== ================== ================

The worst setup path at SS is the carry chain of the 32-bit RESULTS counter
(``u_bridge.count_results``), which is placed afresh in every run.

3. Own Checks
=============

The project's checks in the same run gave the following results.

========================= ====== ==============================================
Check                     Result Figure or reason
========================= ====== ==============================================
check-floorplan, -fails   pass   placed utilization 50.9%, M6 8.3%, M7 20.3%,
                                 16 chains of 701 to 702 core flops and 133 hclk
                                 flops
check-gds, -fails         pass   no M8, M9, V7 or V8 shape, and the added M8
                                 shape refused
check-resets, -fails      pass   none of 10,657 flops has an asynchronous set
                                 or reset, and the bad case refused
reset-x, -fails           pass   no X on a control output after either reset
scan-shift, -fails        pass   16 chains shifted, no macro enable rose
ir-estimate               fail   activity 0.1 on the placed design, 29.7 mV VSS
ir-estimate-cts           fail   activity 0.1 after the tree, 26.0 mV VDD
ir-estimate-spec, -fails  pass   18.2 mV VDD, 18.1 mV VSS at 3 mW a macro
check-vt, -fails          pass   2.91% SLVT of 52,072 cells
check-clocks, -fails      pass   core_clk register skew 20.0 ps at SS, 18.4 ps
                                 at FF, and SRAM clock pins 191.8 to 325.3 ps
                                 at SS
========================= ====== ==============================================

The two ``ir-estimate`` targets take an activity of 0.1 for every net, which
gives the logic about twice the power that sign-off's workload measures. They
stay as the design's pessimistic bound, and their failures are listed here.

4. Static IR Drop
=================

The drop is worst at the action pair in the middle of the strip, 46 um from
the supply points on the north and south die edges. Summing current times
resistance along each M7 strap in sign-off's ``ir/VDD.current.csv`` of this
run (0.401 ohm a square, as sign-off takes M7) gives about 26 mV from the
south edge to the middle of the straps over the action pair (x = 183 to
231 um), against 3 mV for the straps at the west end. The M7 straps therefore
carry nearly all of the 26.9 mV.

The grid has been widened three times for this: a pair of wires for each net
(DR-05), M2 rails, M6 straps across the macro row and M5 stripes in the gaps
(DR-15), and the outline of route-10. M7 now takes 20.3% of its tracks. At
the 25% limit each net could have one 1.37 um wire every 12 um in place of two
0.544 um wires, 1.26 times the metal, which would bring the M7 part to about
21 mV at sign-off's power, still at the limit before the layers below add
theirs. This was estimated from this run's current file and was not built.
At the specification's 3 mW a macro the project's estimate reads 18.2 mV, so
the item stays open in ``signoff/pending`` with the question of the locked
macro power.

5. SRAM Clock Spread
====================

``check-clocks`` passed, but its SRAM line showed the clock pins of the 18
macros spread over 133.5 ps at SS (191.8 to 325.3 ps), where route-10 had
16.4 ps. A query of the final database at SS gave 812.8 ps of arrival at
``u_lookup.u_action1.u_macro`` against 933 to 950 ps at the other seventeen.
Its clock buffer was driven from ``clknet_2_1__f_core_clk``, a net two levels
below the root. The tree walk in ``flow/cts_post.tcl`` took the nearest
buffer whose net had any sink, and the nearest one to this macro was a mid
tree buffer that also drove a few registers. Timing still passed, with the
macro's inputs given 128 ps less for setup.

The walk now takes only nets whose loads are all registers, with no buffer,
inverter or clock gate among them (commit 74dab7e). ``make gds`` and
``make check-clocks`` on the working tree then gave a spread of 13.5 ps at SS
and 16.4 ps at FF. The whole sign-off of that change is signoff-03.
