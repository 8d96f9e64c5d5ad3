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

The Makefile builds every view from a clean checkout. The views handed to chip
integration are listed below.

============ ==================================================================
View         Contents
============ ==================================================================
GDS          Full layout with the standard cells and SRAM macros merged. No
             shape on M8, M9, V7 or V8
LEF abstract Outline, signal pins, the M7 supply straps as VDD and VSS pins, and
             obstructions on M1 to M7 elsewhere
Liberty      Timing model of the block at SS (0.63 V, 100 C) for setup and FF
             (0.77 V, 0 C) for hold. The SRAM macros have a typical view only,
             so every figure that passes through them is an estimate
Netlist      Gate-level Verilog, with the SRAM macros as instances
SPEF         Parasitics extracted from the routed layout for SS and FF. The
             trimmed stack's extraction rules hold one RC model, so the two
             files are equal
SDC          The ``func`` constraints as written by the timer. The ``shift``
             mode is ``constraints/rxc.sdc`` with ``SIGNOFF_MODE=shift``
============ ==================================================================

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
