=====================================================
signoff-12: Whole Sign-off of Release 1.2, Every Check
=====================================================

signoff-12 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 6084e2e, with nothing built beforehand, followed by ``signoff run
signoff/rxc.toml --release`` and ``signoff run signoff/rxc_1000.toml
--release`` on the same build. It took 71 minutes on the flow's 8 threads.
Against signoff-11 (commit 5b7fc33) the commit changes only the drop
estimate, which now solves the grid with OpenROAD (run ir-04), and adds the
estimates at the floorplan and on the routed layout to ``make signoff``. The
RTL, constraints and layout scripts are those of signoff-11.

1. Sign-off
===========

Sign-off passed for both grades, 28 checks each, and ``make signoff`` ended
with every step of both grades passed:

.. code-block:: text

   SIGNOFF PASS rxc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxc_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: both grades and every step passed

The figures that sign-off printed are the same as signoff-11's, character
for character, and ``runs/signoff.csv`` as written by ``--record`` is the
same file. Every view of both grades has the sha256 of signoff-11 (the two
``manifest.txt`` files compared equal). Release 1.2 was later rebuilt with
0.572 um M7 wires, whose views are those of signoff-13 (ir-05). The figures of ``runs/signoff-11.rst``,
section 1, therefore stand for this run.

The release runs are in section 4.

2. Own Checks
=============

Every step of ``make signoff`` passed for both grades
(``build/LEVEL/handoff/signoff/summary.txt``), 37 steps each, and then
``compare-lef`` and ``compare-lef-fails``.

.. code-block:: text

   equiv-routed-fails: pass, differences found in the changed netlist: 1     (both grades)
   compare_lef: the abstracts agree
   refused   lef_pin_moved: FAIL  signal pins alike  508 of 509 ... differ: s_axis_tvalid
   PASS  north and south positions: 381 pins at their planned positions

The drop estimates, worse rail:

======================== ================== ================== ================
Estimate of the drop     ``rxc``            ``rxc_1000``       Limit
======================== ================== ================== ================
At the floorplan         15.89 mV           19.75 mV           21.0 mV
At placement             14.43 mV           18.63 mV           21.0 mV
After the clock tree     15.43 mV           20.77 mV           21.0 mV
Routed layout            15.47 mV           19.98 mV           21.0 mV
Macros at 12 mW (bad)    52.97 mV, refused  54.10 mV, refused
Sign-off, VDD / VSS      15.3 / 15.0 mV     19.8 / 19.0 mV     21 mV
======================== ================== ================== ================

The estimate after the clock tree of the 1000 MHz grade, which failed in
signoff-11 at 21.80 mV, reads 20.77 mV, 1.0 mV over sign-off and 0.23 mV
under the limit. On the routed layout the estimate is within 0.2 mV of
sign-off in both grades.

3. Open Items
=============

The grid and layout are those of signoff-11, so its open items other than
the estimate stand: the drop at 1000 MHz keeps 6% of the limit in hand, not
10%; the M7 wires take 25.6% of the tracks by the stricter count; the
routed utilization of the 1000 MHz grade is 53.6%; and the bad input of
``equiv-routed-fails`` still depends on the order of the netlist (it was
found in both grades here, as the netlists are those of signoff-11).

4. Release Runs
===============

Both release runs on this build passed, each with its ``record`` check
matching ``runs/signoff.csv`` (19 of 19 items):

.. code-block:: text

   SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxc_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
