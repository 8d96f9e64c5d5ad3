===============================================
route-11: First Layout of the Revised Reset RTL
===============================================

The second design review (DR-16 to DR-21) changed the RTL after
freeze: a first-beat flag on ``s_axis_tuser``, two no-match sets, reset
synchronizers of plain flops at both edges, an hclk reset that releases
with ``hrst_n``, and an idle-first dispatcher. route-11 is ``make gds`` on
the working tree of commit e65c60f with the constraints and settings of
fec015e (netlist e2eb24ab, constraints 01ec798b), 8 threads, the same
outline and seed as route-10. It was run to see whether the new reset
structure and the hrst_n budget close before the whole sign-off.

1. Questions
============

Two changes could have broken sign-off checks that passed before.

- ``hrst_n`` now reaches every hclk register through the reset OR, with the
  register port's 1.1 ns input budget. The check ``crossings`` takes an
  input with an input delay as synchronous unless a crossing names it, and
  the reset crossing now names ``core_rst_n`` alone.
- The reset synchronizers are scan flops on the chains. A chain must not end
  on a first stage, which the stitch now also checks for flops fed by a
  reset port.

2. Results
==========

The layout reached GDS in 4 minutes with synthesis. Global routing ended
with 19 gcell edges over their adjusted capacity, with free tracks left,
and detailed routing with no violation. A partial sign-off
(``--only crossings,sdc,constrained,exceptions,slack,clocks,electrical,structure``)
gave the following.

=============== =========== =========================================
Check           Result      Figure
=============== =========== =========================================
structure       pass        7 of 7
crossings       pass        12 of 12
slack           pass        setup +167.9 ps func SS, hold +10.8 ps FF
clocks          pass        16 of 16
electrical      pass        13 of 13
sdc             pass        21 of 21
constrained     pass        19 of 19
exceptions      pass        3 of 3
=============== =========== =========================================

Setup at the slow corner rose from +80.7 ps (signoff-01) to +167.9 ps. The
placed check (``make check-floorplan``) gave 50.9% utilization, 16 chains of
701 to 702 core flops and 133 hclk flops, and no scan flop off the chains.
``make check-resets`` found no flop with an asynchronous set or reset among
10,657, where the frozen netlist had 10.

Power, IR drop, DRC and LVS were not run here. They are in signoff-02.
