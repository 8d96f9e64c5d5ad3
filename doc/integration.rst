=============================
Wroxham-RXC Integration Notes
=============================

.. sectnum::

Block
=====

Wroxham-RXC (``rxc``) is a hard block that classifies the packet headers of one
50GbE port. The chip holds 32 instances, one per port, each with its port's
header parser along its north edge and its traffic manager along its south
edge. The block holds 8 DFA engines and 18 SRAM macros. In release 1.2 it
held 52,736 standard cells in the 800 MHz grade (57,372 in the 1000 MHz
grade). The outline is 420 x 93.333 um, derived from the routed area at RTL
freeze (run route-10).

These notes describe release 2.0, which carries revision 4 of the function
and spare cells in both grades (sections Revisions and Spare Cells). Its
sign-off is run signoff-19, and in release 2.0 the block holds 54,962
placed standard cells in the 800 MHz grade and 56,816 in the 1000 MHz
grade. Figures that name run signoff-13 are those of release 1.2 at commit
95a1e8f and of the views that it built. The figures of sections Parasitics
and Timing Model Exceptions are read from signoff-19's views of both grades
by ``flow/views_figures.py``. Where a figure is given once, it is the 800 MHz
grade's. Section "Speed Grades" gives the figures that differ between the
grades.

Speed Grades
============

The block comes in two speed grades, built from the same RTL and signed off
in the same run: ``rxc`` with core_clk at 800 MHz and ``rxc_1000`` at
1000 MHz, both at SS (0.63 V, 100 C). They are pin- and outline-compatible,
so the chip can place either grade in the same slot without other changes.
Both abstracts name the cell ``rxc``, so a chip netlist takes either grade by
the views it reads. ``make compare-lef`` checks that the two abstracts have
the same outline, pins and M7 straps, and that each is byte for byte release
1.2's abstract (sha256
``2b5417258049abac83532f74925a917c318b7c490521f8ebcd6a3a955579a594``). It
fails on a copy with one pin moved by a track. In run signoff-19 the two
abstracts are byte for byte the same and equal release 1.2's.
What is the same and what differs is listed below.

============================ ====================== ======================
Item                         ``rxc``                ``rxc_1000``
============================ ====================== ======================
core_clk in ``func``         1.25 ns (800 MHz)      1.0 ns (1000 MHz)
hclk, scan shift             400 MHz, 100 MHz       the same
Outline                      420 x 93.333 um        the same
Pins, layers and positions   Pins                   the same
M7 straps                    M7 strap pattern       the same
Port budgets (ps)            Clocks and Resets      the same
Scan chains                  16 chains (Scan)       the same ports; flops
                                                    in the grade's own
                                                    chain view
RTL and function             revision 4 (Revisions) the same
Liberty models and SPEF      ``rxc_*``              ``rxc_1000_*``, timed
                                                    at 1.0 ns
Power (sustained workload)   73.9 mW                91.9 mW
Static drop, VDD / VSS       16.1 / 15.7 mV         19.8 / 19.3 mV
Packet rate, no default hops 133.3 Mpps             166.7 Mpps
============================ ====================== ======================

The packet rates hold at 6 cycles a packet with 8 engines and no default
hops. Each default hop costs a cycle, so a rule set that takes six hops in
every 48-byte window needs 6.75 cycles a packet, 148.1 Mpps at 1000 MHz.
Either grade keeps up with the 50GbE port at minimum frames (74.4 Mpps), and
no faster port is claimed for the 1000 MHz grade. The power and drop
figures of this section are release 2.0's (run signoff-19). Release 1.2's
were 73.7 and 92.7 mW, with 16.0 and 20.75 mV on VDD (run signoff-13).

Revisions
=========

Levels
------

Release 2.0 carries revision 4 of the function in both grades. The result's
``first`` field is the lowest match ID entered in the window, so that a rule
set numbered in policy order returns its first matching rule. Release 1.3
carried revision 4 as two ECO levels, ``rxc_eco1`` and ``rxc_1000_eco1``, on
the routed layouts of release 1.2, beside the grades of release 1.2 at
revision 3. The ECO levels belong to release 1.3 only. The levels of the
last three releases are listed below, and the ``ID`` register gives the
revision.

======= ================= ======== ========== ======== ===========================
Release Level             Revision ``ID``     core_clk Start of its layout
======= ================= ======== ========== ======== ===========================
1.2     ``rxc``           3        0x52580308 800 MHz  Own flow
1.2     ``rxc_1000``      3        0x52580308 1000 MHz Own flow
1.3     ``rxc``           3        0x52580308 800 MHz  Release 1.2's, rebuilt
1.3     ``rxc_1000``      3        0x52580308 1000 MHz Release 1.2's, rebuilt
1.3     ``rxc_eco1``      4        0x52580408 800 MHz  ``rxc``'s routed layout
1.3     ``rxc_1000_eco1`` 4        0x52580408 1000 MHz ``rxc_1000``'s routed layout
2.0     ``rxc``           4        0x52580408 800 MHz  Own flow, with spare cells
2.0     ``rxc_1000``      4        0x52580408 1000 MHz Own flow, with spare cells
======= ================= ======== ========== ======== ===========================

