=============================
Wroxham-RXC Integration Notes
=============================

.. sectnum::

Block
=====

Wroxham-RXC (``rxc``) is a hard block that classifies the packet headers of one
50GbE port. The chip holds 32 instances, one per port, each with its port's
header parser along its north edge and its traffic manager along its south
edge. The outline is 420 x 93.333 um, derived from the routed area at RTL
freeze (run route-10). The block uses every layer from M1 to M7, and the chip's stack also
ends at M7, so no chip wire crosses an instance except the M7 straps that
continue through it. Sizes, currents
and drops below are estimates from "Wroxham-RXC Design Specification" until
the views have been built and signed off.

Views
=====

The views are written from the final routed database by ``make views`` into
``build/handoff/views``, beside a manifest (``manifest.txt``) that gives each
file's size and sha256. ``make gds`` builds that database from a clean
checkout, and ``HANDOFF_FINAL`` points ``make views`` at a copy of it in
another folder. The views handed to chip integration are listed below, where
MODE is ``func`` or ``shift`` and CORNER is SS or FF.

====================== ========================================================
File                   Contents
====================== ========================================================
``rxc.gds``            Full layout with the standard cells and SRAM macros
                       merged. No shape on M8, M9, V7 or V8
``rxc.lef``            Outline, signal pins, the M7 supply straps as VDD and
                       VSS pins, and obstructions on M1 to M7 elsewhere
``rxc.v``              Gate-level Verilog, with the SRAM macros as instances
``rxc_MODE_SS.lib``    Timing model of the mode at SS (0.63 V, 100 C), for
                       setup
``rxc_MODE_FF.lib``    Timing model of the mode at FF (0.77 V, 0 C), for hold
``rxc_CORNER.spef``    Parasitics extracted from the routed layout. The trimmed
                       stack's extraction rules hold one RC model, so the two
                       files carry the same RC
``rxc_MODE.sdc``       Constraints of the mode as the timer writes them from
                       the routed block, with the port delays counted from the
                       reference pins chosen on this layout
====================== ========================================================

Each model is written in a session that holds one corner, from the
constraints without ``set_driving_cell``, so that no driver delay enters its
arcs. The setup and hold arcs of the models carry the block's 5% derates, and
their delay arcs carry none, so the chip's cell derate applies to them as to
any cell. The SRAM macros have a typical view only, so every figure that
passes through them is an estimate.

The views are checked by the targets below. Each check has a target with
``-fails`` appended, which runs it on the bad inputs in ``tests/cases`` and
passes only when the check refuses every one of them.

====================== ========================================================
Target                 Check
====================== ========================================================
``make check-views``   Every view is present, not empty, and equal in size and
                       sha256 to the manifest
``make check-lef``     The abstract, read with the trimmed technology LEF alone,
                       has each interface's pins on the edge and layer given in
                       Pins, no pin on the east edge, its supplies on M7, and
                       no layer above M7
``make check-model``   Each model, timed as a cell, agrees within 5 ps with the
                       block timed from its netlist and SPEF, on a few arcs of
                       every interface, at a 20 ps input slew and a 5 fF load
====================== ========================================================

In run handoff-02 the views and the abstract passed, and 108 of the 112
compared model figures agreed within 1.7 ps. The other four are the setup arcs
of the resets in the ``shift`` models, which the check reports apart and does
not judge (Timing Model Exceptions).

Timing Model Exceptions
=======================

The model writer leaves out every path exception given with ``-to`` or
``-through``. In ``func`` these are all of the block's exceptions: the
crossings between ``core_clk`` and ``hclk``, which reach no port, and the
bounds on ``core_rst_n`` into its synchronizers. The block bounds each path
from ``core_rst_n`` to a synchronizer to one period of the capturing clock
without clock latency, and checks no hold there, where the models hold plain
setup and hold arcs. Those arcs are listed below at SS, with a 20 ps slew, from
run handoff-02. The block's setup figure is the one that its bound amounts to.

========================================== ========= ====================
Arc of ``rxc_func_SS.lib``                 Model     Block
========================================== ========= ====================
``core_rst_n`` setup to ``core_clk``       -62.1 ps  187.0 ps
``core_rst_n`` hold to ``core_clk``        156.3 ps  no check
``core_rst_n`` setup to ``hclk``           91.7 ps   184.4 ps
``core_rst_n`` hold to ``hclk``            -30.9 ps  no check
========================================== ========= ====================

Of the arcs that these exceptions reach, the hold arcs of ``core_rst_n`` are
the ones in which the models are tighter than the block. For example, the ``func`` model at SS asks
``core_rst_n`` to stay 156.3 ps after a rising edge of ``core_clk`` at the
block's pin, where the block has no hold check on ``core_rst_n`` at all. The
setup arcs are looser than the block by the clock's insertion delay, which
the block's bound leaves out (249.1 ps against ``core_clk`` at SS). Because
``core_rst_n`` is asynchronous and the block's bound runs from its pin, the
chip must not time ``core_rst_n`` against either clock through the models,
and should set their arcs on ``core_rst_n`` false, as the block's own
constraints do.

