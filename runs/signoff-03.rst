======================================================
signoff-03: Whole Sign-off with the SRAM Clocks Mended
======================================================

signoff-03 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 74dab7e, with nothing built beforehand. It differs from signoff-02 only
in ``flow/cts_post.tcl``, which now hangs each SRAM clock pin on a leaf buffer
that drives registers and nothing else (section 5 of
``runs/signoff-02.rst``). The netlist is the same (sha256 e2eb24ab).

1. Rebuild
==========

Platform, synthesis, layout and views took 1, 10, 172 and 36 s. Global
routing ended with 17 gcell edges over their adjusted capacity, all with free
tracks, and detailed routing with no violation.

2. Sign-off
===========

Every check that ran passed, except static IR drop:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1179 s
           fail drop/VDD: 3.8434 % (at most 3), 26.9 mV at u_lookup.u_action0.u_macro (198.541, 42.768)
           fail drop/VSS: 3.7489 % (at most 3), 26.2 mV at u_lookup.u_action0.u_macro (198.541, 42.384)
   SIGNOFF OPEN rxc (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The record check wrote ``runs/signoff.csv`` instead of comparing, as
``--record`` asks. The lock check was not applicable in the clean clone.
``signoff lock`` passes in the working tree.

The main figures are compared with signoff-02 below.

======================== ================== ================== ================
Figure                   signoff-02         signoff-03         Limit
======================== ================== ================== ================
Setup slack, func, SS    +167.9 ps          +87.8 ps           0
Setup slack, func, FF    +465.3 ps          +450.2 ps          0
Hold slack, SS / FF      +24.3 / +10.8 ps   +25.9 / +10.0 ps   0
SRAM clock spread, SS    133.5 ps           13.5 ps            none set
SRAM clock spread, FF    84.6 ps            16.4 ps            none set
Register clock skew, SS  20.0 ps            18.0 ps            none set
Power                    115.1 mW           114.9 mW           none set
Static IR drop           3.85%, 26.9 mV     3.84%, 26.9 mV     3%
Utilization              52.6%              52.5%              52%
Placed cells             52,072             52,104             100,000 (synth)
SLVT share               2.91%              0.77%              25%
Router violations        0                  0                  0
======================== ================== ================== ================

The worst setup path at SS is now the carry chain of the 32-bit OFFSET_ERRORS
counter (``u_ingress.event_offset_error`` to
``u_bridge.count_offset_errors[31]``, +87.8 ps), where signoff-02's was the
RESULTS counter's at +167.9 ps. Both paths run from register to register and
touch no macro, so the SRAM clocks do not enter them. The difference comes
from where placement and repair put these counters in each run, which was not
traced further. The bench figures are unchanged: 5.996 cycles a packet,
58 cycles of latency, 99.7% of lines and 99.4% of branches, and 30 of 30 and
20 of 20 mutants.

3. Own Checks
=============

The project's checks in the same run gave the following results.

========================= ====== ==============================================
Check                     Result Figure or reason
========================= ====== ==============================================
check-floorplan, -fails   pass   placed utilization 50.9%, M6 8.3%, M7 20.3%,
                                 16 chains of 701 to 702 core flops and 133 hclk
                                 flops
check-gds, -fails         pass   no M8, M9, V7 or V8 shape, and the added M8
                                 shape refused
check-resets, -fails      pass   no flop with an asynchronous set or reset,
                                 and the bad case refused
reset-x, -fails           pass   no X on a control output after either reset
scan-shift, -fails        pass   16 chains shifted, no macro enable rose
ir-estimate               fail   activity 0.1 on the placed design, 29.7 mV VSS
ir-estimate-cts           fail   activity 0.1 after the tree, 26.9 mV VSS
ir-estimate-spec, -fails  pass   18.2 mV VDD, 18.1 mV VSS at 3 mW a macro
check-vt, -fails          pass   0.77% SLVT of 52,104 cells
check-clocks, -fails      pass   registers 18.0 ps of skew at SS, 17.6 ps at
                                 FF, and SRAM clock pins 309.8 to 323.3 ps at
                                 SS
========================= ====== ==============================================

The two ``ir-estimate`` targets assume an activity of 0.1 on every net and
stay over the limit, as in signoff-02. Static IR drop stays open in
``signoff/pending``, for the reasons given in section 4 of
``runs/signoff-02.rst``, which hold here with the same figures.
