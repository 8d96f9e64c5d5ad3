=====================================================
handoff-03: Timing Models with the Block's Own Checks
=====================================================

.. sectnum::

handoff-03 rebuilt the four timing models so that their input checks and
pulse widths are the block's own, and extended the model check to every arc
that a model or the block holds. It read the final database of run
signoff-07 in place (``HANDOFF_FINAL`` pointed at its results), on 4 threads:

.. code-block:: text

   make platform
   make views check-model check-model-fails

Only the timing models changed. The GDS, abstract, netlist, SPEF and
constraint views have the sha256 of signoff-07, and a second run of
``make views`` gave the same sha256 for every model.

Model Writer's Arcs
===================

The extended check was first run on the models as the writer writes them
(``build/handoff/work/rxc_MODE_CORNER.written.lib``). Four classes of arc
differed from the block by more than 5 ps. The figures below are at SS with
a 10 ps slew, unless a slew is named, and the block's figures are taken with
the exceptions of its constraints view.

======================================= ============ ============ =====================
Arc                                     Writer (ps)  Block (ps)   Cause
======================================= ============ ============ =====================
``func`` core_rst_n setup, core_clk     12.4         262.0        ``-to`` bound left out
``func`` core_rst_n setup, hclk         143.7        256.0        ``-to`` bound left out
``func`` core_rst_n hold, core_clk      98.3         no check     ``-to`` exception left out
``func`` core_rst_n hold, hclk          -63.3        no check     ``-to`` exception left out
``shift`` core_rst_n setup, core_clk    713.7        901.5        latency counted
``shift`` core_rst_n setup, hclk        479.4        590.8        latency counted
``shift`` hrst_n setup, hclk            343.4        455.7        latency counted
s_axis_tdata[153] setup (fall), 110 ps  -91.3        -81.0        data slew
core_clk high pulse                     98.3         72.8         no CRPR
======================================= ============ ============ =====================

The writer leaves out every exception given with ``-to``, so in ``func`` the
bounds on ``core_rst_n`` into its synchronizers become plain setup and hold
arcs. Its setup arcs are then looser than the bound by the clock insertion
delay to the synchronizers (249.5 ps against core_clk and 112.3 ps against
hclk at SS), and its hold arcs ask for a hold that the block does not have. In ``shift`` the bound on both resets
names no ``-to`` and is kept, but the writer counts the clock insertion delay
that ``-ignore_clock_latency`` leaves out, so its setup arcs are 75 to
201 ps looser than the bound.

On 46 inputs at SS (44 at FF) the writer's setup rises less with the data
slew than the block's does. These are ports with a long net to their first
buffer, such as ``s_axis_tdata[153]`` (112 um, 26 fF, 102 ps of slew at the
buffer with an ideal port), and at 110 ps their setup was up to 10.3 ps short
of the block's, which is optimistic. At 10 ps every such arc agreed within
1 ps, and every hold arc agreed within 1 ps at both slews. The pulse width
arcs are stated without clock reconvergence pessimism removal, so they are 8
to 27 ps longer than the block's, which is pessimistic.

Clock to output, output slew, the combinational arcs from ``core_rst_n`` in
``shift``, the clock tree delays and the least period agreed within 2.1 ps.

Fix
===

``flow/views_corner.tcl`` now times, after the writer, the setup and hold of
every input against each clock at 8 clock slews and 8 data slews (0 to
320 ps), under the block's own constraints and without uncertainty, and the
pulse widths of each clock at the 8 clock slews. ``flow/model_checks.py``
puts these tables into the model in place of the writer's setup, hold and
pulse width groups, and keeps every other arc. The reset arcs are therefore
the block's bounds, and in ``func`` the hold arcs of ``core_rst_n`` are left
out.

=========== ============================ ============================ =========================
Model       Writer's check arcs          Block's check arcs           Difference
=========== ============================ ============================ =========================
``func``    780                          778                          core_rst_n hold, 2 clocks
``shift``   781                          781                          none
=========== ============================ ============================ =========================