Changes from release 1.2
------------------------

A chip that takes release 2.0 in place of release 1.2 sees the following
changes:

- ``ID``. The register reads 0x52580408 (version 4) instead of 0x52580308.
  Rule compilers can rely on the lowest match ID when it reads version 4.
- Latency. Unchanged at 58 cycles in the testbench's latency run, against a
  bound of 64, and the packet rate is unchanged.
- Pins. Nothing changes. Each abstract is release 1.2's byte for byte, with
  the same outline, pins, pin order, M7 straps and obstructions, so the
  block takes the same slot.
- Views. The block is laid out again, so the GDS, the netlist, the timing
  models, the SPEF, the constraint views and the chain view are new, and the
  chip times the block again with them. The views gain the spare-cell list
  (Spare Cells).
- Masks. Every mask of the block changes against release 1.2, because its
  cells are placed and routed again.
- Test. Every flip-flop of revision 4 is on the scan chains, and the chain
  view is written from the new layout. In run signoff-19 the 15 core_clk
  chains hold 702 or 703 flip-flops each and the hclk chain 138, 10,678 in
  all, with none off the chains. The spare flip-flops drive nothing and are
  on no chain.

The ``ID`` value of release 2.0 is the same as at the ECO levels of release
1.3, which returned each result one cycle later (59 cycles) and held 80
flip-flops off the scan chains. An ECO level kept its grade's outline, pins,
grid, clock tree and the place of every released cell, and its abstract was
its grade's. Its new cells took free sites, so every base layer changed, as
well as M1 to M7 and V1 to V6 where wires were routed again, and its change
list (``LEVEL_changes.txt``) named the cells added and removed, the nets
whose wiring differed and those layers. These views are part of release
1.3's hand-off only.

Views
=====

The views of each level are written from its final routed database by ``make
views LEVEL=LEVEL`` (``rxc`` or ``rxc_1000``) into
``build/LEVEL/handoff/views``, and their file names begin with the level's
name (``rxc_1000.gds`` and the rest for the 1000 MHz grade). A manifest
beside them (``manifest.txt``) gives each file's size and sha256. ``make
gds`` builds that database from a clean checkout, and ``HANDOFF_FINAL``
points ``make views`` at a copy of it in another folder. The views handed to chip integration are listed below for
the 800 MHz grade, where MODE is ``func`` or ``shift`` and CORNER is SS or
FF.

====================== ========================================================
File                   Contents
====================== ========================================================
``rxc.gds``            Full layout with the standard cells merged, its write
                       dates set to zero. The SRAM macros are empty cells
                       (``fakeram_256x64`` and ``fakeram7_256x34``), because
                       the kit ships no layout for them. No shape on M8, M9,
                       V7 or V8
``rxc.lef``            Outline, signal pins, the M7 supply straps as VDD and
                       VSS pins, and obstructions on M1 to M7 over the whole
                       outline
``rxc.v``              Gate-level Verilog, with the SRAM macros as instances
``rxc_scan.txt``       Scan chains, traced from the routed layout (Chain view)
``rxc_MODE_SS.lib``    Timing model of the mode at SS (0.63 V, 100 C), for
                       setup
``rxc_MODE_FF.lib``    Timing model of the mode at FF (0.77 V, 0 C), for hold
``rxc_CORNER.spef``    Parasitics extracted from the routed layout (see
                       Parasitics)
``rxc_MODE.sdc``       Constraints of the mode as the timer writes them from
                       the routed block, with the port delays counted from the
                       reference pins chosen on this layout
``rxc_spares.txt``     Spare cells with their names, cells, groups and
                       positions (Spare Cells)
====================== ========================================================

Each model is written by a run of the timer that holds one corner and one
mode, from the constraints without ``set_driving_cell``, so that no driver
delay enters its arcs. Its clock-to-output, combinational, clock tree and
least-period arcs are the model writer's. Its setup, hold and pulse width
arcs are timed again in the same run under the block's own constraints, at
eight clock slews and eight data slews from 0 to 320 ps, and
``flow/model_checks.py`` puts them in place of the writer's (Timing Model
Exceptions). The chip therefore reads the models without edits. The setup
and hold arcs carry the block's 5% derates, and the delay arcs carry none, so
the chip's cell derate applies to them as to any cell.

