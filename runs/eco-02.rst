=====================================================
eco-02: The ECO Stage on the Routed Databases
=====================================================

The ECO stage (``flow/eco_functional.tcl``) patches each grade's routed
database of release 1.2 with the cones of the changed registers, taken from a
synthesis of the patched RTL (eco-01's second structure). Its runs started
from signoff-13's databases and sign-off's parasitics of them, and were
judged by ``make eco-endpoints`` (every endpoint, setup at SS and hold at
FF, in both modes) with the stage's own extraction, and by sign-off of the
1000 MHz level, whose drop keeps only 0.25 mV in hand. Five versions of the
stage were run on ``rxc_1000_eco1``. The drop's figures at sign-off are from
``signoff run signoff/rxc_1000_eco1.toml`` on each version's layout.

1. Functional Faults
====================

The first version reused a released net wherever the released synthesis had
a net of the same structure under the same name. Sign-off refused it:
``equiv`` found 73 registers whose next state differed, ``rtl`` found
``u_ahb.hrdata_q[10]``, and ``gatesim`` read ``ID`` as 0x52580008. The
released flow's repair had rebuilt some of that logic under the old names,
so a net of the same name no longer carried the same function. Since then
the cone writer computes the structure of every net in the routed layout
itself and reuses a net only where the layout's own logic in front of it
matches. Nets behind the released hold buffers are never reused, because
one such net had cost 125 ps on the compare path.

The patched RTL first held ``first_id`` at 9'h1FF when empty, which gave it
another register type in synthesis (``$_SDFFE_PP1P_`` for ``$_SDFFE_PP0P_``),
so the proofs could not pair it with the routed register. ``first_id`` now
holds the lowest ID inverted and clears to zero. The project's own proof of
``rxc_eco1`` then gave EQUIVALENT, and sign-off's ``equiv``, ``rtl`` and
``gatesim`` passed at ``rxc_1000_eco1``.

2. Timing and Clocks
====================

With the cones placed at the mean of their neighbours and no repair, engine
0 of the 1000 MHz level read -547.6 ps: its nine ``first_id`` registers lie
from x = 64 to 324 um in the released layout, and a released inverter of
drive 1/3 took the new loads. Repair of new cells only (released cells
marked do-not-touch) closed the estimate. Connecting the new registers to
the clock leaf of the register that they feed lengthened that leaf, which
gave 85 ps of clock slew at SS (limit 60 ps) and hold misses on scan inputs
beside them, so each new register now takes the nearest leaf with at most
two new sinks and sits beside its buffer. Hold misses left by repair get
one delay cell each, because the repair's own hold pass spent 44 to 207
buffers on four to eight endpoints.

3. Drop
=======

The ECO adds about 0.5 mW (the 80 registers 0.21 mW, the cones 0.21 mW and
the repair buffers 0.12 mW, from the estimate's power of each instance).
Drawn in the channels between the macros, where the drop is worst, it took
the drop over the limit. The versions and their figures are listed below.

======= ========================================================================= ===== ======== ========== =================================
Version Placement of new cells                                                    Added Estimate Sign-off   Other misses
======= ========================================================================= ===== ======== ========== =================================
A       Mean of neighbours, clock on the fed register leaf                        757   --       21.13 mV   equiv, rtl, gatesim, clocks, slew
B       Out of the macro row less 2.4 um at each edge                             791   21.26 mV 21.01 mV   slew (2 pins)
C       Out of the whole macro row, repair after route                            811   21.31 mV 21.05 mV   cells
D       As C, read-data cells beside the macro pins, clock leaves outside the row 829   21.08 mV not run    cells
E       As D, repair to the limits with no margin                                 800   21.07 mV signoff-14
======= ========================================================================= ===== ======== ========== =================================

The estimate is ``make ir-estimate-routed``, which read 20.95 mV on the
released layout where sign-off read 20.75 mV. In B and C it read 0.25 mV
above sign-off. The drop rose most at the rail end beside the macro clock
buffers of engine 4's banks (252.45, 37.53 um), and in B the new registers
of engine 4 and their clock leaf sat in that channel. Moving the new
registers' clock leaves out of the macro row (D) took 0.23 mV off the
estimate, while keeping the read-data cells beside the macro pins cost
buffers. Version E is the stage that signoff-14 builds.

Not run: a version that places new cells at the north and south edges of the
die, far from the engines, which would cost buffers and the 1000 MHz level's
setup margin.

4. Nets at the Block's Ports
============================

In signoff-14 ``make check-model`` failed at ``rxc_eco1`` alone: the hclk
least-period arc of its models read 808.7 ps where the block's own timing
gave 778.1 ps. The following was run by hand in OpenROAD sessions on
signoff-14's layout of ``rxc_eco1``, its SS extraction and its model
constraints, and is not repeated by a make target:

- The writer's least period fell to 778.4 ps with a false path through the
  outputs of the ECO's cells, and also with a false path from
  ``u_ahb.hrdata_q``, while false paths from the other hclk registers, from
  the input ports or to the output ports left it at 808.7 ps.
- The cone writer had taken the hold feedback of ``u_ahb.hrdata_q[8]`` to
  ``[10]`` (the bits of the ``ID`` version) from the nets of the output ports
  ``ahb_hrdata[8]`` to ``[10]``, after the ports' output buffers, because
  those nets carry the same logic and their names sort first. One of them
  ran 159 um back from the west edge through a slew buffer.
- With the chip's load on the outputs raised, the block's own least period
  of hclk read 778.1 ps from 0 to 60 fF and 847.6 ps at 100 fF: a path
  inside the block depended on the load on three output ports.

The cone writer now never reuses a net that reaches a block port (commit
7c01193). The ECO stage of ``rxc_eco1`` then added 642 cells and removed
420, and its models agreed with the block within 0.4 ps on the hclk least
period, at every corner and mode (signoff-15). ``rxc_1000_eco1`` had the same three taps;
its models had agreed because another hclk path, of 1,113 ps, was longer.

5. Share of the Drop Estimate
=============================

``make ir-eco-share`` solves the routed estimate again with the power of the
cells that the ECO added set to zero within 40 um and 80 um of the worst
VDD node and everywhere. On ``rxc_1000_eco1`` after the port-net fix (791
cells added) it gave the figures below in signoff-15. The worst node is the rail end
beside the clock buffer of engine 4's bank 1 at (252.45, 37.53) um, as in
versions B to E.

=============================== ============ ==================== ===============
Added cells at no power         Cells        Power of those cells Estimate, VDD
=============================== ============ ==================== ===============
None                            0            --                   21.07 mV
Within 40 um of the worst node  148          0.103 mW             21.01 mV
Within 80 um of the worst node  423          0.322 mW             20.97 mV
Every added cell                791          0.635 mW             20.96 mV
=============================== ============ ==================== ===============

The released layout reads 20.95 mV on the same estimate, so the ECO may add
0.05 mV, and its cells add 0.11 mV, 0.10 mV of it from the cells within
80 um of the node. Those are engine 3 to 5's cones, new registers and slew
buffers, which must lie near their engines' accept logic and registers.
Clearing the estimate by placement would move about four fifths of the
added power out of that circle, which versions B to E show costs buffers
and the level's setup margin. The estimate reads 0.25 mV above sign-off on
every version, and sign-off reads 20.82 mV. After the four placements B to
E the estimate stays open in ``signoff/pending`` with its figure.
