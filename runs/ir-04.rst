=====================================================
ir-04: The Drop Estimate's Grid Solver
=====================================================

In signoff-11 the 1000 MHz grade's drop estimate after the clock tree
(``make ir-estimate-cts``) read 21.80 mV, over the 21 mV limit, where
sign-off measured 19.8 mV on the routed layout. Its cell powers had been
found to agree with sign-off's power table within 0.5%. ir-04 finds where
the rest of the difference lies, on signoff-11's layouts (commit 5b7fc33),
without building anything new.

1. Cause
========

The estimate had solved the grid with the layout tool's own solver. From
commit 6084e2e it runs in two sessions: ``flow/ir_estimate.tcl`` writes the
layout as DEF with the power of each instance, and ``flow/ir_solve.tcl``
solves the grid from those files, with the layer resistances of the
platform's RC settings and a feed pin the width of the wire at each end of
every full-height M7 wire. The second session runs in whichever solver
``FLOW_GRID`` names, so both solvers were given exactly the same inputs.

=========================== =============== =============== ================
1000 MHz grade, VDD         Layout tool     OpenROAD        Sign-off
=========================== =============== =============== ================
After the clock tree        21.80 mV        20.77 mV
Routed layout               21.79 mV        19.98 mV        19.8 mV
=========================== =============== =============== ================

On the routed layout the two solvers' node voltages were compared one by one
(592,964 cell supply pins). The mean drop of each 10 um band of rows agrees
within 0.21 mV. The layout tool reads more than 1 mV above OpenROAD at only
114 pins, all at the ends of rows beside the macros, and 1.82 mV more at the
worst of them, the east end cap of row 203 at (175.0, 55.9) um, which is also
the worst pin of the layout. The power (92.73 mW over 57,168 instances), the
resistances and the feeds being the same, the difference lies in the two
solvers' models of the grid near the macros. Sign-off solves with OpenROAD,
and OpenROAD's figure on the routed layout is within 0.2 mV of sign-off's on
each rail, so the estimate now solves the grid with OpenROAD (the tool
set's notes say the same in the tools' own terms).

2. Estimates by Stage
=====================

Worse rail, in mV, on signoff-11's layouts. The old figures are the layout
tool's solver (floorplan from ir-03, placement and tree from signoff-11), the
new ones OpenROAD's on the same layouts.

================= ============ ============ ============ ============
Stage             800 MHz old  800 MHz new  1000 MHz old 1000 MHz new
================= ============ ============ ============ ============
Floorplan         16.9         15.89        21.0         19.75
Placement         13.95        14.43        18.07        18.63
After the tree    16.65        15.43        21.80        20.77
Routed            16.70        15.47        21.79        19.98
Sign-off          15.3         15.3         19.8         19.8
================= ============ ============ ============ ============

After the tree the new estimate of the 1000 MHz grade reads 20.77 mV, 1.0 mV
over sign-off and 0.23 mV under the limit, so it still leans to the
pessimistic side, but it no longer fails a layout that sign-off passes. The
estimate at placement reads 0.5 to 1.2 mV under sign-off in both grades,
because the clock tree is not yet built. ``make ir-estimate-fails`` (macros
at 12 mW) still fails with the new solver, at 52.97 mV (800 MHz) and
54.10 mV (1000 MHz).

3. Left Open
============

The grid itself is unchanged, so the drop at 1000 MHz keeps 6% of the limit
in hand at sign-off, not the 10% planned (ir-03), and the M7 track share by
the stricter count stays at 25.6%.
