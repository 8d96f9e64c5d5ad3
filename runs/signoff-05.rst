======================================================
signoff-05: Whole Sign-off of the Third Review's RTL
======================================================

signoff-05 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 16e2344, with nothing built beforehand. Against signoff-04 it carries
the RTL changes of DR-22 to DR-26 (``doc/design_review.rst``), the north and
south pins in a fixed bit order, the IR estimates on the workload's activity,
the hand-off view checks and the scan exit check.

1. Rebuild
==========

Platform, synthesis, layout and views took 0, 5, 101 and 37 s. Synthesis gave
39,677 cells, 140 more than signoff-04, for the holding register's valid flag,
the two 6-bit counts behind ``RETIRED``, its synchronizer and the hclk settle
count. Global routing ended with 21 gcell edges over their adjusted capacity,
all with free tracks, and detailed routing with no violation.

2. Sign-off
===========

Every check passed:

.. code-block:: text

   SIGNOFF PASS rxc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are compared with signoff-04 below.

======================== ================== ================== ================
Figure                   signoff-04         signoff-05         Limit
======================== ================== ================== ================
Setup slack, func, SS    +87.8 ps           +190.6 ps          0
Hold slack, SS / FF      +25.9 / +10.0 ps   +29.3 / +10.9 ps   0
Power                    73.8 mW            74.4 mW            none set
Static IR drop, VDD      16.8 mV            16.5 mV            21 mV (3%)
Static IR drop, VSS      16.8 mV            17.0 mV            21 mV (3%)
Utilization              52.5%              52.8%              52%
Placed cells             52,104             53,048             100,000 (synth)
SLVT share               0.77%              3.9%               25%
Router violations        0                  0                  0
======================== ================== ================== ================

The worst setup path at SS is no longer a counter's carry chain but
``s_axis_tvalid`` into the ingress word register (+190.6 ps). The pins moved
and repair took more cells to SLVT (3.9% against 0.77%), and
``runs/paths-01.rst`` shows that the counters' slack follows repair's choice of
threshold voltage on their chains. Which of the two moved the counters off the
worst path was not traced. The worst hold path at FF is the bridge's write
data into an engine bank (+10.9 ps), of the kind that ``runs/paths-01.rst``
reads as held by wire and setup buffers.

The margin against 21 mV is 4.5 mV on VDD and 4.0 mV on VSS. The worst
points are again clock buffers at mid-height:

.. code-block:: text

   drop/VDD: 2.3567 % (at most 3), 16.5 mV at clkbuf_3_0__f_core_clk (130.734, 41.85)
   drop/VSS: 2.4334 % (at most 3), 17 mV at g_engine[5].u_engine.u_bank0.u_macro_clock_buf (291.276, 34.02)

3. Own Checks
=============

Every step of ``make signoff`` passed. The figures of the checks that give one
are listed below.

========================= ======================================================
Check                     Figure
========================= ======================================================
check-floorplan           placed utilization 51.0%, M6 8.3%, M7 20.3%, chains
                          of 702 to 703 core flops and 138 hclk flops
scan-shift                16 chains, 903 shift edges, no macro write after the
                          exit
scan-shift-exit-fails     17 macro write enables rise when ``scan_mode`` falls
                          before the resets
reset-x                   no unknown control output after either reset
ir-estimate               15.2 mV VDD, 14.7 mV VSS after placement
ir-estimate-cts           18.1 mV VDD, 17.7 mV VSS after the tree
ir-estimate-fails         37.3 mV with the macros at 12 mW, refused
check-vt                  SLVT 3.9% of 53,048 cells
check-clocks              core_clk registers 297.4 to 312.4 ps at SS, 15.1 ps
                          of skew; SRAMs 314.1 to 329.0 ps
check-model               40 func arcs and 14 shift arcs within 5 ps at each
                          corner, and the shift resets' latency rows
========================= ======================================================

The ``--record`` flag rewrote ``runs/signoff.csv`` in the clone. The record
committed is that of signoff-06, the run of the release commit.
