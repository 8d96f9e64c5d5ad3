=====================================================
signoff-11: Whole Sign-off of Release 1.2
=====================================================

signoff-11 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 5b7fc33, with nothing built beforehand, followed by ``signoff run
signoff/rxc.toml --release`` and ``signoff run signoff/rxc_1000.toml
--release`` on the same build. It builds both speed grades from the same
RTL, each in its own folder, and took 67 minutes on the flow's 8 threads.
Against signoff-10 the commit fixes the north and south pins at the
positions of release 1.1 (grade-03, section 4).

1. Sign-off
===========

Sign-off passed for both grades, and both release runs passed with
``runs/signoff.csv`` matched.

.. code-block:: text

   SIGNOFF PASS rxc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxc_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults       (--release)
   SIGNOFF PASS rxc_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (--release)

======================== ================== ================== ================
Figure                   ``rxc``            ``rxc_1000``       Limit
======================== ================== ================== ================
Period of core_clk       1.25 ns            1.0 ns
Setup slack, func, SS    +175.7 ps          +40.0 ps           0
Hold slack, SS / FF      +28.1 / +7.5 ps    +30.9 / +9.5 ps    0
Power                    73.8 mW            92.7 mW            none set
SRAM power               54.1 mW            67.0 mW            3 / 3.72 mW each
Static IR drop, VDD      15.3 mV            19.8 mV            21 mV (3%)
Static IR drop, VSS      15.0 mV            19.0 mV            21 mV (3%)
Die area                 39,199.9 um2       39,199.9 um2       39,200 um2
Utilization, routed      52.6%              53.6%              52%
Synthesized cells        39,677             39,197             100,000
Placed cells             52,736             57,372
SLVT share               2.6%               5.5%               25%
Wire length              477.7 mm           522.5 mm
Coverage, lines          99.7%              99.3%              90%
Coverage, branches       99.4%              99.1%              90%
Mutants caught           30/30, 20/20       30/30, 20/20       26/30, 14/20
Cycles per packet        5.996              5.996              6.0
Latency                  58 cycles          58 cycles          64 cycles
======================== ================== ================== ================

The 1000 MHz grade's worst setup path runs from an engine's ``fill_buffer``
to a bank's enable pin. The 800 MHz grade's views are byte for byte those of
signoff-10, so fixing the pins at their former places left its layout as it
was.

2. Own Checks
=============

Every step of ``make signoff`` passed for the 800 MHz grade
(``build/rxc/handoff/signoff/summary.txt``). For the 1000 MHz grade every
step passed but ``ir-estimate-cts``, and the abstracts of the two grades
agreed.

.. code-block:: text

   compare_lef: the abstracts agree
   refused   lef_pin_moved: FAIL  signal pins alike  508 of 509 ... differ: s_axis_tvalid
   PASS  north and south positions: 381 pins at their planned positions
   equiv-routed-fails: pass, differences found in the changed netlist: 1     (both grades)
   ir-estimate-cts (rxc_1000): worst 21.80 mV, over the 3% limit (21.0 mV)

======================== ================== ================== ================
Estimate of the drop     ``rxc``            ``rxc_1000``       Sign-off
======================== ================== ================== ================
At placement             13.95 mV           18.07 mV           15.3 / 19.8 mV
After the clock tree     16.65 mV           21.80 mV           15.3 / 19.8 mV
======================== ================== ================== ================

The estimate after the clock tree reads about 1.4 mV over sign-off at
800 MHz and 2.0 mV over at 1000 MHz, where it crosses the limit, and the step
stays failed. Its cell powers on the 1000 MHz layout were compared with
sign-off's power table cell by cell after the run: the 60,725 cells that both
hold draw 25.55 mW in the estimate and 25.43 mW at sign-off, and no 40 x 20 um
area differs by more than 0.03 mW. The SRAMs draw 3.72 mW each in both. The
difference therefore lies in how the estimate models the grid or the feeds,
which was not found.

3. Pictures
===========

``runs/layout_rxc_1000.png`` and ``runs/layout_rxc.png`` were drawn from
this run's final DEF files by ``make layout-picture LEVEL=rxc_1000`` and
``LEVEL=rxc``.
