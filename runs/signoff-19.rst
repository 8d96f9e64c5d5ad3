=====================================================
signoff-19: Whole Sign-off of Release 2.0
=====================================================

signoff-19 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
the release commit 17874d0, with nothing built beforehand. It builds
``rxc`` and ``rxc_1000`` side by side from the RTL, signs off each and runs
every own check, and ends with ``compare-lef`` and ``compare-lef-fails``. A
link to the locked limits stood beside the clone's folder, so sign-off's
``lock`` check applied at both grades. ``signoff run signoff/LEVEL.toml
--release`` then ran for each grade on the same build, each with an
``--out`` folder of its own. ``make signoff`` took 73 minutes with
two chains of 7 threads. Every view of both grades repeats signoff-18's
sha256, since commit 17874d0 changed only an own check's bad input.

1. Sign-off
===========

Sign-off passed at both grades, 28 checks at each:

.. code-block:: text

   SIGNOFF PASS rxc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxc_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ir drop/VDD 2.8324 % (at most 3), 19.8 mV at u_lookup.u_action0.u_macro (198.541, 42.768)   (rxc_1000)

The figures of both grades are given below with release 1.2's (signoff-13).

============================= ============== ============== ============== ============== ============
Figure                        ``rxc`` 1.2    ``rxc`` 2.0    ``rxc_1000``   ``rxc_1000``   Limit
                                                            1.2            2.0
============================= ============== ============== ============== ============== ============
Setup slack, func, SS         +196.1 ps      +140.2 ps      +48.1 ps       +59.9 ps       0
Hold slack, SS / FF           +26.0 / +8.0   +19.5 / +7.8   +22.5 / +8.2   +19.6 / +1.3   0
Static IR drop, VDD / VSS     16.0 / 15.8 mV 16.1 / 15.7 mV 20.75 / 20.6   19.8 / 19.3 mV 21 mV
Power                         73.7 mW        73.9 mW        92.7 mW        91.9 mW        none set
Latency                       58 cycles      58 cycles      58 cycles      58 cycles      64
Cycles per packet             5.996          5.996          5.996          5.996          6.0
Synthesized cells             39,677         39,706         39,197         39,589         100,000
Placed cells                  52,452         54,962         57,622         56,816
Utilization, placed / routed  51.1 / 52.6%   51.1 / 53.4%   51.8 / 53.8%   51.3 / 53.5%   52% (placed)
SLVT share                    2.4%           3.9%           6.0%           4.5%           25%
Wire length                   476.5 mm       461.7 mm       522.2 mm       476.0 mm
Mutants caught                30/30, 20/20   29/30, 20/20   30/30, 20/20   29/30, 20/20   26/30, 14/20
Coverage, lines / branches    99.7 / 99.4%   99.7 / 99.4%   99.3 / 99.1%   99.3 / 99.1%   90%
============================= ============== ============== ============== ============== ============

The SLVT share of release 2.0 leaves the 336 spare cells out. The 1000 MHz
grade's drop fell by 0.95 mV against release 1.2 and its worst node is now
an action macro's pin, not a clock buffer in an engine's channel
(``runs/base-02.rst``). Its hold slack at FF fell from +8.2 to +1.3 ps,
still met.

Sign-off's mutant 22 survives at both grades:

.. code-block:: text

   survivor 22 (all): rtl/rxc_engine.sv:415: bit 5 of a constant inverted in 'if (!rst_n) begin',
   in the logic of g_engine[3].u_engine.first_id (Yosys's $mux, pin A, bit 5 of 9)

It inverts one bit of ``first_id``'s reset value, which only the first
window after reset can show, and only with accepts whose IDs all lie above
0x1DF. The testbench is locked, so the row in ``signoff/pending`` names the
directed test that would catch it.

2. Own Checks
=============

Every step of ``make signoff`` passed at both grades
(``build/LEVEL/handoff/signoff/summary.txt``), 38 steps each, and then
``compare-lef`` and ``compare-lef-fails``.

.. code-block:: text

   PASS  abstract of release 1.2  build/rxc/handoff/views/rxc.lef 2b5417258049abac83532f74925a917c318b7c490521f8ebcd6a3a955579a594
   PASS  abstract of release 1.2  build/rxc_1000/handoff/views/rxc_1000.lef 2b5417258049abac83532f74925a917c318b7c490521f8ebcd6a3a955579a594
   refused   lef_pin_moved as release 1.2's abstract
   PASS  spare groups and mix         14 groups, 336 cells, 36.74 um2
   PASS  spare flop clocks            28 flops on ungated core_clk, ahb on hclk
   PASS  spares off the scan chains   no spare in the chain file, no scan pins
   PASS  16 scan chains               16 chains, 10678 flops, 0 scan flops off the chains
   PASS  core chains within 10%       702 to 703 flops, hclk chain 138
   refused   floorplan_spare_far: FAIL  spare unit groups at their registers worst rob 153.0 um, bound 30.0 um
   refused   floorplan_spare_on_chain: FAIL  spares off the scan chains   spare_engine3_dff_0 on chain 3
   equiv-spare-fails: pass, differences found with a spare read by the logic: 1
   SCAN-SHIFT PASS: 16 chains, 903 shift edges, every bit out and every flop as the view gives

The drop estimates, worse rail, are given below.

======================== ================== ================== ================
Estimate of the drop     ``rxc``            ``rxc_1000``       Limit
======================== ================== ================== ================
At the floorplan         16.68 mV           20.73 mV           21.0 mV
At placement             15.60 mV           19.25 mV           21.0 mV
After the clock tree     16.12 mV           19.90 mV           21.0 mV
Routed layout            16.14 mV           20.05 mV           21.0 mV
Sign-off                 16.1 mV            19.8 mV            21.0 mV
======================== ================== ================== ================

The spare groups' distances from what they serve, and the wire delay of
that distance at SS (0.5 r c d^2 with the placement's wire model), are
given below from ``make check-floorplan``.

=================== ======================= ======================= ============
Group               ``rxc``                 ``rxc_1000``            Delay at SS
=================== ======================= ======================= ============
Engine gates        4.0 to 4.1 um           3.9 to 4.1 um           0.0 ps
Engine flip-flops   13.9 to 14.7 um         13.7 to 14.8 um         0.5-0.6 ps
``dispatch``        9.6 um                  8.8 um                  0.2-0.3 ps
``aligner``         3.6 um                  3.7 um                  0.0 ps
``rob``             3.6 um                  3.0 um                  0.0 ps
``lookup``          23.6 um                 20.4 um                 1.2-1.6 ps
``bridge``          3.0 um                  3.3 um                  0.0 ps
``ahb``             3.1 um                  3.5 um                  0.0 ps
=================== ======================= ======================= ============

The clock check reports the spare flip-flops in a row of their own: at SS
the 26 core_clk spares of ``rxc_1000`` arrive between 249.6 and 256.5 ps,
within the registers' 240.4 to 279.4 ps. The timing models agree with the
block within 3.9 ps at ``rxc`` and 3.1 ps at ``rxc_1000``, against a
tolerance of 5 ps (``make check-model``).

3. Release Runs
===============

``signoff run signoff/LEVEL.toml --release -j 4`` on the same build gave
SIGNOFF PASS for both grades, 29 checks at each (``record`` included), with
the figures of ``runs/signoff.csv`` that this run renewed matched:

.. code-block:: text

   SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxc_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

4. Pictures
===========

``runs/layout_rxc.png`` and ``runs/layout_rxc_1000.png`` are made by
``make layout-picture`` from the routed DEFs of signoff-18, whose views this
run repeats byte for byte.