A bound given with ``-ignore_clock_latency`` takes nothing from the clock
slew, so the reset tables have equal rows, as the block's figures show.

Model Check
===========

``check_model.tcl`` now judges every arc of each model and of the block, for
each edge, at input slews of 10 and 110 ps and output loads of 2 and 35 fF.
The specification's driver gives 12 ps at FF into the lightest input and
105 ps at SS into the heaviest (28.6 fF), and the loads bracket one gate at
the edge and 5 fF of wire into so heavy a port. An arc held on one side only
fails, as does an arc of the model file that the wrapper cannot time. Delay
arcs are timed before the view's exceptions are applied and checks after.
The results are listed below.

====== ====== ======== ======= ====================================================
Mode   Corner Figures  Failed  Largest difference
====== ====== ======== ======= ====================================================
func   SS     5,916    0       +2.1 ps, slew of ``ahb_hrdata[23]`` at 10 ps, 35 fF
shift  SS     5,960    0       +2.1 ps, slew of ``ahb_hrdata[23]`` at 10 ps, 35 fF
func   FF     5,916    0       +1.2 ps, slew of ``ahb_hrdata[14]`` at 10 ps, 35 fF
shift  FF     5,960    0       +1.2 ps, slew of ``ahb_hrdata[14]`` at 10 ps, 35 fF
====== ====== ======== ======= ====================================================

The reset arcs of the hand-off models at SS are listed below against the
block, in ps, rise and fall of the reset at each slew.

==================================== ============= ============= ============= =============
Arc                                  Block, 10 ps  Model, 10 ps  Block, 110 ps Model, 110 ps
==================================== ============= ============= ============= =============
``func`` core_rst_n setup, core_clk  262.0 / 240.8 262.0 / 240.8 279.4 / 263.2 279.4 / 263.2
``func`` core_rst_n setup, hclk      256.0 / 242.5 256.0 / 242.5 273.4 / 264.8 273.4 / 264.8
``func`` core_rst_n hold, both       no check      no arc        no check      no arc
``shift`` core_rst_n setup, core_clk 901.5 / 876.5 901.5 / 876.5 918.9 / 898.9 918.9 / 898.9
``shift`` core_rst_n setup, hclk     590.8 / 595.4 590.8 / 595.4 608.2 / 617.8 608.2 / 617.7
``shift`` hrst_n setup, hclk         455.7 / 485.7 455.7 / 485.7 472.7 / 509.9 472.5 / 509.6
==================================== ============= ============= ============= =============

The check refused every bad model:

.. code-block:: text

   refused   setup_moved: FAIL     func  s_axis_tvalid      core_clk   setup      fall    10     -      246.7      276.7  +30.0
   refused   reset_bound_moved: FAIL     func  core_rst_n         core_clk   setup      fall    10     -      240.8      270.8  +30.0
   refused   reset_hold_back: FAIL     func  core_rst_n         core_clk   hold       fall    10     -       none       97.7  held by the model only
   refused   missing model: FAIL  model build/handoff/model/bad/none.lib or block figures build/handoff/model/bad/block_func_SS.txt missing

The ``func`` model at SS was also read by OpenSTA 3.1.0 in the
same wrapper, which gave the same 264.92 ps setup of ``core_rst_n`` at
20 ps.

Run Times
=========

The run times on 4 threads are listed below.

====================== ======== =============
Target                 Before   handoff-03
====================== ======== =============
``make views``         43 s     74 to 87 s
``make check-model``   17 s     21 to 26 s
``check-model-fails``  4 s      7 to 9 s
====================== ======== =============

Not Checked
===========

The combinational arcs from ``core_rst_n`` to ``s_axis_tready`` and
``m_axis_tvalid`` in ``shift`` carry early delays, while the block has no
hold check from the resets in that mode. A Liberty delay arc cannot be made
false, so the chip's test constraints must cut hold from its reset there as
``rxc_shift.sdc`` does. Pin capacitances, transition and capacitance limits
were not compared. Sign-off did not run on the views, and no chip-level
design read them.
