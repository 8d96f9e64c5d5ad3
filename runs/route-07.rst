=====================================================
route-07: Routed GDS, Sign-off Timing and Layout Pass
=====================================================

route-07 is the current layout. It is route-06 from the clock tree on, with a
BUFx6f of its own for each SRAM clock pin (netlist 57ef76a6 and constraints
01a005ad, 8 threads, seed 1). It is rebuilt with the commands below, where
``PNR_CTS_ARGS`` carried the tree's 40 ps skew bound, now the default that
``tools/tools.mk`` gives it.

.. code-block:: text

   make gds FLOW_THREADS=8 PNR_CTS_ARGS=...
   make check-gds check-gds-fails check-floorplan ir-estimate-cts layout-picture

The tree reached every register of core_clk in 298 to 307 ps with 9 ps of
skew (54 ps by the timer with derates). The clock pins of all 18 macros were
hung on the register tree, a buffer each, so every SRAM clock pin now sits on
a net of its own, as the net report of engine 0's bank 0 shows:

.. code-block:: text

   Net g_engine[0].u_engine.u_bank0.u_macro_clock
    Total capacitance: 27.90
    g_engine[0].u_engine.u_bank0.u_macro_clock_buf/Y output (BUFx6f_ASAP7_75t_L) (66, 65)

The SRAM clock arrives about 20 ps after the registers' at the slow corner,
and the tree needed 6,624 hold buffers instead of 7,323. Global routing ended
with 8 gcell edges over their adjusted capacity, all with free tracks, and
detailed routing with no marker.

Sign-off was run with ``--only
placement,macros,grid,routing,antenna,slack,clocks,electrical,power,ir`` on
the final DEF, and with ``--only drc,lvs`` separately:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 392 s
   PASS  electrical   13 of 13 items passed, 398 s
   PASS  slack        45 of 45 items passed, 401 s
   PASS  grid         7 of 7 items passed, 473 s
   PASS  macros       11 of 11 items passed, 485 s
   PASS  power        4 of 4 items passed, 868 s
   PASS  routing      6 of 6 items passed, 906 s
   PASS  clocks       16 of 16 items passed, 1380 s
   FAIL  ir           0 of 2 items passed, 1188 s
           fail drop/VDD: 3.9254 % (at most 3), 27.5 mV at u_lookup.u_action1.u_macro (234.559, 42.768)
           fail drop/VSS: 3.8326 % (at most 3), 26.8 mV at g_engine[4].u_engine.u_bank0.u_macro (249.524, 42.384)

The workload ran on the final netlist (``FIGURE cycles_per_packet 5.996``,
``BENCH PASS``). Sign-off put the power at 114.1 mW, of which 95.1 mW is the
macros and 19.0 mW the logic (10.7 mW sequential, 3.3 mW combinational, 5.0 mW
clock). The macros count Liberty's own power (about 41 mW at this workload)
with the 3 mW a macro of the limits added to it, where the specification takes
3 mW a macro in all (54 mW). The logic draws a third of the flow's estimate at
an activity of 0.1. The drop is therefore mostly macro current, and its worst
points are the macros at the middle of the row, where ir-02 found the M7 pairs
carrying the most current. DR-05 stays open at 3.93%.

The timing figures below are the flow's, with the extracted SPEF read once
for each corner, and sign-off's, in the ``func`` mode.

======================= ============= ============= ============= =============
Figure                  Flow, SS      Flow, FF      Sign-off, SS  Sign-off, FF
======================= ============= ============= ============= =============
Setup WNS               +67.0 ps      +293.4 ps     +129.4 ps     +453.2 ps
Setup TNS               0             0             0             0
Hold WNS                +28.9 ps      +11.1 ps      +24.0 ps      +9.3 ps
======================= ============= ============= ============= =============

In ``shift`` sign-off read setup +4,374 ps at SS and hold +24.0 ps at SS and
+9.3 ps at FF. The design had 51,628 cells (7,723 um2 without fill, decap and
taps), a utilization of 49.4% and 1.3% SLVT. The floorplan check passed every
item, with 7.9% of the M6 tracks and 20.3% of the M7 tracks taken by the
grid. The GDS held no M8, M9, V7 or V8 shape, and the copy with an added M8
shape was refused.

One ECO round (hold margin 5 ps) resized 307 cells, added 56 hold buffers and
rerouted 679 nets. It ended with one marker, an M5 wire of
``s_axis_tuser[6]`` too near the north die edge, so its output is not used.
