==============================================================
signoff-04: Whole Sign-off with the Specification's SRAM Power
==============================================================

signoff-04 is ``make signoff`` on a clean clone of commit 5815274, with
nothing built beforehand. It differs from signoff-03 only in the limits. Each
macro now adds 0.72 mW to its Liberty view's own power, which brings a macro
clocked at 800 MHz to the specification's 3 mW, where 3.0 mW had been added
before. The die-area goal of 39,200 um2 now stands in the limits. The netlist
(sha256 e2eb24ab, 39,537 cells) and the layout scripts are those of signoff-03.

1. Rebuild
==========

Platform, synthesis, layout and views took 1, 5, 109 and 22 s. The layout's
recorded figures (cells, areas, wire length) equal signoff-03's.

2. Sign-off
===========

Every design check passed. The run failed on two items of the project's own
records, both expected from the new limits:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 975 s
           fail pending/*: nothing fails under the pending row rxc:ir: remove the row
   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 73.849, recorded as 114.89 (within 2.3)

The pending row ``rxc:ir`` was removed from ``signoff/pending``, and the
record is renewed by the next whole run with ``--record``. The lock check was
not applicable in the clean clone, which has no locked limits beside it.
``signoff lock`` passes in the working tree.

The main figures are compared with signoff-03 below.

======================== ================== ================== ================
Figure                   signoff-03         signoff-04         Limit
======================== ================== ================== ================
Setup slack, func, SS    +87.8 ps           +87.8 ps           0
Hold slack, FF           +10.0 ps           +10.0 ps           0
Power                    114.9 mW           73.8 mW            none set
SRAM power               95.1 mW            54.1 mW            3 mW a macro
Static IR drop, VDD      26.9 mV            16.8 mV            21 mV (3%)
Static IR drop, VSS      26.2 mV            16.8 mV            21 mV (3%)
Utilization              52.5%              52.5%              52%
Die area                 39,199.9 um2       39,199.9 um2       39,200 um2
======================== ================== ================== ================

The utilization is read on the outline that the locked die-area goal sets.

3. Static IR Drop
=================

The worst points lie at mid-height, as far as the die allows from the feeds
at the north and south ends of the M7 straps:

.. code-block:: text

   drop/VDD: 2.4001 % (at most 3), 16.8 mV at g_engine[5].u_engine.u_bank1.u_macro_clock_buf (296.028, 46.17)
   drop/VSS: 2.4054 % (at most 3), 16.8 mV at clkbuf_0__11751_ (247.698, 50.76)

Both are clock buffers, which switch every cycle and draw the most current
of any standard cell. The margin is 4.2 mV against 21 mV on both rails, more
than the 2 mV below which the grid would have been strengthened, so the grid
is unchanged.

The share of each layer was found with ``make ir-layers``, which solves the
same layout with sign-off's power table and sheet resistances once as drawn
and once with each layer group made free of resistance. The project's solver
reads 15.1 mV (VDD) and 15.0 mV (VSS) as drawn, 1.7 mV under sign-off, since
it feeds each strap end at a point where sign-off feeds the whole end. The
figures below are therefore shares, not sign-off figures.

================= ================ ================ ======================
Layer group       VDD without it   VSS without it   Share of the drop
================= ================ ================ ======================
None (as drawn)   15.11 mV         15.00 mV
M7 straps         2.85 mV          3.31 mV          12.3 mV and 11.7 mV
M5 stripes        10.02 mV         11.35 mV         5.1 mV and 3.7 mV
M1 and M2 rails   13.05 mV         12.66 mV         2.1 mV and 2.3 mV
Vias V1 to V6     14.73 mV         14.68 mV         0.4 mV and 0.3 mV
M6 straps         14.81 mV         14.53 mV         0.3 mV and 0.5 mV
M3 and M4 pads    15.04 mV         15.01 mV         0.1 mV and 0.0 mV
================= ================ ================ ======================

The M7 straps carry about four fifths of the drop, as they carry the current
from the die's edges to its middle. The shares do not add up to the total,
since making one layer free moves current into the others.

4. IR Estimates
===============

The placement-stage estimate now takes sign-off's workload: the same run
(``test=workload``, seed 1), simulated on the placed netlist, with each net's
toggle count from the start of the traffic window (13,423.3 ns) and every
macro at 3 mW. Before the tree, each clock gate's whole net hangs on one
cell, so its switching power is shared out over the gate's registers, where
the tree's leaf buffers will draw it. The earlier estimates assumed an
activity of 0.1 on every input and register, which could only fail, and the
stand-in at sign-off's power (``ir-estimate-spec``) is dropped, since
sign-off's own power now matches the specification's. The figures on this
layout are compared below.

==================== ================== ================== ================
Estimate             Activity 0.1       Workload activity  Sign-off
==================== ================== ================== ================
After placement      29.7 mV            15.4 mV            16.8 mV
After the tree       26.9 mV            18.3 mV            16.8 mV
Macros at 12 mW      not run            37.6 mV (refused)
==================== ================== ================== ================

Without the shared-out clock-gate power, the placement estimate read 62.7 mV,
all of it at the engines' clock gates, each of which drives all its engine's
gated registers until the tree is built. The placed estimate omits the tree's
buffers, and the estimate after the tree counts the nets that repair removed
(910 of 46,528) at the activity that the timer propagates. Both stay within
2 mV of sign-off.

5. Paths
========

The 20 worst hold paths at FF and the counters' setup paths at SS are read in
``runs/paths-01.rst``.

6. Own Checks
=============

The project's checks in the same run gave the following results. The
estimates ran with the scripts of commit 5815274.

========================= ====== ==============================================
Check                     Result Figure or reason
========================= ====== ==============================================
check-floorplan, -fails   pass
check-gds, -fails         pass
check-resets, -fails      pass
reset-x, -fails           pass
scan-shift, -fails        pass
ir-estimate               fail   activity 0.1, 29.7 mV (section 4)
ir-estimate-cts           fail   activity 0.1, 26.9 mV (section 4)
ir-estimate-spec, -fails  pass   18.2 mV
check-vt, -fails          pass
check-clocks, -fails      pass
========================= ====== ==============================================
