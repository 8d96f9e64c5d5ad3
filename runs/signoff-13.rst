=====================================================
signoff-13: Whole Sign-off of Release 1.2, 0.572 um M7 Wires
=====================================================

signoff-13 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 95a1e8f, with nothing built beforehand, followed by ``signoff run
signoff/rxc.toml --release`` and ``signoff run signoff/rxc_1000.toml
--release`` on the same build. It took 65 minutes on the flow's 8 threads.
Against signoff-12 (commit 6084e2e) the commit narrows the M7 supply wires
of both grades from 0.608 to 0.572 um on the same centre lines, so that the
grid takes under 25% of the M7 tracks on the router's track grid, and adds
that count to ``make check-floorplan`` (run ir-05). The RTL and constraints
are those of signoff-11 and signoff-12.

1. Sign-off
===========

Sign-off passed for both grades, 28 checks each, and ``make signoff`` ended
with every step of both grades passed:

.. code-block:: text

   SIGNOFF PASS rxc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxc_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   drop/VDD 2.9644 % (at most 3), 20.8 mV at g_engine[4].u_engine.u_bank1.u_macro_clock_buf (252.45, 37.53)   (rxc_1000)
   signoff: both grades and every step passed

======================== ================== ================== ================
Figure                   ``rxc``            ``rxc_1000``       Limit
======================== ================== ================== ================
Period of core_clk       1.25 ns            1.0 ns
Setup slack, func, SS    +196.1 ps          +48.1 ps           0
Hold slack, SS / FF      +26.0 / +8.0 ps    +22.5 / +8.2 ps    0
Power                    73.7 mW            92.7 mW            none set
SRAM power               54.1 mW            67.0 mW            3 / 3.72 mW each
Static IR drop, VDD      16.0 mV            20.75 mV           21 mV (3%)
Static IR drop, VSS      15.8 mV            20.6 mV            21 mV (3%)
Die area                 39,199.9 um2       39,199.9 um2       39,200 um2
Utilization, routed      52.6%              53.8%              52%
Synthesized cells        39,677             39,197             100,000
Placed cells             52,452             57,622
SLVT share               2.4%               6.0%               25%
Wire length              476.5 mm           522.2 mm
Mutants caught           30/30, 20/20       30/30, 20/20       26/30, 14/20
Cycles per packet        5.996              5.996              6.0
Latency                  58 cycles          58 cycles          64 cycles
======================== ================== ================== ================

The 1000 MHz grade's worst setup path runs from the dispatcher's
``last_pick`` register to a ``credit`` counter. Against signoff-12 the
narrower wires raised the 1000 MHz grade's drop from 19.8 to 20.75 mV and
the 800 MHz grade's from 15.3 to 16.0 mV; the layouts changed with the
grid, and the setup slack of both grades rose (+175.7 to +196.1 ps and
+40.0 to +48.1 ps).

2. Own Checks
=============

Every step of ``make signoff`` passed for both grades
(``build/LEVEL/handoff/signoff/summary.txt``), 37 steps each, and then
``compare-lef`` and ``compare-lef-fails``.

.. code-block:: text

   PASS  M7 grid under 25% of tracks  21.2%
   PASS  M7 tracks taken on the track grid 24.5% (1610 of 6563 tracks touched)
   refused   floorplan_m7_wide: FAIL  M7 tracks taken on the track grid 26.7% (1750 of 6563 tracks touched)
   equiv-routed-fails: pass, differences found in the changed netlist: 1     (both grades)
   compare_lef: the abstracts agree
   PASS  north and south positions: 381 pins at their planned positions

The drop estimates, worse rail:

======================== ================== ================== ================
Estimate of the drop     ``rxc``            ``rxc_1000``       Limit
======================== ================== ================== ================
At the floorplan         16.68 mV           20.73 mV           21.0 mV
At placement             15.14 mV           19.55 mV           21.0 mV
After the clock tree     16.05 mV           20.93 mV           21.0 mV
Routed layout            16.16 mV           20.95 mV           21.0 mV
Macros at 12 mW (bad)    55.54 mV, refused  56.72 mV, refused
Sign-off, VDD / VSS      16.0 / 15.8 mV     20.75 / 20.6 mV    21 mV
======================== ================== ================== ================

The two abstracts are byte for byte the same. Every figure of the eight
timing models of each grade agreed with its block within 5 ps (23,752
figures a grade, at most 1.0 ps apart at 800 MHz and 3.5 ps at 1000 MHz).
On the 1000 MHz layout ``make paths LEVEL=rxc_1000 PATHS_STAGE=final`` gives
the state loop +90.3 ps in the flow's timing, at engine 4, bank 0 to bank 1.

3. Pictures
===========

``runs/layout_rxc_1000.png`` and ``runs/layout_rxc.png`` were drawn from
this run's final DEF files by ``make layout-picture LEVEL=rxc_1000`` and
``LEVEL=rxc``, and ``runs/signoff.csv`` is this run's record.

4. Release Runs
===============

Both release runs on this build passed, each with its ``record`` check
matching ``runs/signoff.csv`` (19 of 19 items):

.. code-block:: text

   SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxc_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Coverage in the release runs: 99.7% of lines and 99.4% of branches at
800 MHz and 99.3% and 99.1% at 1000 MHz, as before.