The views are checked by the targets below. Each check has a target with
``-fails`` appended, which runs it on the bad inputs in ``tests/cases`` and
passes only when the check refuses every one of them.

====================== ========================================================
Target                 Check
====================== ========================================================
``make check-views``   Every view is present, not empty, and equal in size and
                       sha256 to the manifest, and the spare-cell list holds
                       the 14 groups, each with its mix
``make check-lef``     The abstract, read with the trimmed technology LEF alone,
                       has each interface's pins on the edge and layer given in
                       Pins, in the order given there and, on the west edge,
                       at the planned heights, no pin on the east edge, its
                       supplies on M7, and no layer above M7
``make check-model``   Each model, timed as a cell, agrees within 5 ps with the
                       block timed from its netlist and SPEF under the
                       exceptions of its constraints view, on every arc and
                       edge, at input slews of 10 and 110 ps and loads of 2
                       and 35 fF. An arc held on one side only fails
``make scan-shift``    The scan shift simulation of the routed netlist follows
                       the chain view through every chain and flop
``make compare-views`` The manifests of two builds agree view by view
                       (``VIEWS_OTHER`` names the other build's views)
====================== ========================================================

The slews bracket the specification's port driver (BUFx4 with 5 fF), which
gives 12 ps at FF into the lightest input and 105 ps at SS into the heaviest
(28.6 fF). The loads are one gate at the edge and 5 fF of wire into a pin as
heavy as that one.

In run signoff-13 the views, the abstracts and the chain views of both
grades passed, and every figure of the eight models agreed with its block
within 5 ps (23,752 figures in each grade, at most 1.0 ps apart in the 800 MHz grade and 3.5 ps in the 1000 MHz grade). A second build of release 1.1's commit from a
clean checkout (run handoff-04) gave every view byte for byte, the GDS
included, and run signoff-12 gave every view of run signoff-11 byte for byte
from a later commit with the same layout settings.

Pins
====

Edges and layers
----------------

Every port belongs to one interface, and all the pins of an interface are on
one edge. The ports themselves are specified in "Wroxham-RXC Ports and
Registers" (Ports). Their placement is as follows.

============================= ===== ====== ===== ========================
Interface                     Pins  Edge   Layer Span (um)
============================= ===== ====== ===== ========================
Header input (``s_axis_*``)   315   north  M5    x 180.060 to 240.348
Result output (``m_axis_*``)  66    south  M5    x 203.868 to 216.348
Scan (``scan_*``)             34    west   M4    y 2.028 to 14.700
AHB-Lite inputs               56    west   M4    y 23.244 to 44.364
Clocks and resets             4     west   M4    y 45.516 to 47.820
AHB-Lite outputs              34    west   M4    y 48.972 to 61.644
None                          0     east
============================= ===== ====== ===== ========================

Positions are pin centres, measured from the block's origin (Outline). Each
pin is a 0.024 um wide rectangle that reaches 0.084 um into the block from its
edge. The pin script (``flow/pins.tcl``) centres the north and south
interfaces on the die's centre line (x = 210 um), each in a span that holds
its pins four M5 tracks (0.192 um) apart, and fixes their order. The west pins
are placed at the fixed heights of ``flow/pin_plan.tcl``. Every position
therefore repeats from build to build, and ``make check-lef`` holds the order
on all three edges and every west height.

North edge
----------

The 315 header pins fill their span at a 0.192 um pitch with no gap. They run
from west to east in the order below, each bus from bit 0 up.

======================== ======================
Pins, west to east       x (um)
======================== ======================
``s_axis_tdata[0:255]``  180.060 to 229.020
``s_axis_tkeep[0:31]``   229.212 to 235.164
``s_axis_tlast``         235.356
``s_axis_tready``        235.548
``s_axis_tuser[0:23]``   235.740 to 240.156
``s_axis_tvalid``        240.348
======================== ======================

South edge
----------

The 66 result pins run from west to east in the order below, at a 0.192 um
pitch.

======================== ======================
Pins, west to east       x (um)
======================== ======================
``m_axis_tdata[0:63]``   203.868 to 215.964
``m_axis_tready``        216.156
``m_axis_tvalid``        216.348
======================== ======================

West edge
---------

The west pins form four groups, which run from south to north in the order
below, each bus from bit 0 up. The scan ports take the south band, away from
the bus. The AHB-Lite pins lie over the register port and bridge at the west
end of the macro row, with the inputs below and the outputs above the clocks.
The clocks and resets sit at half the strip's height, level with the
middle of the macro row, along which the core clock tree runs east. The
nearest bus pin is 1.152 um (24 M4 tracks) from them. Within a group the pins are eight M4 tracks (0.384 um) apart, and the
clock and reset pins sixteen tracks (0.768 um).

============================= ================== ================
Pins, south to north          y (um)             Pitch (um)
============================= ================== ================
``scan_en``                   2.028              0.384
``scan_mode``                 2.412
``scan_in[0:15]``             2.796 to 8.556
``scan_out[0:15]``            8.940 to 14.700
``ahb_hsel``                  23.244             0.384
``ahb_htrans[0:1]``           23.628 to 24.012
``ahb_hwrite``                24.396
``ahb_hsize[0:2]``            24.780 to 25.548
``ahb_hready``                25.932
``ahb_haddr[0:15]``           26.316 to 32.076
``ahb_hwdata[0:31]``          32.460 to 44.364
``hrst_n``                    45.516             0.768
``hclk``                      46.284
``core_clk``                  47.052
``core_rst_n``                47.820
``ahb_hreadyout``             48.972             0.384
``ahb_hresp``                 49.356
``ahb_hrdata[0:31]``          49.740 to 61.644
============================= ================== ================

Outline and Power
=================

Outline
-------

The outline is 420 x 93.333 um, with its origin at the south-west corner. The
abstract names no symmetry, so an instance is placed unrotated (R0), and its
origin must lie on the chip's 12 um strap grid so that its straps fall on the
chip's. The abstract obstructs M1 to M7 over the whole outline. The chip's
stack also ends at M7, so no chip wire crosses an instance except the M7
straps that continue through it.

M7 strap pattern
----------------

The block's supply reaches it on M7 only. Each net has a group of two
vertical M7 wires every 12 um, and every wire runs the full height of the
block, from y = 0 to y = 93.333 um. The wires are 0.572 um wide (0.544 um in
releases 1.0 and 1.1) and 0.80 um apart from centre to centre, which leaves
0.228 um between them. Both grades have the same wires. The positions
are counted from the die's west edge, and 420 um is 35 pitches, so the pattern
continues unbroken across instances that abut east and west, and the straps of
instances that abut north and south line up end to end. The pattern is set by
``RXC_M7_PITCH``, ``RXC_M7_VDD_X`` and ``RXC_M7_VSS_X`` in the layout
settings, and the layouts of run signoff-13 draw the wire centres as follows.

====== ================== =================== ===========================
Net    First wire x (um)  Second wire x (um)  Groups
====== ================== =================== ===========================
VDD    3.0 + 12k          3.8 + 12k           35 (k = 0 to 34)
VSS    9.0 + 12k          9.8 + 12k           35 (k = 0 to 34)
====== ================== =================== ===========================

The same wires are the VDD and VSS pins of the abstract.

Supply feed
-----------

The chip feeds VDD and VSS at both ends of every M7 wire, on the north and
south edges, which gives 140 feed points for each net. Sign-off fed the same
ends, 0.5 um inside the edge, so its drop holds only when every end is fed.
Nearly all of the block's current crosses half its height on M7. The power of
run signoff-13, measured with the sustained workload (``test=workload``,
seed 1), gives the following currents at 0.70 V.

=================================== ==================== ====================
Figure                              ``rxc``              ``rxc_1000``
=================================== ==================== ====================
Power of one instance               73.7 mW              92.7 mW
SRAM macros, 18                     54.1 mW              67.0 mW
Standard cells                      19.7 mW              25.7 mW
Current per rail, one instance      105.3 mA             132.5 mA
Current per strap group             3.0 mA               3.8 mA
Power of 32 instances               2.36 W               2.97 W
Current per rail, 32 instances      3.37 A               4.24 A
=================================== ==================== ====================

Each SRAM draws 3 mW at the full read rate of 800 MHz and 3.72 mW at
1000 MHz, the specification's figures. A strap group takes about half of its
current from each end.

IR-drop share
-------------

The drops of the chip's grid and of the block's grid add, so the static
IR-drop limit is shared between the two levels. The block's share is 3% of
0.70 V, 21 mV on each rail, measured from the strap ends on its north and
south edges. In run signoff-13 the worst points lay near mid-height, as far as
the outline allows from the feeds. In run signoff-04 the M7 straps carried
about four fifths of the drop. The block's own drop in run signoff-13 is
listed below.

============ ====== ============ ====== ============ ==========================
Grade        Rail   Drop         Share  Margin       Worst point x, y (um)
============ ====== ============ ====== ============ ==========================
``rxc``      VDD    16.0 mV      21 mV  5.0 mV       252.2, 57.5
``rxc``      VSS    15.8 mV      21 mV  5.2 mV       247.7, 47.5
``rxc_1000`` VDD    20.75 mV     21 mV  0.25 mV      252.5, 37.5
``rxc_1000`` VSS    20.6 mV      21 mV  0.4 mV       247.6, 49.1
============ ====== ============ ====== ============ ==========================

The chip's own drop from its supply to those strap ends adds to the block's,
and must fit in what the chip's overall limit leaves after the block's 21 mV.

Clocks and Resets
=================

Clocks
------

``core_clk`` (800 MHz in ``rxc``, 1000 MHz in ``rxc_1000``) and ``hclk``
(400 MHz in both) enter on the west edge and are asynchronous to each other. The block assumes no phase relation between them,
even where the chip derives both from one source, and each must reach the
boundary as a clock in its own right. The block was timed with the clock
uncertainties and port budgets given in "Wroxham-RXC Design Specification"
(Clocks, Resets and Modes), so the chip's jitter and skew at the boundary must
fit those uncertainties, and the parser, the traffic manager and the AHB-Lite
fabric must meet those budgets. The budgets are set against the mean clock
arrival at the block's port registers, and the block's insertion delay is in
its Liberty model for the chip's clock tree to balance.

Resets
------

Both resets are active low and asserted asynchronously, and each enters the
block through two flip-flops of every domain that it clears. ``core_rst_n`` is
also released asynchronously. ``hrst_n`` must be released synchronously to
``hclk``, just after a rising edge and within the register port's input budget
of 1,100 ps, as AHB-Lite requires of its reset, because the hclk domain leaves
reset as soon as ``hrst_n`` rises. Every assertion of either reset must last at
least four cycles of both clocks, which is four ``hclk`` cycles (10 ns) in
functional mode. After each release, ``hrst_n`` must stay high for at least two
``hclk`` cycles (5 ns) before it is asserted again, so that every assertion
passes the two flip-flops of the hclk domain.

At power-up both resets are asserted together, and they may be released in
either order. ``CORE_READY`` (``STATUS`` bit 31) is set two to four ``hclk``
cycles after both domains are out of reset, and counter and table accesses end
with ERROR while it is clear. ``RETIRED`` (``STATUS`` bit 30) reads as 0 while
``CORE_READY`` is clear, and the drained flags read as 0 for up to eight
``hclk`` cycles after both resets are released.

Reset of one domain alone
-------------------------

A reset of one domain alone has the following effects at the ports, as
specified in "Wroxham-RXC Ports and Registers" (Core reset alone, Register port
reset alone).

=========================== ======================================= =======================================
Port or register            Core reset alone                        hclk reset alone
=========================== ======================================= =======================================
``s_axis_tready``           Low from the edge at which the core     Low from at most eight ``core_clk``
                            domain enters reset until at least the  cycles after the engine enables clear
                            first ``core_clk`` cycle after it       until software enables an engine
                            leaves
``m_axis_tvalid``           Low while the core domain is in reset.  Results of the windows already handed
                            Headers in flight are dropped without   to engines leave in order
                            a result
``ahb_*`` responses         Registers respond as usual, and counter No transfer is accepted from the second
                            and table accesses end with ERROR       ``hclk`` edge after ``hrst_n`` falls
                                                                    until it rises. From the third edge
                                                                    ``ahb_hreadyout`` is high, and
                                                                    ``ahb_hresp`` and ``ahb_hrdata`` are 0
``CONTROL`` engine enables  Kept, so traffic resumes without        Cleared
                            software
``CONTROL`` bit 16          Kept                                    Kept
Counters                    Cleared                                 Kept
Holding register            Emptied, so a high-word write after the Kept
                            reset ends with ERROR
=========================== ======================================= =======================================

Both resets clear ``CORE_READY``, and neither changes the tables. An access
that is waiting for the core domain when ``core_rst_n`` falls ends with ERROR.
An access carried out before the core domain entered reset may instead end with
the response that the core domain gave it, and a refused one keeps its ERROR. A
core-domain access passed before an hclk reset completes in the core domain,
and its response is discarded. One that has not been passed when the hclk
domain enters reset has no effect. ``CONTROL`` bit 16 is cleared only when both
resets are asserted together for at least four ``hclk`` cycles, as at power-up.

The header parser must set ``s_axis_tuser[23]`` on the first beat of every
header and clear it on the others. The block drops beats that arrive with no
header open and without the flag, so it needs no reset of the parser to realign
after a core reset of its own.

Scan
====

Chains
------

The block has 16 scan chains, stitched by location after placement. Chain k
runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 hold the
``core_clk`` flops in bands from south to north, and chain 15 holds the
``hclk`` flops, so no chain mixes clocks. The chains are listed below, and
their ports lie at the west edge in the Scan group (West edge). Both grades
have the same chain lengths and polarities, while the order of the flops
along a chain follows each grade's own placement.

===== ============ ====== =========================
Chain Clock        Flops  ``scan_out`` polarity
===== ============ ====== =========================
0     ``core_clk`` 702    true
1     ``core_clk`` 703    inverted
2     ``core_clk`` 703    inverted
3     ``core_clk`` 702    true
4     ``core_clk`` 703    inverted
5     ``core_clk`` 703    inverted
6     ``core_clk`` 702    true
7     ``core_clk`` 703    inverted
8     ``core_clk`` 703    inverted
9     ``core_clk`` 702    true
10    ``core_clk`` 703    inverted
11    ``core_clk`` 703    inverted
12    ``core_clk`` 702    true
13    ``core_clk`` 703    inverted
14    ``core_clk`` 703    inverted
15    ``hclk``     138    true
===== ============ ====== =========================

Chain view
----------

The hand-off carries the chains in ``rxc_scan.txt`` (``rxc_1000_scan.txt`` in
the 1000 MHz grade), which ``make views`` traces from the final database
through the buffers and inverters that repair placed on the chains. The tracer
fails on a branch, a loop, an open link, a scan input with two drivers, a flop
on no chain, a chain that mixes clocks, or a scan enable not driven from
``scan_en``. A chain shifts with ``scan_mode`` and ``scan_en`` at 1, one bit
on each rising edge of its clock. Lines that begin with ``#`` are comments.
Each chain has one ``chain`` record, and the ``flop`` records after the chain
records list its flops in shift order, with the fields below separated by
spaces.

========= ========= ============================================================
Record    Field     Content
========= ========= ============================================================
``chain`` chain     Chain number, 0 to 15
\         scan_in   Scan input port (``scan_in[k]``)
\         scan_out  Scan output port (``scan_out[k]``)
\         clock     Clock port of every flop of the chain
\         length    Number of flops, and of shift edges from ``scan_in`` to
                    ``scan_out``
\         out_inv   1 where ``scan_out`` shows the complement of the bit entered
                    at ``scan_in``
``flop``  chain     Chain number
\         position  Shift position, 0 for the flop next to ``scan_in``
\         inv       1 where the flop holds the complement of the bit entered at
                    ``scan_in``
\         instance  Instance name in ``rxc.v``, without the Verilog escape
========= ========= ============================================================

ASAP7's scan flops have only a QN output, so the polarity alternates along a
chain. The inverters that repair placed on the chains come in pairs, so
``inv`` equals the position modulo 2 and ``out_inv`` the length modulo 2. The
scan shift simulation of ``make signoff`` reads the view, shifts through the
routed netlist ``rxc.v``, and checks ``scan_out`` and every flop after every
shift edge against it.

Test procedure
--------------

``scan_mode`` and ``scan_en`` must be 0 in normal operation. A scan test runs
as follows:

1. ``scan_mode`` is set to 1 at the start of the test and held at 1 until
   the exit sequence below. The block's reset synchronizers are then
   bypassed, so each domain's reset follows its port, and the SRAM macros are
   neither read nor written.
2. ``scan_en`` is set to 1 to shift, with both clocks at 100 MHz. The longest
   chain takes 703 shift cycles (7.03 us) in run signoff-13, in both grades.
3. ``scan_en`` is set to 0 for capture. Sign-off timed capture only at the
   10 ns period of shift.
4. The resets change only between clock pulses, because in scan mode they
   reach every register of their domain directly.

Scan mode is left with the sequence in "Wroxham-RXC Ports and Registers"
(Ports). ``scan_en`` is lowered with ``scan_mode`` still 1, both resets are
asserted while each clock gives at least two rising edges, ``scan_mode`` is
lowered with both resets still asserted, and the resets are then released as
under Resets. Lowering ``scan_mode`` first can write a table with the values of
the last unload. The block has no memory test, and scan neither tests nor
disturbs the tables.

Spare Cells
===========

Groups
------

Each grade holds 14 groups of spare cells, so that a later fix can be made
in the metal layers alone. A group lies where the logic that a fix would
touch lies, and its flip-flops run on that logic's clock. The groups are
listed below.

============================= ================================== ========
Group                         Placed at                          Clock
============================= ================================== ========
``engine0`` to ``engine7``    Gates in the engine's state-loop   core_clk
                              channel by its banks' read pins,
                              flip-flops in the south band
                              below the channel
``dispatch``, ``aligner``,    The centre of the unit's           core_clk
``rob``, ``lookup``           registers, flip-flops in the
                              nearer band
``bridge``                    The centre of the register         core_clk
                              bridge's registers (about
                              x = 113 um)
