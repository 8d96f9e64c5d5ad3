=====================
Engine Count Sizing
=====================

.. sectnum::

The block was synthesized at every allowed engine count (``ENGINES`` = 6 to
10) to fix the count before the first floorplan. The rule takes the count
whose cell count comes nearest 50,000 among the counts whose macro row fits
the outline that 52% utilization and the 4.5:1 aspect give. By that rule
``ENGINES`` is 8, since the row does not fit at 9 or 10, and 8 gives the most
cells of the counts that fit (39,707).

Runs
====

All figures come from one command, ``make sizing``, on the first complete RTL
(``rtl/rxc.f``) and ``constraints/rxc.sdc``. It runs the project's synthesis
(``tools/synth.tcl``, flat, SS corner, LVT cells, registers kept) once for each
count into ``build/synth/engines-N/``, and an area-only build of the AHB slave
and the bridge (``rxc_ahb``, ``rxc_bridge``) beside each. Cell counts and
areas are read from ``results.rpt`` and the two ``.stat`` files of each
folder. The outline and row figures are derived from them as given in the
next section.

The first lines of ``results.rpt`` at each count were as follows. Slack
there is by ideal clocks and wires by fan-out alone, before any repair.

.. code-block:: text

   ENGINES=6   cells 31058 registers 8780  area 13839.763 worst slack 40.3389
   ENGINES=7   cells 36408 registers 9672  area 15740.935 worst slack -103.7910
   ENGINES=8   cells 39725 registers 10564 area 17613.705 worst slack -89.3147
   ENGINES=9   cells 43407 registers 11456 area 19511.756 worst slack 70.3903
   ENGINES=10  cells 47184 registers 12348 area 21461.276 worst slack 25.8774

Derivation
==========

Standard cells are the netlist's cells less the 2 x ENGINES + 2 macros, and
their area is the netlist's area less the macros' Liberty area (687.97 um2 for
``fakeram_256x64``, 365.48 um2 for ``fakeram7_256x34``). The macro area is
taken from the LEF outlines, 2 x ENGINES x 702.24 um2 + 2 x 375.06 um2.

The core must hold the standard cells with 16% growth (scan, repair, hold
buffers and the clock tree) and the macros at 52% utilization:

   core area = (1.16 x cell area + macro area) / 0.52

The die width is the smallest multiple of 12 um whose 4.5:1 outline, less the
1.08 um core margin on each side, gives that core area. The die height is the
width divided by 4.5.

The macro row is the engines, the action pair and the west-end logic, with a
1.08 um halo on each side of every engine and of the action pair:

   row = ENGINES x (33.44 + 8.0) + 17.86 + 6.0 + west end + (ENGINES + 1) x 2.16

The action channel is 6.0 um, as in the flow settings. The west end holds the
AHB slave, the bridge and the reset synchronizers. Its width is their area from
the area-only builds, with 16% growth, at 52% utilization in the 42 um row
(13.6 to 14.7 um). The row fits when it is no longer than the core width, which
is the die width less 2.16 um.

Results
=======

The figures for each engine count are listed below. Areas are in um2 and
lengths in um.

======= ========= ========= ======== ========= =============== ======= ====== ======
ENGINES Std cells Cell area Macro    Core need Die outline     Row     Core   Fits
                            area     area                              width
======= ========= ========= ======== ========= =============== ======= ====== ======
6       31,044    4,853     9,177    28,474    372 x 82.7      301.2   369.8  yes
7       36,392    5,378     10,581   32,347    396 x 88.0      345.1   393.8  yes
8       39,707    5,875     11,986   36,156    420 x 93.3      389.0   417.8  yes
9       43,387    6,397     13,390   40,022    432 x 96.0      432.9   429.8  no
10      47,162    6,971     14,795   44,002    456 x 101.3     476.7   453.8  no
======= ========= ========= ======== ========= =============== ======= ====== ======

At 9 engines the row is 3.1 um longer than the core, and it would fit with
channels of 7.6 um or less. At 10 engines it is 22.9 um longer and would need
channels of 5.7 um, below the 6 um that the floorplan allows. The count nearest
50,000 cells among 6, 7 and 8 is 8.

Notes
=====

The cell counts are those of the synthesized netlist, before scan flops, taps,
the clock tree and timing repair. The standard-cell area at 8 engines is
5,875 um2, against the 7,321 um2 that the first floorplan assumed, so the
outline at 52% comes out at 420 um x 93.3 um rather than 432 um x 96 um. At
432 um x 96 um the same netlist fills 44% of the core, or 47% with the 16%
growth. The outline is re-derived from the routed area at RTL freeze.

Timing in these runs is the synthesis estimate against the 1250 ps clock at
SS, and the macros' delays rest on their typical-only Liberty, so they are
estimates. The west-end width rests on area-only builds of two modules, which
come out smaller than the same logic built to the clock. The AHB slave and the
bridge were still being edited while these runs were made, and the engine,
dispatcher, aligner and lookup modules were not.