In ``shift`` the bound of 10 ns without clock latency on ``core_rst_n`` and
``hrst_n`` names no ``-to``, but the models' setup arcs on the two resets
count the clock's insertion delay, which the bound leaves out. They are
therefore looser than the block by 245.7 ps and 94.0 ps at SS. The chip's test constraints must
hold the resets to the block's own bound in ``rxc_shift.sdc`` instead.

Pins
====

Every port belongs to one interface, and all the pins of an interface are on
one edge. The ports themselves are specified in "Wroxham-RXC Ports and
Registers" (Ports). Their placement is as follows.

============================= ===== ====== ======= ===================
Interface                     Pins  Edge   Layer   Position
============================= ===== ====== ======= ===================
Header input (``s_axis_*``)   315   north  M5      Centred on the edge
Result output (``m_axis_*``)  66    south  M5      Centred on the edge
Clocks and resets             4     west   M4
AHB-Lite (``ahb_*``)          90    west   M4
Scan (``scan_*``)             34    west   M4
None                          0     east
============================= ===== ====== ======= ===================

Power
=====

M7 strap pattern
----------------

The block's supply reaches it on M7 only. Vertical M7 straps run the full
height of the block, one group for VDD and one for VSS every 12 um, each group
two 0.544 um wires. The die width is a multiple of 12 um, so the pattern
continues unbroken across instances that abut east and west, and the straps
of instances that abut north and south line up end to end. An instance must
be placed unrotated (R0), with its origin on the chip's 12 um strap grid, so
that its straps fall on the chip's. The strap positions are those of the VDD
and VSS pins in the LEF abstract.

Supply feed
-----------

The chip feeds VDD and VSS at the north and south ends of every M7 strap, and
nearly all of the block's current crosses half its height on M7. One instance
draws about 90 mW (54 mW for its 18 macros at 3 mW, and about 36 mW of logic),
about 129 mA per rail at 0.70 V, which is about 3.6 mA per strap group, half
from each end. The 32 instances draw about 2.9 W, or about 4.1 A per rail.

IR-drop share
-------------

The drops of the chip's grid and of the block's grid add, so the static IR-drop
limit is shared between the two levels. The block's share is 3% of 0.70 V,
21 mV per rail, measured from the strap ends on its north and south edges, and
the block is estimated at 16 to 18 mV on M7. The chip's own drop from its
supply to those strap ends must fit in what the chip's overall limit leaves
after the block's 21 mV.

Clocks and Resets
=================

``core_clk`` (800 MHz) and ``hclk`` (400 MHz) enter on the west edge and are
asynchronous to each other. The block assumes no phase relation between them,
even where the chip derives both from one source, and each must reach the
boundary as a clock in its own right. The block was timed with the clock
uncertainties and port budgets given in "Wroxham-RXC Design Specification"
(Clocks, Resets and Modes), so the chip's jitter and skew at the boundary must
fit those uncertainties, and the parser, the traffic manager and the AHB-Lite
fabric must meet those budgets. The budgets are set against the mean clock
arrival at the block's port registers, and the block's insertion delay is in
its Liberty model for the chip's clock tree to balance. In scan shift both
clocks run at 100 MHz.

``core_rst_n`` may be asserted and released asynchronously. ``hrst_n`` may be
asserted asynchronously, but must be released just after a rising edge of
``hclk`` and within the AHB-Lite input budget, as AHB-Lite requires of its
reset, because the block's register port leaves reset as soon as it rises. Both
enter the block through two flip-flops of each domain that they clear. Their
minimum width and what each reset does alone are given in "Wroxham-RXC Ports and
Registers" (Resets).

The header parser must set ``s_axis_tuser[23]`` on the first beat of every
header and clear it on the others. The block drops beats that arrive with no
header open and without the flag, so it needs no reset of the parser to realign
after a core reset of its own.

Scan
====

The block has 16 scan chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 14 hold the core_clk flops and are balanced within
10%, and chain 15 holds the hclk flops. ``scan_mode`` must be 1 for the whole
test and ``scan_en`` selects shift. In scan mode the block's reset
synchronizers are bypassed, so each domain's reset follows its port, and the
SRAM macros stay idle, so scan neither tests nor disturbs the tables. Scan mode
is left with the sequence in "Wroxham-RXC Ports and Registers" (Ports): both
resets are held low with ``scan_mode`` still 1 for two edges of each clock, and
``scan_mode`` is lowered before the resets are released. Lowering ``scan_mode``
first can write a table with the values of the last unload. The chain lengths of each build are
reported with its scan netlist.

Software
========

The tables hold no defined values after power-up, and software must load every
engine's table and the action table, and then enable the engines in
``CONTROL``, before traffic starts. A running rule set is replaced with the
procedure in "Wroxham-RXC Ports and Registers" (Rule Update), which keeps every
port classifying while its engines are rewritten one at a time. The rule
compiler must therefore give each rule set match IDs from one half of 0 to 479
and write the set's no-match actions into the no-match set that the running
rules do not use.