``ahb``                       The centre of the AHB-Lite         hclk
                              slave's registers
============================= ================================== ========

The ``lookup`` group serves the action lookup and the result output. Each
group holds 24 LVT cells: 2 plain flip-flops (``DFFHQNx1``, not scan),
4 NAND2, 4 NOR2, 2 AOI22, 2 OAI22, 2 XOR2, 4 inverters, 2 buffers and
2 tie cells (TIEHI and TIELO). The 14 groups hold 336 cells. Every logic
input of a spare is tied through its group's own tie cells and every output
is open, so the spares carry no function. The flip-flops' data inputs are
tied, their clocks come from the domain's ungated clock tree, and they are
on no scan chain. The names start with ``spare_`` and give the group, the
function and an index from 0 (``spare_engine4_nand2_1``, for example).

Spare-cell list
---------------

The spare-cell list (``rxc_spares.txt``, ``rxc_1000_spares.txt`` in the
1000 MHz grade) is written by ``make views`` from the final database, and
an unplaced spare stops it. Lines that begin with ``#`` are comments. Every
other line gives one spare cell, sorted by name, with the fields below
separated by spaces.

========= ==============================================================
Field     Content
========= ==============================================================
name      Instance name in the netlist view
cell      Cell name in the kit's library
group     Group, as in the table above
x_um      x of the cell's lower-left corner, in um from the block's origin
y_um      y of the cell's lower-left corner, in um from the block's origin
========= ==============================================================

