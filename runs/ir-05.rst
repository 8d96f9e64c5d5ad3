=====================================================
ir-05: M7 Wires Within 25% of the Track Grid
=====================================================

Release 1.2 was first built with 0.608 um M7 supply wires (signoff-11 and
signoff-12), which take 22.4% of the M7 tracks by width and minimum spacing
but 25.6% counted on the track grid with the wide-wire spacing (ir-03). The
widest wire on the same centre lines within 25% by the second count is
0.572 um, whose floorplan estimate of 22.0 mV at 1000 MHz in ir-03 had ruled
it out. That estimate came from the layout tool's grid solver, which reads
high beside the macros (ir-04). ir-05 builds the 0.572 um grid and measures
it with sign-off.

1. Track Share on the Track Grid
================================

``make check-floorplan`` now also counts the share as the router sees it
(commit 95a1e8f): a track is taken along a strap wherever a wire of the
layer's minimum width on it would come closer to the strap than the spacing
table asks beside a wire of the strap's width, 0.072 um on M6 and M7 beside
any wire wider than 0.033 um. Spans on one track are merged. On the placed
databases of the 1000 MHz grade:

=============================== ============ ============ ============
M7 wire width                   0.608 um     0.572 um     0.640 um (bad)
=============================== ============ ============ ============
Width and minimum spacing       22.4%        21.2%
Track grid                      25.6%, FAIL  24.5%        26.7%, FAIL
Tracks touched, of 6,563        1,680        1,610        1,750
=============================== ============ ============ ============

The 0.608 um column is signoff-12's build, the 0.572 um column the trial
build below, and the bad case ``tests/cases/floorplan_m7_wide.tcl`` redraws
every M7 wire of the trial build 0.640 um wide on its centre line; ``make
check-floorplan-fails`` refuses it on the track-grid line alone. M6 takes
8.3% and 9.8% by the two counts.

2. Trial Build
==============

The trial build is commit 3d70f28 with the M7 wire width set to 0.572 um, the
1000 MHz grade only, taken to GDS and views, then ``signoff run
signoff/rxc_1000.toml --only power,ir`` and ``--only slack,electrical,clocks``.

======================================== ============ ============
1000 MHz grade                           0.608 um     0.572 um
======================================== ============ ============
Static drop at sign-off, worse rail      19.8 mV      20.75 mV
Power at sign-off                        92.7 mW      92.7 mW
Estimate at the floorplan                19.75 mV     20.73 mV
Estimate after the clock tree            20.77 mV     20.93 mV
Estimate on the routed layout            19.98 mV     20.95 mV
Sign-off ``slack`` and ``electrical``    pass         pass
======================================== ============ ============

The 0.608 um figures are signoff-12's. At 0.572 um the drop keeps 0.25 mV
(1.2%) of the 21 mV limit in hand, and the estimates pass by 0.05 to 0.3 mV.
Both grades take the 0.572 um wires from commit 95a1e8f, and run signoff-13
signs them off.

3. Choice
=========

The requirements bound both the drop (3% of the supply) and the grid's share
of the M6 and M7 tracks (25%). The 0.608 um wires meet the drop with 6% in
hand and exceed the track share by the router's count; the 0.572 um wires
meet both, with 1.2% in hand on the drop. Neither keeps the 10% that the plan
asked for (SG-1). The grid now follows the requirement on both counts, and
the small margin on the drop is listed as open.
