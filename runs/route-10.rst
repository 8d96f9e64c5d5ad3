==========================================
route-10: Outline Re-derived at RTL Freeze
==========================================

The outline of route-09 (432 um x 96 um) was set from the first floorplan's
estimate of 7,321 um2 of standard cells with 16% growth. The routed design
came out smaller, and route-09 filled 49.7% of its core. At RTL freeze the
outline is derived again from route-09's routed database, with the same
netlist (57ef76a6) and constraints (faffa70b), 8 threads and seed 1.

1. Derivation
=============

The areas below were read from route-09's final database. Utilization
counts standard cells, taps and macros over the core, without fill and
decap, as ``flow/check_floorplan.tcl`` does.

=================== ========== ============
Item                Instances  Area (um2)
=================== ========== ============
Standard cells      51,930     7,845.44
Taps                5,891      171.78
Macros              18         11,985.96
Total                          20,003.18
=================== ========== ============

At 52% the core must be 20,003.18 / 0.52 = 38,467.7 um2. The core is the die
less a 1.08 um margin on each side, cut to whole sites (0.054 um) and rows
(0.27 um), and the die is 4.5 times as wide as it is high:

   (W - 2.16) x (W / 4.5 - 2.16) = 38,467.7 um2, so W = 422.0 um

The die width must be a multiple of the 12 um M7 strap pitch. The two
widths on either side give the following cores.

============ ================ ===================== ============ ===============
Die width    Die height       Core                  Core area    Utilization at
                                                                 route-09's area
============ ================ ===================== ============ ===============
420 um       93.333 um        417.798 x 90.99 um    38,015 um2   52.6%
432 um       96 um            429.84 x 93.69 um     40,272 um2   49.7%
============ ================ ===================== ============ ===============

The 420 um outline is the one nearest 52% and was built. It lies 0.6 points
above 52% at route-09's area, because 422 um is not a multiple of 12 um.
The core runs from (1.08, 1.08) to (418.878, 92.07) um, which is 7,736
sites and 337 rows. The macro row, the pins, the M7 pairs (35 per net,
still counted from the die's west edge) and the M6 and M5 straps all follow
the outline through their scripts, and only the die and core lines of
``flow/config.mk`` changed. The supply sources of sign-off's ``[power]``
table were regenerated with ``signoff/power_sources.tcl`` for the new
outline (140 points a net).

2. Build
========

The layout was built first with the outline given on the command line
(``build/phys/flow10``), then with the committed settings into
``build/flow``. The flow now runs on 8 threads unless told otherwise. The
synthesis stamp of ``build/synth`` no longer matched its inputs, so make
would have synthesized again, and the netlist (57ef76a6) was held with
``-o``:

.. code-block:: text

   make gds FLOW_THREADS=8 FLOW_WORK=build/phys/flow10 FLOW_NETLIST=... RXC_DIE_WIDTH=420 ...
   make gds -o build/synth/rxc.v
   make check-floorplan check-floorplan-fails check-gds check-gds-fails ir-estimate-cts layout-picture

The two builds gave the same DEF and netlist (sha256 f13a1498 and
89cca084). Their GDS files differ only in the date fields of 175 library
and structure records.

At placement the setup slack was +6.2 ps at SS against +30.4 ps in
route-09, and repair after the tree won it back. Global routing ended with
22 gcell edges over their adjusted capacity, all with free tracks, and
detailed routing with no marker (``tools/layout_log.rst``).

The routed design has 52,408 cells (7,837 um2), 5,370 taps (157 um2) and
3.6% SLVT, and fills 52.6% of the core. The tree needed 6,065 hold buffers
at the clock tree stage and 1,209 more after global routing (6,009 and
1,163 in route-09).

The floorplan check passed every item on the placed database, where the
utilization is 50.9% (7,373 um2 of cells and taps), with M6 at 8.3% and M7
at 20.3% of their tracks. The GDS held no M8, M9, V7 or V8 shape, and every
bad case was refused. The IR estimate after the tree (activity 0.1) was
25.7 mV on VDD and 25.8 mV on VSS, against 28.3 and 28.3 mV in route-09.

3. Sign-off
===========

Sign-off was run on the final DEF and GDS in ``build/flow`` with ``--only
placement,macros,grid,routing,slack,clocks,electrical,power,ir,drc,lvs``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 482 s
   PASS  slack        45 of 45 items passed, 497 s
   PASS  placement    4 of 4 items passed, 504 s
   PASS  lvs          7 of 7 items passed, 650 s
   PASS  grid         7 of 7 items passed, 715 s
   PASS  power        4 of 4 items passed, 929 s
   PASS  macros       11 of 11 items passed, 1076 s
   PASS  drc          3 of 3 items passed, 1197 s
   OPEN  ir           0 of 2 items passed, 1290 s
           fail drop/VDD: 3.8513 % (at most 3), 27 mV at u_lookup.u_action0.u_macro (198.541, 42.768)
           fail drop/VSS: 3.7806 % (at most 3), 26.5 mV at g_engine[5].u_engine.u_bank0.u_macro_clock_buf (290.952, 37.8)
   PASS  routing      6 of 6 items passed, 1336 s
   PASS  clocks       16 of 16 items passed, 1620 s

The IR drop stays the one failing check, at the same figure as route-09
(27.0 mV against 27.0 mV), with the worst points at the middle of the macro
row. Sign-off put the power at 114.7 mW, 95.1 mW of it in the macros, and read
a clock latency of 314 ps, 21 ps of skew and 11 ps of skew at the port
registers. It measured 52.56% utilization (7,836.9 um2 of cells, 156.6 um2 of
taps and 11,986 um2 of macros over a core of 38,015 um2). In ``shift`` it read
setup +4,375 ps at SS and hold +32.5 ps at SS and +10.8 ps at FF. The
function, logic, constraint and project checks were not part of this run.

4. Figures
==========

The timing figures of the flow are read with the extracted SPEF at each
corner, and sign-off's are in ``func``.

The table below sets route-10 beside route-09.

============================ ================ ================
Figure                       route-09         route-10
============================ ================ ================
Die                          432 x 96 um      420 x 93.333 um
Core area                    40,272 um2       38,015 um2
Utilization (routed)         49.7%            52.6%
Cells (without fill, decap)  51,930           52,408
Cell area (without taps)     7,845 um2        7,837 um2
SLVT share                   4.5%             3.6%
Setup WNS, flow SS           +54.7 ps         +29.9 ps
Setup WNS, flow FF           +261.1 ps        +266.0 ps
Setup TNS, flow SS and FF    0                0
Hold WNS, flow SS            +26.9 ps         +22.8 ps
Hold WNS, flow FF            +12.0 ps         +10.9 ps
Setup WNS, sign-off SS       +211.5 ps        +172.0 ps
Setup WNS, sign-off FF       +441.4 ps        +444.3 ps
Setup TNS, sign-off          0                0
Hold WNS, sign-off SS        +26.2 ps         +32.5 ps
Hold WNS, sign-off FF        +10.6 ps         +10.8 ps
Global route overflow        25 gcell edges   22 gcell edges
Router markers, DRC          0, pass          0, pass
Wire length (sign-off)       461,764 um       473,112 um
IR, sign-off, VDD and VSS    26.7, 27.0 mV    27.0, 26.5 mV
IR, tree (activity 0.1)      28.3, 28.3 mV    25.7, 25.8 mV
IR, stand-in, VDD and VSS    18.3, 18.7 mV    18.1, 18.3 mV
============================ ================ ================

5. Checks Added
===============

The floorplan check now refuses an illegal macro and an unconnected supply.
Macros must be fixed, on the rows and the site grid, inside the core and
apart from each other. Every supply pin must be on VDD or VSS by its kind,
each net must pass ``check_power_grid`` on the placed database, and every
supply pin shape must lie under its net's grid (an M1 rail for a cell, a via
of the macro grid for each SRAM supply bar). The last item was added because
``check_power_grid`` only follows the grid's own shapes, and a deleted rail
left it passing. ``make check-floorplan-fails`` runs each bad case in
``tests/cases/`` on the placed database and passes only when the expected
line fails. In the last line below, the layout tool's message code is left
out (``tools/layout_log.rst``).