Metal-only fixes
----------------

A fix made with the spares is planned to change only the vias from V1 up
and the metals from M2 up, and to keep the base layers and M1 of the block.
This is the plan until the first such fix confirms it, by comparing each
layer of the block's GDS before and after the fix. Until then the chip must
not count on any mask below V1 staying as it is.

Software
========

The tables hold no defined values after power-up. Software must load every
engine's table and the action table, and then enable the engines in
``CONTROL``, before traffic starts. A running rule set is replaced with the
procedure in "Wroxham-RXC Ports and Registers" (Rule Update), which keeps every
port classifying while its engines are rewritten one at a time. The rule
compiler must therefore give each rule set its match IDs from one half of
0 to 479 (0 to 239 or 240 to 479), and write the set's no-match actions into
the no-match set that the running rules do not use.

SRAM Models
===========

The SRAM macros have only a typical Liberty view (0.70 V, 25 C), which the
block's timing uses at both SS and FF with a 10% derate in place of the 5% of
every other cell. Every timing figure on a path through a macro is therefore
an estimate, and so are the block's worst slacks in run signoff-13 (+196.1 ps setup at SS and +8.0 ps hold at FF
in the 800 MHz grade, +48.1 ps and +8.2 ps in the 1000 MHz grade), which cover those
paths. The power of each macro (Supply feed) is the specification's figure at
the full read rate, not a characterized one.

