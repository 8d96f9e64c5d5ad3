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
