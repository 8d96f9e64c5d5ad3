======================================================
signoff-14: Whole Sign-off of Release 1.3, Four Levels
======================================================

signoff-14 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit e6d1e5e, with nothing built beforehand. It builds the grades ``rxc``
and ``rxc_1000`` side by side, each followed by its ECO level. Both grades
were signed off with every own check passing. At the ECO levels sign-off's
electrical check then refused three ports that the ``ID`` cones met without
their input buffers, so the two ECO levels were stopped, commit 609921b fixed
the cone writer, and ``make signoff-level LEVEL=rxc_eco1`` and
``LEVEL=rxc_1000_eco1`` (with ``--record``) rebuilt them in the same build
folder from that commit, followed by ``compare-lef`` and
``compare-lef-fails``. The fix touches only the ECO stage, so the grades'
results stand. ``signoff run signoff/LEVEL.toml --release`` then ran for all
four levels on the same build. The run took about 125 minutes with two
chains of 7 threads.

1. Sign-off
===========

Sign-off passed at all four levels, 28 checks at each grade and 29 at each
ECO level (``frozen`` and ``goals`` included):

.. code-block:: text

   SIGNOFF PASS rxc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxc_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxc_1000_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================= ============ ============ ============= ================= ==================
Figure                        ``rxc``      ``rxc_1000`` ``rxc_eco1``  ``rxc_1000_eco1`` Limit
============================= ============ ============ ============= ================= ==================
Setup slack, func, SS         +196.1 ps    +48.1 ps     +194.5 ps     +50.5 ps          0
Hold slack, SS / FF           +26.0 / +8.0 +22.5 / +8.2 +24.4 / +7.5  +22.1 / +7.8      0
Static IR drop, worse rail    16.0 mV      20.75 mV     16.04 mV      20.82 mV          21 mV
Power                         73.7 mW      92.7 mW      74.0 mW       93.1 mW           none set
Latency                       58 cycles    58 cycles    59 cycles     59 cycles         64
Cycles per packet             5.996        5.996        5.996         5.996             6.0
Synthesized cells             39,677       39,197       39,568        39,874            100,000
Placed cells                  52,452       57,622       52,674        57,807
Cells added / removed / moved --           --           644 / 422 / 0 793 / 608 / 0     800 added, 0 moved
Nets with other wiring        --           --           1,819         2,645
Utilization, routed           52.6%        53.8%        52.7%         53.9%             52% (placement)
Mutants caught                30/30, 20/20 30/30, 20/20 30/30, 20/20  30/30, 20/20      26/30, 14/20
============================= ============ ============ ============= ================= ==================

The grades' figures equal signoff-13's, and each grade's twelve views repeat
release 1.2's sha256 byte for byte (``make compare-views`` against
signoff-13's manifests). The ECO levels' ``frozen`` check found every kept
item unchanged, with the removed cells and the 80 new registers excepted,
and the ECO's drop at 1000 MHz keeps 0.18 mV in hand.

2. Own Checks
=============

Every step of ``make signoff`` passed at ``rxc`` (37 steps) and
``rxc_1000`` (37). ``compare-lef`` found the four abstracts alike in each
pair (``rxc`` with ``rxc_1000``, each grade with its ECO level), and they
are byte for byte the same; ``compare-lef-fails`` refused the moved pin. At
the ECO levels (36 steps each):

- ``eco-endpoints`` found no endpoint made negative. The worst slacks before
  and after, with sign-off's parasitics of each layout:

  ================= ================ ============= =============== ==============
  Level             func setup, SS   func hold, FF shift setup, SS shift hold, FF
  ================= ================ ============= =============== ==============
  ``rxc_eco1``      +196.0 to +194.4 +8.0 to +7.5  +4280 to +4211  +8.0 to +7.5
  ``rxc_1000_eco1`` +48.0 to +50.4   +7.7 to +7.2  +4080 to +3798  +7.7 to +7.2
  ================= ================ ============= =============== ==============

  ``eco-endpoints-fails`` refused a table with one endpoint set to -1 ps.
- ``equiv-routed`` proved each ECO netlist equal to the patched RTL, and
  ``equiv-routed-fails`` found the difference at the AND gate beside
  ``u_ahb.hrdata_q[5]`` at all four levels.
- ``ir-estimate-routed`` failed at ``rxc_1000_eco1``: 21.07 mV against
  21.0 mV, where sign-off reads 20.82 mV (``signoff/pending``). It read
  16.21 mV at ``rxc_eco1``.
- ``reset-x`` failed at ``rxc_eco1``: the four-state bench expected ``ID``
  0x52580308. The bench now takes the version-4 value at the ECO levels
  (``RESET_X_ID_VALUE``), and ``reset-x`` and ``reset-x-fails`` then passed
  at ``rxc_eco1`` on the same build, and at ``rxc_1000_eco1`` within the run.
- ``check-model`` failed at ``rxc_eco1`` on the hclk least-period arc only
  (808.7 ps in the models against 778.1 ps in the block's timing, tolerance
  5 ps), and passed at ``rxc_1000_eco1`` (``signoff/pending``).

Every other step passed at both ECO levels: the scan shift through each ECO
netlist with its chain view, the floorplan and track-share checks on the
final layout, the GDS layer check, the clocks, the SLVT share, the views and
their manifest, and the abstracts.

3. Release Runs
===============

All four release runs on this build passed, each with its ``record`` check
matching ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxc_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxc_1000_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

They ran with ``--out`` folders of their own, two at a time, so that the
parasitics of the grades stayed in place for the ECO levels' checks.

4. Pictures
===========

``runs/layout_rxc_1000_eco1.png`` was drawn from this run's final DEF of the
1000 MHz ECO level by ``make layout-picture LEVEL=rxc_1000_eco1``.