Parasitics
==========

The two SPEF files are extracted from the routed layout with the trimmed
stack's extraction rules, which hold one RC model, so both files carry the
same RC. The block's wires therefore have no RC corners, and its timing models
at SS and FF differ in their cell delays only. The two files of a level are
compared below, in the views of run signoff-19 (``flow/views_figures.py``),
where each extraction splits some coupling capacitances between different
nodes of a net.

============ ================ ================== ========================= =====================
Level        Values differing Largest difference Lines differing (SS + FF) Nets with other nodes
============ ================ ================== ========================= =====================
``rxc``      26               83.34%             476 (237 + 239)           5
``rxc_1000`` 54               0.46%              1,410 (702 + 708)         23
============ ================ ================== ========================= =====================

Values are compared only on lines whose names and nodes match, and the
largest difference is relative to the larger value. The one value of
``rxc`` that differs by 83.34% is a coupling capacitance that the two
extractions place differently. The files hold about 2.7 to 2.8 million
lines each.

Timing Model Exceptions
=======================

The model writer leaves out every path exception given with ``-to`` or
``-through``. In ``func`` these are the crossings between ``core_clk`` and
``hclk``, which reach no port, and the bounds on ``core_rst_n`` into its
synchronizers. The block bounds each path from ``core_rst_n`` to a
synchronizer to one period of the capturing clock without clock latency, and
checks no hold there. In ``shift`` the bound of 10 ns without clock latency on
both resets names no ``-to``, but the writer counts the clock insertion delay
that the bound leaves out. The writer's reset arcs were therefore looser than
the block by 75 to 250 ps, and its ``func`` models held hold arcs on
``core_rst_n`` that the block does not have (run handoff-03).

