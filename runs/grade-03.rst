=====================================================
grade-03: Closing the 1000 MHz Grade
=====================================================

grade-03 took the 1000 MHz grade from the released RTL to sign-off on the
widened grid. Each run below is a whole build of ``LEVEL=rxc_1000`` to GDS,
judged by ``make paths``, ``make check-floorplan`` and sign-off.

1. First Layout on the Widened Grid
===================================

The first layout used the released RTL and the layout settings of the
800 MHz grade, with the grade's constraint file and the 0.608 um M7 wires
(commit 8234562). A whole sign-off run passed 28 checks and failed only
``record``, which had no row for the new level yet. Setup slack was +47.6 ps
at SS on the state loop of engine 3, hold +11.2 ps at FF, and the drop
19.3 mV on VDD and 20.5 mV on VSS. ``make check-floorplan`` failed on
utilization, 53.5% of the core at placement against 52%. Timing-driven
placement had kept 1,402 um2 (20.7%) of sizing and buffers, against 486 um2
in the 800 MHz grade.

2. Cause
========

The layout flow times both scan ports in one merged mode with the func
periods, so that shift paths get hold repair. ``scan_en`` carried half a
core period of input delay against each clock. At 1.25 and 2.5 ns every hclk
edge is a core_clk edge, but at 1.0 and 2.5 ns the nearest edges of the two
clocks are 0.5 ns apart, so a ``scan_en`` path into the other clock's
registers had nothing left, and ``scan_mode`` kept 50 ps to ``s_axis_tready``.
The flow's own report read as follows.

.. code-block:: text

   u_ahb.request_write_data[15]$_DFFE_PP_/SE    -459.02 (VIOLATED)
   u_dispatch.alloc_tag[9]$_DFFE_PP_/SE         -370.25 (VIOLATED)
   m_axis_tvalid (output)                       -173.75 (VIOLATED)

Placement and repair then spent area on paths that no layout could meet,
and rebuilt the ``scan_en`` tree from fast SLVT buffers. Sign-off holds
``scan_en`` and ``scan_mode`` by case analysis in ``func`` and times them at
10 ns in ``shift``, so it never saw these paths.

Three settings were tried before the cause was found, each as a whole build:

- Placement without timing: placed utilization 50.4%, but the drop on VSS
  rose to 22.2 mV, over the limit.
- Timing-driven placement that keeps none of its sizing: placed utilization
  50.5% and the state loop at +101.8 ps in the flow's timing, but hold in
  ``shift`` failed by 6.4 ps at FF on 189 ``scan_en`` endpoints, behind the
  fast ``scan_en`` tree.
- A lower price of area in the placer's sizing: no change.

3. Fix
======

In the flow's merged mode the scan ports now count from the nearest edges of
the two clocks (``constraints/rxc.sdc``, commit 87ce90b). ``scan_en`` keeps
half a core period inside the block towards either clock, and ``scan_mode``
counts from the core_clk edge before each hclk edge. At 1.25 ns the budgets
are those of release 1.1, and sign-off's ``func`` and ``shift`` modes are
unchanged in both grades.

====================================== ============== ==============
Figure                                 Before         After
====================================== ============== ==============
Sizing kept by timed placement         1,402 um2      469 um2
Utilization at placement               53.5%          51.0%
State loop, worst engine (flow)        +31.6 ps       +83.8 ps
Worst class (flow)                     +31.6 ps       +31.5 ps
Setup at SS (sign-off)                 +47.6 ps       +49.6 ps
Hold at SS / FF (sign-off), ps         +32.2 / +11.2  +33.7 / +11.5
Drop VDD / VSS (sign-off), mV          19.3 / 20.5    19.3 / 20.3
====================================== ============== ==============

The worst path after the fix runs from ``fill_buffer`` of an engine to a
bank's enable pin, the path that grade-02 shortened in the RTL. Sign-off's
``slack``, ``ir``, ``clocks``, ``electrical`` and ``placement`` passed on
this layout.

4. Pins
=======

The first whole run of both grades (signoff-10) failed ``make compare-lef``
on 315 north pins. Only the west pins had fixed positions. The north and
south pins were placed by the pin placer in a centred region of each edge,
and it put the 1000 MHz grade's north pins 0.384 um west of the 800 MHz
grade's. Every north and south pin now has a fixed position
(``flow/pin_plan.tcl``, commit 5b7fc33), that of release 1.1 in the same
order and pitch, and ``make check-lef`` holds each one to it. It fails on
signoff-10's 1000 MHz abstract with 315 pins off the plan.

============================== ============== ==============
Figure, 1000 MHz grade         signoff-10     Fixed pins
============================== ============== ==============
Setup at SS (sign-off)         +49.6 ps       +40.0 ps
Hold at SS / FF (sign-off)     +33.7 / +11.5  +30.9 / +9.5
Drop VDD / VSS (sign-off)      19.3 / 20.3    19.8 / 19.0
State loop, worst engine       +83.8 ps       +88.3 ps
============================== ============== ==============

Slack and drop are in ps and mV. The whole sign-off of both grades followed
in run signoff-11.
