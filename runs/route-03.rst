===========================================
route-03: Routed GDS, Sign-off Slack Passes
===========================================

route-03 took route-02's settings with the trunk rule at double spacing only
and a hold margin of 15 ps (netlist 2d14b961, 8 threads, seed 1). The router
kept the rule on all but 10 um of the trunk, and finished with no marker
(``tools/layout_log.rst``).

The tree itself was unchanged from route-02 (306 to 316 ps of insertion delay,
9 ps of skew at the registers, 55 ps by the timer with derates). The larger
margin cost 5,955 hold buffers after the tree and 1,307 after global routing,
against 1,535 and 552 in route-02, and raised the fast-corner hold slack from
+1.3 to +3.9 ps. Most of the added buffers sit on scan paths from one flop's
QN to the next one's SI.

The figures below were read on the routed database, with the extracted SPEF
read once for each corner, and by sign-off (``--only slack,electrical,clocks``)
on the final DEF. Sign-off times each mode alone, so scan enable paths count
in ``shift`` only, which is why its setup slack in ``func`` is higher.

======================= ============= ============= ============= =============
Figure                  Flow, SS      Flow, FF      Sign-off, SS  Sign-off, FF
======================= ============= ============= ============= =============
Setup WNS               +44.5 ps      +271.1 ps     +99.2 ps      +424.8 ps
Setup TNS               0             0             0             0
Hold WNS                +21.2 ps      +3.9 ps       +23.5 ps      +9.3 ps
======================= ============= ============= ============= =============

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 405 s
   PASS  slack        48 of 48 items passed, 408 s
           note: paths that touch fakeram7_256x34, fakeram_256x64 are estimates: the timing views are typical only

The database had 51,528 cells (7,796 um2 without fill, decap and taps), a
utilization of 49.5% and 2.4% SLVT. Global routing ended with 62 gcell edges
over their adjusted capacity, all with free tracks. The GDS, streamed with the
trimmed stack's layer map, held no M8, M9, V7 or V8 shape
(``make check-gds``), and the copy with one added M8 shape was refused
(``make check-gds-fails``). The IR estimate after the tree was 29.5 mV on VDD
and 31.5 mV on VSS (ir-02), over the 21 mV limit.

One ECO round (``make eco``) ran on this database. Its first version timed the
extraction without reading it back, so repair saw wire-less timing and resized
10,962 cells. The extraction now reaches the timer through a SPEF file read
for each corner. The second round then read hold at +5.3 ps, inserted 2,289
hold buffers to reach the flow's 15 ps, rerouted 4,750 nets with no marker and
ended at +15.4 ps hold and +39.4 ps setup. That margin is more than an
extracted database needs, so a round now keeps 5 ps (ECO_HOLD_MARGIN). The
round's output was not streamed or signed off.

Not run on this database: the sign-off layout, power, IR and deck checks.