The models therefore carry the block's own setup, hold and pulse width arcs
(Views). A setup arc counts from the clock edge at the block's clock pin, and
the reset bounds run from the pin without clock latency, so the reset arcs
equal those bounds and the reset hold arcs of ``core_rst_n`` are absent. The
reset arcs of run signoff-19's views at SS with a 10 ps slew are listed below
(rise and fall of the reset), read by ``flow/views_figures.py``, and
``make check-model`` compared them with the block. In ``func`` ``hrst_n`` is an
ordinary input of the hclk domain, so it has a setup and a hold arc. The
``func`` bounds into core_clk follow each grade's period.

===== ================================ ============= =================
Model Arc                              ``rxc`` (ps)  ``rxc_1000`` (ps)
===== ================================ ============= =================
func  ``core_rst_n`` setup to core_clk 155.4 / 142.1 101.8 / 95.6
func  ``core_rst_n`` setup to hclk     149.5 / 144.9 72.4 / 70.6
func  ``hrst_n`` setup to hclk         250.8 / 255.1 1093.0 / 1118.9
shift ``core_rst_n`` setup to core_clk 884.9 / 881.8 468.3 / 465.9
shift ``core_rst_n`` setup to hclk     398.2 / 405.0 1088.4 / 1176.6
shift ``hrst_n`` setup to hclk         358.2 / 369.7 1207.9 / 1236.8
func  ``core_rst_n`` hold              no arc        no arc
func  ``hrst_n`` hold                  arc to hclk   arc to hclk
shift both resets, hold                no arc        no arc
===== ================================ ============= =================