.. code-block:: text

   refused   floorplan_rotated_macro: FAIL  macro orientation            g_engine\[2\].u_engine.u_bank1.u_macro MY (want R0)
   refused   floorplan_macro_overlap: FAIL  macros apart                 u_lookup.u_action0.u_macro and u_lookup.u_action1.u_macro
   refused   floorplan_macro_off_grid: FAIL  macros on rows and sites     g_engine\[5\].u_engine.u_bank0.u_macro at (272.854, 21.700)
   refused   floorplan_macro_outside: FAIL  macros inside the core       g_engine\[0\].u_engine.u_bank0.u_macro at (0.000, 21.600) to (16.720, 63.600)
   refused   floorplan_supply_pin_open: FAIL  supply pins on VDD and VSS   1 pins, such as u_ahb.u_core_alive_sync.stage1$_DFF_PN0_/VDD
   refused   floorplan_grid_open: FAIL  supply pins under the grid   471 pin shapes, such as _40381_/VDD at (173.394, 11.601)
   refused   floorplan_grid_island: FAIL  VSS grid connected           check_power_grid: ..., faults in build/flow/reports/asap7/rxc/base/check_grid_VSS.rpt

6. IR Drop at the Specification's Power
=======================================

Sign-off's ``ir`` check adds the limits' 3 mW a macro to the SRAM views' own
Liberty power, which gives 95.1 mW for the 18 macros. At the specified 3 mW a
macro they draw 54 mW. Until that is settled, ``make ir-estimate-spec``
stands in for the check on the final database. It sets every macro at
exactly 3 mW and every cell at its own power from the table that sign-off's
power check writes for the same layout (``power/instances.tsv``, here from
``build/phys/signoff-10``, 19.60 mW of logic). It then solves each rail with
the M7 feed points of ``flow/supply_sources.tcl`` and fails above 21 mV (3%
of 0.70 V). The check stops when the table and the database do not hold the
same instances and cells, so that a table of another layout can't be used.

.. code-block:: text

   static IR estimate, typical corner, 18 macros at 3.0 mW, logic at 19.60 mW from build/phys/signoff-10/power/instances.tsv
   VDD  sources 140  worst drop  18.11 mV   2.59% of 0.70 V
   VSS  sources 140  worst drop  18.33 mV   2.62% of 0.70 V
   worst 18.33 mV, within the 3% limit (21.0 mV)

``make ir-estimate-spec-fails`` runs it with the macros at 6 mW, and passes
only because the check fails (33.3 mV on VDD). Fed route-09's table, the
check stopped with FLW-0962, because the instances differ.

The grid model of the stand-in is the flow's own. On route-09, with the
macros at sign-off's 5.28 mW each, it read 29.2 and 28.9 mV against
sign-off's 26.7 and 27.0 mV, so it errs about 2 mV on the high side.

7. Open Items
=============

The routed utilization is 52.6%, 0.6 points above 52%, since no die width
that is a multiple of 12 um gives 52% exactly. The floorplan check, which
runs on the placed database, passes at 50.9%. The 432 um outline would give
49.7%. Sign-off's IR drop stays open at 3.85%, and the stand-in at the
specified power passes. The ECO round was not run on route-10.
