=====================================================
handoff-01: Hand-off Views, SLVT Share and Clock Tree
=====================================================

.. sectnum::

handoff-01 wrote the hand-off views of the routed block and measured the SLVT
share, which sign-off does not judge, and the insertion delay and skew of the
clock tree at the registers and the SRAMs. It read route-10's final database
(420 x 93.333 um, netlist 57ef76a6, constraints faffa70b, 6_final.odb sha256
ae52ea3e, 6_final.gds 9668961a), from a copy of the flow's results taken after
its GDS had been written. The commands were the following, with
``HANDOFF_FINAL`` pointed at that copy:

.. code-block:: text

   make views check-vt check-vt-fails check-clocks check-clocks-fails

Views
=====

Each corner's view is written by a timer run that holds only that corner's
Liberty, from constraints without the ``set_driving_cell`` line. The fast
model's clock-to-output differs from the slow one's as it should
(``m_axis_tvalid`` at the smallest load: 506.3 ps at SS, 290.6 ps at FF). The
views written to ``build/handoff/views`` are listed below.

================ ============= ===================================================
File             Size (bytes)  Contents
================ ============= ===================================================
rxc.gds          111,977,816   Copy of the final GDS
rxc.lef          99,896        508 signal pins on M4 and M5, VDD and VSS on M7,
                               obstructions on M1 to M7 over the die
rxc.v            6,613,506     52,408 standard cells and 18 SRAMs, without fill,
                               decap and taps
rxc_SS.lib       1,424,417     Timing model at SS, minimum core_clk period
                               1,107.9 ps
rxc_FF.lib       1,372,754     Timing model at FF, minimum core_clk period
                               706.7 ps
rxc_SS.spef      74,867,276    Extracted parasitics
rxc_FF.spef      74,867,277    Extracted parasitics
rxc_func.sdc     284,122       Functional constraints written from the routed
                               block
================ ============= ===================================================

The trimmed extraction rules hold one model, so the two SPEF files carry the
same RC. They differ in three resistances in the fourth decimal place. The
abstract holds no M8, M9, V7 or V8 shape. The shift mode is not written out,
and its constraints remain ``constraints/rxc.sdc`` with ``SIGNOFF_MODE`` set
to ``shift``.

The model writer reported that it leaves out path exceptions given with
``-through`` or ``-to``, in a warning that ``tools/handoff_log.rst`` keeps.
Those are the reset and crossing bounds into the synchronizers, so the
models can be tighter than the block on those arcs.

SLVT Share
==========

The share counts standard cells and tie cells, without fill, decap, taps and
macros, and it equals the count in the flow's cell report.

.. code-block:: text

   LVT       50516    96.4%
   SLVT       1892     3.6%
   RVT           0     0.0%
   total     52408
   PASS  SLVT share 3.61% of 52408 cells, at most 25%

At a limit of 1% the check failed, as did a run without a database:

.. code-block:: text

   FAIL  SLVT share 3.61% of 52408 cells, over the 1% limit
   build/handoff/vt_bad/none.odb is missing; build the layout first

Clock Tree
==========

The arrivals below are the latest rising-edge arrivals at the clock pins, with
the flow's extracted SPEF and without the 5% derates, one corner a run.
The skew is the spread from the earliest to the latest pin.

======= ========= ========= ====== ========= ========= ========= =========
Corner  Clock     Sinks     Pins   Min (ps)  Mean (ps) Max (ps)  Skew (ps)
======= ========= ========= ====== ========= ========= ========= =========
SS      core_clk  registers 10,465 307.2     316.0     327.4     20.1
SS      core_clk  SRAM      18     318.8     327.7     335.2     16.4
SS      hclk      registers 132    119.7     124.1     127.1     7.4
FF      core_clk  registers 10,465 179.2     191.5     200.6     21.4
FF      core_clk  SRAM      18     190.2     196.6     202.9     12.7
FF      hclk      registers 132    74.2      75.5      77.1      3.0
======= ========= ========= ====== ========= ========= ========= =========

The SRAMs are clocked about 12 ps after the mean core_clk register at SS. No
skew bound is applied, because the specification sets none and sign-off
already judges the skew at the port registers. The check fails only on
missing data: a database or SPEF that is absent, a clock driver without
parasitics, or a register or SRAM clock pin without an arrival. With the
first action table's clock pin taken off its net it failed:

.. code-block:: text

   FAIL  1 clock pins without an arrival, such as u_lookup.u_action0.u_macro/clk

The figures of route-10 are compared below with those in route-09's record.

=============================== ================= =================
Figure                          route-09          route-10
=============================== ================= =================
Standard cells                  51,930            52,408
SLVT share                      4.5%              3.6%
core_clk registers at SS        305 to 325 ps     307.2 to 327.4 ps
core_clk register skew at SS    20 ps             20.1 ps
=============================== ================= =================

Not Run
=======

``make signoff`` was not run as a whole, and sign-off did not run on these
views. The flow's own checks, the reset and scan simulations and the IR
estimates were not repeated here. The Liberty models were not compared with
flat timing of the block, and the abstract's pins were not compared with the
GDS.