Where the chip bounds ``core_rst_n`` with ``set_max_delay
-ignore_clock_latency`` of one period, the arc is subtracted as a setup time
and gives the block's bound. In ``shift``, ``core_rst_n`` also reaches
``s_axis_tready`` and ``m_axis_tvalid`` through combinational arcs of about
370 ps at SS. The ``shift`` constraints view takes hold off every path from
the resets, and a Liberty delay arc cannot carry that, so the chip's test
constraints must cut hold from its reset in the same way.

Not Checked
===========

The sign-off of release 2.0 is run signoff-19, which gave SIGNOFF PASS for
``rxc`` and ``rxc_1000`` with every check of the project in ``make signoff``
passed at both grades. One item stands in ``signoff/pending``: a mutant of
``first_id``'s reset value that the locked testbench does not catch. The
items below were not checked, or were checked only in part.

=============================== ===============================================
Item                            State
=============================== ===============================================
Views at a chip level           No chip-level design read the views, and
                                sign-off did not run on them
Abstract against the GDS        The abstract's pins were not compared with the
                                GDS
SPEF                            Checked only against the manifest
Constraint views                Read back only for their exceptions
Timing models                   Every arc compared at two slews and two
                                loads. Pin capacitances and transition and
                                capacitance limits were not compared
SRAM layout                     The macros are empty cells in the GDS, so no
                                layout check of the block covered them
Power and IR drop               Measured in ``func`` with one workload only.
                                Scan shift power and dynamic drop were not
                                measured
At-speed capture                Sign-off timed capture only at the 10 ns
                                period of shift
Equivalence of the RTL          Sign-off's proof of the synthesized netlist
                                against the RTL rests for 5 of 33,432 compare
                                points (the aligner's ``limit`` register) on
                                20,000 random cycles. The project's own proofs
                                of the placed and routed netlists
                                (``make equiv``, ``make equiv-routed``) leave
                                the registers unpaired, compare the 100
                                outputs and 1,314 macro and register inputs
                                that they reach, and find no difference, with
                                no random cycles
RETIRED hold                    The testbench asserts the bound of 39 headers
                                in flight and that ``RETIRED`` never reads 1
                                early. Its six-cycle hold after a change of
                                ``CONTROL`` bit 16 is caught in simulation only
                                when cut to two cycles (800 MHz) or one cycle
                                (1000 MHz), so the rest of its margin rests on
                                the crossings' maximum delays
New flip-flops of the ECO       Release 1.3 only. The 80 flip-flops of each
                                ECO level are off the scan chains and are not
                                tested by scan
Metal-only fix                  No fix has been made with the spares, so the
                                masks that such a fix changes rest on the
                                plan (Spare Cells)
Spare cells in the proofs       ``make equiv-spare-fails`` adds the AHB-Lite
                                and bridge groups to a copy of the routed
                                netlist, expects the proof against the RTL to
                                pass, and expects it to fail once a
                                register's data input is moved to a spare
                                flip-flop's output. Only those two groups are
                                tried in this way
Drop margin at 1000 MHz         Sign-off measured 20.75 mV against 21 mV, so
                                0.25 mV (1.2%) is left, not the 10% planned.
                                The ECO level measures 20.82 mV (0.18 mV left)
                                The 0.572 um M7 wires are the widest within
                                25% of the tracks on the track grid (24.5%)
Drop estimate after the tree    For the 1000 MHz grade the estimate after the
                                clock tree reads 20.93 mV, 0.07 mV under the
                                21 mV limit, where sign-off measured 20.75 mV.
                                It is solved with OpenROAD; the layout tool's
                                own solver reads about 1 mV more (run ir-04)
Packet rate at 1000 MHz         166.7 Mpps holds only without default hops.
                                The bench's sustained run has none, and
                                ``test=hops`` checks function, not rate
=============================== ===============================================
