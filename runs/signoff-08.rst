===============================================
signoff-08: Whole Sign-off of Release 1.1
===============================================

signoff-08 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit e169fc7, with nothing built beforehand, and the release run
``signoff run signoff/rxc.toml --release`` on the same build. Against release
1.0 (commit d1ca2aa, run signoff-06) the commit fixes the west pins at planned
heights, adds the scan chain view, the timing models' own check arcs, the
GDS view without dates, the proof of the routed netlist, and the testbench's
in-flight and ``RETIRED`` assertions (DR-27 to DR-31). The RTL, the
constraints and every layout setting but the pins are unchanged.

1. Pins
=======

The west pins moved from the pin placer's places to the groups of
``flow/pin_plan.tcl``: scan at y = 2.0 to 14.7 um, AHB-Lite inputs at 23.2 to
44.4 um, clocks and resets at 45.5 to 47.8 um, and AHB-Lite outputs at 49.0 to
61.6 um. Before the clean run, a development build of the same pin script was
judged with ``signoff run --only slack,electrical``: setup +197.9 ps and hold
+11.5 ps, both passing, against +190.6 and +10.9 ps in signoff-06. The layout
flow's own report moved from +87.0 to +60.0 ps on the ``scan_en`` paths of its
merged constraints, which sign-off holds by case analysis in ``func`` and
times at 10 ns in ``shift``. The scan ports now leave from the south band, so
the ``scan_en`` tree starts there.

2. Sign-off
===========

Every check passed:

.. code-block:: text

   SIGNOFF PASS rxc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: every step passed

======================== ================== ================== ================
Figure                   signoff-06         signoff-08         Limit
======================== ================== ================== ================
Setup slack, func, SS    +190.6 ps          +197.9 ps          0
Hold slack, SS / FF      +29.3 / +10.9 ps   +24.8 / +11.5 ps   0
Power                    74.4 mW            73.7 mW            none set
SRAM power               54.1 mW            54.1 mW            3 mW a macro
Static IR drop, VDD      16.5 mV            16.4 mV            21 mV (3%)
Static IR drop, VSS      17.0 mV            17.3 mV            21 mV (3%)
Die area                 39,199.9 um2       39,199.9 um2       39,200 um2
Utilization              52.8%              52.7%              52%
Synthesized cells        39,677             39,677             100,000
Placed cells             53,048             52,730
Wire length              474.0 mm           476.7 mm
Coverage, lines          99.7% (736 of 738) 99.7% (736 of 738) 90%
Coverage, branches       99.4% (326 of 328) 99.4% (326 of 328) 90%
Mutants caught           30/30, 20/20       30/30, 20/20       26/30, 14/20
Cycles per packet        5.996              5.996              6.0
Latency                  58 cycles          58 cycles          64 cycles
======================== ================== ================== ================

The worst setup path now runs from ``u_ingress.event_header`` to bit 31 of
the headers counter in the bridge, where signoff-06's began at
``s_axis_tvalid``. ``runs/signoff.csv`` is this run's record.

3. Own Checks
=============

All 35 steps of ``make signoff`` passed (``build/handoff/signoff/summary.txt``).
The new ones gave the following lines.

.. code-block:: text

   equiv-routed: Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 18
   equiv-routed-fails: pass, differences found in the changed netlist: 1
   SCAN-SHIFT PASS: 16 chains, 903 shift edges, every bit out and every flop as the view gives, ...
   refused   lef_west_swap: FAIL  west order: ahb_haddr[4] is pin 46, expected ahb_haddr[3]
   refused   reset_bound_moved: FAIL     func  core_rst_n  core_clk  setup  fall  10  -  161.8  191.8  +30.0
   refused   reset_hold_back: FAIL     func  core_rst_n  core_clk  hold  fall  10  -  none  97.7  held by the model only
   refused   changed sha256: FAIL  rxc.gds differs: ...
   in-flight headers: largest 39 at cycle 13777, bound 39
   retired-assert-fails: pass, each assertion fails on its bad input

``check-model`` judged 5,916 figures in each ``func`` model and 5,960 in each
``shift`` model, all within 5 ps, the largest difference 2.0 ps. The IR
estimates read 15.2 mV after placement and 17.9 mV after the tree. The SLVT
share is 2.4% of 52,730 cells. The register skew is 22.2 ps at SS and 18.9 ps
at FF on ``core_clk``.

4. Release Run
==============

``signoff run signoff/rxc.toml --release`` then ran on the same build, with its
own output folder, ran every check again under the release bars with nothing
open, and compared the figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5. Views
========

The views of release 1.1 are listed below with the sha256 that
``manifest.txt`` gives. A second clean build of the same commit gave each of
them byte for byte (run handoff-04).

================== ============= ==================================================================
View               Size (bytes)  sha256
================== ============= ==================================================================
rxc.gds            111,943,212   a0b60dadba14b1b569308b5c08620a007dcc46d086c4ff5758ed8937ab7bdc55
rxc.lef            100,109       85ca3a08107fdac12b752da973aea692c738ad1594e224757249bb511a439fa5
rxc.v              6,662,880     a28d552d33c940303aee3c76eccb412659b4cf2a96d9e1b89722236740895b24
rxc_scan.txt       788,991       5903ccc85b5820c398df333432e3a636cfe9d2ba3d41ee319d2470121d7e0f6f
rxc_func.sdc       285,421       771c366efd595f86520fe0540c077aca30a2972361bb4d2a0ac533efdbaf1193
rxc_shift.sdc      284,821       27d603b353f2e15da7598bea515ca7d1fd0b6587735d5ef7f6c42ec6909f681c
rxc_SS.spef        74,187,853    0682358c51f03783f94c470410cab5b9a515ae5e54eb13e657605c85732e4745
rxc_FF.spef        74,187,855    c9c9bf97eb64e1ecb0f751b2cb73c6e4a3ca5266adfd6a8f7d919cbb35203050
rxc_func_SS.lib    1,415,418     a21bdab79e5070690b7548cd3c330a482efbef80124118cc3930395a1a75f205
rxc_func_FF.lib    1,383,447     01d529e1b33d28528c802a6fdfc370047a5ebc2e14b6cf56969fa4a5aa293114
rxc_shift_SS.lib   1,423,361     8fd708f7255ab03f73848f9cc693f0470a5e6b9559bd7e77abe5d9b1c1d1619b
rxc_shift_FF.lib   1,392,134     9621426974c9605685dd49d14c96ebc9c4325822bed87cbb73571e7afd8646cb
================== ============= ==================================================================

The layout picture ``runs/layout.png`` was drawn from this run's final DEF by
``make layout-picture``.

6. Not Checked
==============

Sign-off did not run on the views, and no chip-level design read them. The
development build of section 1 is not a recorded sign-off.
