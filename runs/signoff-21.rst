=========================================
signoff-21: Whole Sign-off of Release 2.1
=========================================

signoff-21 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
the release commit 4053a80, with nothing built beforehand. It builds ``rxc``
and ``rxc_1000`` side by side from the mended RTL, with the routed hold
repair of commits 879046a and 042af8c, signs off each and runs every own
check, and ends with ``compare-lef`` and ``compare-lef-fails``. A link to the
locked limits stood beside the clone's folder, so sign-off's ``lock`` check
applied at both grades. ``make signoff`` took 56 minutes with two chains
of 7 threads. The mend was laid out by this new run of both grades, not by a
metal-only fix with the spare cells, so no ECO script or patch is left
outside the build.

1. Sign-off
===========

Sign-off passed at both grades, 28 checks at each:

.. code-block:: text

   SIGNOFF PASS rxc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxc_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench passed its 16 runs at both grades, among them ``core_reset`` with
its 48 reset phases across a refused action high word, each ending with
ERROR and the entry unchanged. The final netlists of both grades are proved
equal to the mended RTL by sign-off's ``equiv`` and by ``make
equiv-routed``. Before and after the mend the figures are as below
(release 2.0 is signoff-19; the first build with the mend is signoff-20).

============================= ============== ============== ============== ============== ============
Figure                        ``rxc`` 2.0    ``rxc`` 2.1    ``rxc_1000``   ``rxc_1000``   Limit
                                                            2.0            2.1
============================= ============== ============== ============== ============== ============
Setup slack, func, SS         +140.2 ps      +141.4 ps      +59.9 ps       +18.4 ps       0
Hold slack, SS / FF           +19.5 / +7.8   +28.6 / +12.5  +19.6 / +1.3   +31.6 / +13.2  0
Static IR drop, VDD / VSS     16.1 / 15.7 mV 15.5 / 15.2 mV 19.8 / 19.3 mV 19.8 / 19.3 mV 21 mV
Power                         73.9 mW        74.0 mW        91.9 mW        92.2 mW        none set
Latency                       58 cycles      58 cycles      58 cycles      58 cycles      64
Cycles per packet             5.996          5.996          5.996          5.996          6.0
Synthesized cells             39,706         39,928         39,589         39,628         100,000
Placed cells                  54,962         53,779         56,816         57,587
Utilization, placed / routed  51.1 / 53.4%   51.1 / 53.0%   51.3 / 53.5%   51.1 / 53.7%   52% (placed)
SLVT share                    3.9%           3.9%           4.5%           4.4%           25%
Wire length                   461.7 mm       483.9 mm       476.0 mm       479.0 mm
Mutants caught                29/30, 20/20   29/30, 20/20   29/30, 20/20   29/30, 20/20   26/30, 14/20
Coverage, lines / branches    99.7 / 99.4%   99.7 / 99.4%   99.3 / 99.1%   99.3 / 99.1%   90%
============================= ============== ============== ============== ============== ============

The hold figures are the worse of the func and shift modes at each corner.
The routed hold repair changed 127 cells and routed 240 nets again at
``rxc`` (flow hold -1.09 to +12.93 ps), and 195 cells and 372 nets at
``rxc_1000`` (-3.82 to +12.00 ps), with no routing violation left. At
``rxc_1000`` the worst setup path is the carry of the 32-bit counter
``CUT_CHAINS`` in the register bridge (``count_cut_chains[1]`` to
``[31]``), +18.4 ps against +59.9 ps for release 2.0's worst path; the
synthesis of the mended RTL gave 39 more cells there and 222 more at
``rxc``, for one changed flip-flop.

Sign-off's mutant 22 survives at both grades, as in release 2.0:

.. code-block:: text

   survivor 22 (all): rtl/rxc_engine.sv:415: bit 5 of a constant inverted in 'if (!rst_n) begin',
   in the logic of g_engine[3].u_engine.first_id (Yosys's $mux, pin A, bit 5 of 9)

2. Own Checks
=============

Every step of ``make signoff`` passed at both grades
(``build/LEVEL/handoff/signoff/summary.txt``), 38 steps each, and then
``compare-lef`` and ``compare-lef-fails``. Both abstracts are release 1.2's
byte for byte (sha256 2b541725...).

The drop estimates, worse rail, are given below.

======================== ================== ================== ================
Estimate of the drop     ``rxc``            ``rxc_1000``       Limit
======================== ================== ================== ================
At the floorplan         16.68 mV           20.73 mV           21.0 mV
At placement             15.11 mV           19.19 mV           21.0 mV
After the clock tree     15.93 mV           19.83 mV           21.0 mV
Routed layout            15.55 mV           19.85 mV           21.0 mV
Sign-off                 15.5 mV            19.8 mV            21.0 mV
======================== ================== ================== ================

The own checks hold the same structure as release 2.0's: 14 spare groups of
24 cells (336, 36.74 um2), 16 scan chains with all 10,678 flip-flops (702
to 703 on the core chains, 138 on the hclk chain), and the M6 and M7 grid
at 9.8% and 24.5% of the tracks on the track grid. At SS the 26 core_clk
spare flip-flops of ``rxc_1000`` arrive between 275.5 and 287.6 ps, within
the registers' 273.5 to 306.8 ps. The timing models agree with the block
within 1.5 ps at ``rxc`` and 2.5 ps at ``rxc_1000``, against a tolerance of
5 ps (``make check-model``).

3. Release Runs
===============

``signoff run signoff/LEVEL.toml --release -j 7`` on the same build gave
SIGNOFF PASS for both grades, 29 checks at each (``record`` included), with
the figures of ``runs/signoff.csv`` that this run renewed matched:

.. code-block:: text

   SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxc_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

4. Pictures
===========

``runs/layout_rxc.png`` and ``runs/layout_rxc_1000.png`` are made by
``make layout-picture`` from the routed DEFs of this run.
