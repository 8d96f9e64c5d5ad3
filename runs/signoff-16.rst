=====================================================
signoff-16: Whole Sign-off of Release 1.3, Four Levels
=====================================================

signoff-16 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 9b62180, with nothing built beforehand. That commit differs from the
release commit 477eafd only in ``runs/``. It builds the grades ``rxc`` and
``rxc_1000`` side by side, each followed by its ECO level, and ends with
``compare-lef`` and ``compare-lef-fails``. A link to the locked limits stood
beside the clone's folder, so sign-off's ``lock`` check applied at all four
levels. ``signoff run signoff/LEVEL.toml --release`` then ran for each level
on the same build, each with an ``--out`` folder of its own, while the run
went on. ``make signoff`` took 118 minutes with two chains of 7 threads, and
the release runs 4 threads each beside it.

A first try of this run from commit 477eafd was ended by a shutdown of the
machine before the ECO levels' sign-off runs had finished, and nothing of it
is used here.

1. Sign-off
===========

Sign-off passed at all four levels, 28 checks at each grade and 29 at each
ECO level (``lock``, ``frozen`` and ``goals`` included):

.. code-block:: text

   SIGNOFF PASS rxc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxc_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxc_1000_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================= ============ ============ ============= ================= ==================
Figure                        ``rxc``      ``rxc_1000`` ``rxc_eco1``  ``rxc_1000_eco1`` Limit
============================= ============ ============ ============= ================= ==================
Setup slack, func, SS         +196.1 ps    +48.1 ps     +194.6 ps     +50.8 ps          0
Hold slack, SS / FF           +26.0 / +8.0 +22.5 / +8.2 +24.7 / +7.4  +22.6 / +8.3      0
Static IR drop, worse rail    16.02 mV     20.75 mV     16.04 mV      20.82 mV          21 mV
Power                         73.7 mW      92.7 mW      74.0 mW       93.1 mW           none set
Latency                       58 cycles    58 cycles    59 cycles     59 cycles         64
Cycles per packet             5.996        5.996        5.996         5.996             6.0
Synthesized cells             39,677       39,197       39,568        39,874            100,000
Placed cells                  52,452       57,622       52,674        57,805
Cells added / removed / moved --           --           642 / 420 / 0 791 / 608 / 0     800 added, 0 moved
Nets with other wiring        --           --           1,817         2,624
Utilization, routed           52.6%        53.8%        52.7%         53.9%             52% (placement)
SLVT share                    2.4%         6.0%         2.4%          5.8%              25%
Mutants caught                30/30, 20/20 30/30, 20/20 30/30, 20/20  30/30, 20/20      26/30, 14/20
Coverage, lines / branches    99.7 / 99.4% 99.3 / 99.1% 99.7 / 99.4%  99.7 / 99.4%      90%
============================= ============ ============ ============= ================= ==================

The grades' figures equal signoff-13's, and each grade's twelve views repeat
release 1.2's sha256 byte for byte (the manifests of this build against the
table of release 1.2 in the README). The ECO levels' ``frozen`` check found
every kept item unchanged, with the removed cells and the 80 new registers
excepted, and the ECO's drop at 1000 MHz keeps 0.18 mV in hand. Against
signoff-14, whose ECO cones took three ``ID`` hold feedbacks from output
port nets, ``rxc_eco1`` adds two cells fewer and removes two fewer, and
``rxc_1000_eco1`` adds two fewer; the 1000 MHz ECO level's hold at FF rose
from +7.8 to +8.3 ps and its setup slack from +50.5 to +50.8 ps.

2. Own Checks
=============

Every step of ``make signoff`` passed at ``rxc`` (37 steps), ``rxc_1000``
(37) and ``rxc_eco1`` (38). At ``rxc_1000_eco1`` every step but one of 38
passed. ``compare-lef`` found the four abstracts alike in each pair (each
grade with its ECO level), and ``compare-lef-fails`` refused the moved pin
of ``s_axis_tvalid``.

- ``ir-estimate-routed`` failed at ``rxc_1000_eco1``, as it did in
  signoff-14 and signoff-15:

  .. code-block:: text

     VDD  sources 140  worst drop  21.07 mV   3.01% of 0.70 V
     VSS  sources 140  worst drop  20.95 mV   2.99% of 0.70 V
     worst 21.07 mV, over the 3% limit (21.0 mV)

  Sign-off reads 20.82 mV on the same layout. It read 16.21 mV at
  ``rxc_eco1``, 16.16 mV at ``rxc`` and 20.95 mV at ``rxc_1000``. The item
  stands in ``signoff/pending``.
- ``ir-eco-share`` solved the estimate again with the added cells at no
  power:

  ================================== ============== ================
  Added cells at no power            ``rxc_eco1``   ``rxc_1000_eco1``
  ================================== ============== ================
  None (the estimate)                16.21 mV       21.07 mV
  Within 40 um of the worst node     16.19 mV (67)  21.01 mV (148)
  Within 80 um of the worst node     16.17 mV (195) 20.97 mV (423)
  Every added cell                   16.16 mV (642) 20.96 mV (791)
  ================================== ============== ================

  The worst VDD node of both ECO levels is a rail end beside the clock
  buffer of engine 4's bank 1, at (252.23, 57.51) um in ``rxc_eco1`` and
  (252.45, 37.53) um in ``rxc_1000_eco1``.
- ``eco-endpoints`` found no endpoint made negative. The worst slacks before
  and after, with sign-off's parasitics of each layout:

  ================= ================ ============= =============== ==============
  Level             func setup, SS   func hold, FF shift setup, SS shift hold, FF
  ================= ================ ============= =============== ==============
  ``rxc_eco1``      +196.0 to +194.5 +8.0 to +7.4  +4280 to +4214  +8.0 to +7.4
  ``rxc_1000_eco1`` +48.0 to +50.7   +7.7 to +8.4  +4080 to +3806  +7.7 to +8.4
  ================= ================ ============= =============== ==============

  ``eco-endpoints-fails`` refused a table with one endpoint set to -1 ps.
- ``check-model`` passed at both ECO levels: the hclk least period of the
  models agreed with the block's timing within 0.4 ps at ``rxc_eco1`` and
  0.2 ps at ``rxc_1000_eco1``.
- ``equiv-routed`` proved each netlist equal to its RTL, and
  ``equiv-routed-fails`` found the one difference at the changed AND gate
  at all four levels.

Every other step passed at every level: the four-state reset check with the
level's ``ID``, the scan shift through each netlist with its chain view, the
floorplan and track-share checks on the final layout, the GDS layer check,
the clocks, the SLVT share, the views and their manifest, and the abstracts.

3. Release Runs
===============

All four release runs on this build passed, each with its ``record`` check
matching ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxc_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxc_1000_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

4. Pictures
===========

``runs/layout_rxc_1000_eco1.png`` was drawn from this run's final DEF of the
1000 MHz ECO level by ``make layout-picture LEVEL=rxc_1000_eco1``.
