============================================================
route-09: Current Layout, Layout Checks Pass but the IR Drop
============================================================

route-09 is the layout that the flow's files now build. It has route-08's
placement density of 0.45 and the rails' via stacks with their cuts on a 78 nm
pitch (netlist 57ef76a6, constraints faffa70b, 8 threads, seed 1). It is
rebuilt and checked with the commands below, where ``PNR_CTS_ARGS`` carried
the tree's 40 ps skew bound, now the default that ``tools/tools.mk`` gives it.

.. code-block:: text

   make gds FLOW_THREADS=8 PNR_CTS_ARGS=...
   make check-gds check-gds-fails check-floorplan check-floorplan-fails ir-estimate ir-estimate-cts picture layout-picture

route-07's deck check had failed on one rule, in the stacks from the M2
rails up to the M7 pairs:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1038 s
           fail rule/V6.S.1-2-3: 26176 of 'Min. spacing between V6 : 45nm' at (183.87, 86.13) in rxc, ...

The grid's default arrays put those V6 cuts 34 nm apart. With a cut pitch
of 78 nm the stacks hold seven cuts instead of eight, and the rule passes.

Sign-off was run with ``--only
placement,macros,grid,routing,antenna,slack,clocks,electrical,power,ir,drc,lvs``
on the final DEF and GDS:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 597 s
   PASS  lvs          7 of 7 items passed, 623 s
   PASS  grid         7 of 7 items passed, 696 s
   PASS  electrical   13 of 13 items passed, 705 s
   PASS  slack        45 of 45 items passed, 708 s
   PASS  macros       11 of 11 items passed, 875 s
   PASS  power        4 of 4 items passed, 969 s
   PASS  drc          3 of 3 items passed, 1195 s
   PASS  routing      6 of 6 items passed, 1384 s
   PASS  clocks       16 of 16 items passed, 1887 s
   FAIL  ir           0 of 2 items passed, 1395 s
           fail drop/VDD: 3.81 % (at most 3), 26.7 mV at g_engine[2].u_engine.u_bank1.u_macro (146.924, 42.768)
           fail drop/VSS: 3.8591 % (at most 3), 27 mV at clkbuf_2_0__f__11696_ (132.246, 43.2)

The IR drop is the one failing check in this set (DR-05, ir-02). It lies at
the middle of the macro row, as in route-07 and route-08. Sign-off put the
power at 114.6 mW, 95.1 mW of it in the macros, and read a clock latency of
290 ps, 31 ps of skew, 22 ps of skew at the port registers and a 28 ps clock
edge. The function, logic, constraint and project checks were not part of
these runs.

The timing figures below are the flow's, with the extracted SPEF read once
for each corner, and sign-off's in ``func``. In ``shift`` sign-off read setup
+4,397 ps at SS and hold +26.2 ps at SS and +10.6 ps at FF.

======================= ============= ============= ============= =============
Figure                  Flow, SS      Flow, FF      Sign-off, SS  Sign-off, FF
======================= ============= ============= ============= =============
Setup WNS               +54.7 ps      +261.1 ps     +211.5 ps     +441.4 ps
Setup TNS               0             0             0             0
Hold WNS                +26.9 ps      +12.0 ps      +26.2 ps      +10.6 ps
======================= ============= ============= ============= =============

The tree reached the core_clk registers in 305 to 325 ps (20 ps of skew, 63 ps
by the timer with derates) and needed 6,009 hold buffers. Global routing
ended with 25 gcell edges over their adjusted capacity, all with free tracks,
and detailed routing with no marker. The design had 51,930 cells
(7,845 um2 without fill, decap and taps), a utilization of 49.7% and 4.5%
SLVT. The floorplan check passed every item (M6 7.9% and M7 20.3% of their
tracks), the GDS held no M8, M9, V7 or V8 shape, and both bad cases were
refused. The IR estimate was 23.0 and 25.4 mV at placement and 28.3 and
28.3 mV after the tree (VDD and VSS, activity 0.1).

One ECO round (hold margin 5 ps) resized 92 cells, added 58 hold buffers,
rerouted 278 nets with no marker and raised hold from +8.5 to +13.2 ps with
setup unchanged at +61.9 ps. A second round read sign-off's own parasitics
(``ECO_SPEF_DIR`` at its parasitics folder). It read hold at +10.5 ps before
repair, against sign-off's +10.6 ps, and after 76 hold buffers and 382
rerouted nets with no marker it ended at +13.2 ps. Neither output was
streamed, and the GDS stands as routed.
