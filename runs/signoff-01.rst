============================================
signoff-01: Whole Sign-off from a Clean Tree
============================================

signoff-01 is ``make signoff`` on a clean checkout of the tree after RTL
freeze (the README's commit of that name), with nothing built beforehand. It
rebuilt the trimmed platform, the netlist, the layout to GDS at 420 x 93.333
um and the hand-off views, ran the whole sign-off, and then every check of
the project's own.

1. Rebuild
==========

The clean rebuild synthesized the netlist afresh (sha256 c598a96c, 39,462
cells), where route-10 had reused a netlist made under an earlier revision
of the constraints (57ef76a6). The layout therefore differs from route-10's
in detail, and the figures below, not route-10's, are the ones that the
committed files reproduce. Platform, synthesis, layout and views took
1, 8, 158 and 50 s. Global routing ended with 10 gcell edges over their
adjusted capacity, all with free tracks, and detailed routing with none.

2. Sign-off
===========

Every check that ran passed, except the two below:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1574 s
           fail drop/VDD: 3.8831 % (at most 3), 27.2 mV at u_lookup.u_action1.u_macro (222.517, 42.768)
           fail drop/VSS: 3.7937 % (at most 3), 26.6 mV at u_lookup.u_action1.u_macro (222.517, 42.384)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rxc: run once with --record, and commit it
   SIGNOFF FAIL rxc (not signed off): 26 passed; failed: record; open: ir

The record check failed only because no recorded run existed yet. A second run
with ``--record`` on the same build wrote ``runs/signoff.csv`` and ended
``SIGNOFF OPEN rxc (not signed off): 26 passed; open: ir``, with the same
figures. The lock check was not applicable in the clean tree, which has no
locked copy beside it, and it passes in the working tree.

The main figures were the following.

======================== ================== ================
Figure                   Value              Limit
======================== ================== ================
Setup slack, func, SS    +80.7 ps           0
Setup slack, func, FF    +441.7 ps          0
Hold slack, SS / FF      +29.0 / +9.2 ps    0
Clock skew, insertion    23.2 ps, 282 ps    none set
Power                    115.0 mW           none set
Macro power              95.1 mW            18 x 3 mW stated
Static IR drop           3.88%, 27.2 mV     3%
Utilization              52.6%              52%
Placed cells             52,259             100,000 (synth)
Router violations        0                  0
======================== ================== ================

3. Own Checks
=============

The project's checks in the same run gave the following results.

========================= ====== ==============================================
Check                     Result Figure or reason
========================= ====== ==============================================
check-floorplan           pass   placed utilization 50.8%, M6 8.3%, M7 20.3%
check-floorplan-fails     pass   7 bad cases refused
check-gds, -fails         fail   the scripts lacked a Python interpreter in a
                                 clean environment. Run again on the same GDS
                                 with one named, they passed (no M8, M9, V7 or
                                 V8 shape, and the added M8 shape refused)
reset-x, -fails           pass   no X on a control output after either reset
scan-shift, -fails        pass   16 chains shifted, no macro enable rose
ir-estimate               fail   activity 0.1 on the placed design, over 21 mV
ir-estimate-cts           fail   activity 0.1 after the tree, over 21 mV
ir-estimate-spec, -fails  pass   18.7 mV VDD, 18.2 mV VSS at 3 mW a macro
check-vt                  pass   0.96% SLVT of 52,259 cells
check-vt-fails            fail   the bad case's 1% limit lay above 0.96%, and
                                 it is 0% since
check-clocks, -fails      pass   core_clk skew 18.0 ps at SS, 23.3 ps at FF
========================= ====== ==============================================

The two ``ir-estimate`` targets take an activity of 0.1 for every net, which
gives the logic about twice the power that sign-off's workload measures, so
they stay over the limit and are kept as the design's pessimistic bound. The
static IR drop stays open in ``signoff/pending``.
