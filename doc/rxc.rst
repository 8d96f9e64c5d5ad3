================================
Wroxham-RXC Design Specification
================================

.. sectnum::

Design
======

Wroxham-RXC classifies the packet headers of one 50GbE port. It takes the
first 128 bytes of each packet from the header parser, cuts a 48-byte window at
a per-packet offset, scans it against the DFA of the packet's rule group in one
of ``ENGINES`` parallel engines, and returns a 64-bit result per packet, in
arrival order, to the traffic manager. Tables and counters are reached over
AHB-Lite. The block is one flat design in ASAP7 on a metal stack trimmed to
M7, built and signed off as two speed grades from the same RTL: ``rxc`` at
800 MHz and ``rxc_1000`` at 1000 MHz at the slow corner (section "Speed
Grades"). This document describes release 2.0, in which both grades carry
revision 4 of the function and spare cells for metal-only fixes (section
"Release 2.0: Revision 4 and Spare Cells"). Release 1.3 carried revision 4
as an ECO level of each grade, which section "Functional ECO: Lowest Match
ID" records. Everything seen at
the ports is specified in "Wroxham-RXC Ports and Registers". This document
gives the design behind them, its sizes and its budgets. Figures are
derivations or estimates from the kit's data, with their arithmetic, unless
they name the run in ``runs/`` that measured them. ``ENGINES`` is 8, chosen at
the first synthesis as recorded in the sizing record (``runs/sizing.rst``).

Block Diagram
=============

The units, in the order in which data passes through them, are listed below.

========================= =======================================================
Unit                      Function
========================= =======================================================
Ingress                   Registered skid buffer on ``s_axis``, beat count,
                          first-beat check, capture of the sideband and the
                          header length
Window aligner            Two-beat buffer and a 64-byte to 16-byte byte rotator,
                          which emits the window as three 16-byte chunks
Dispatcher                Two credits per engine, a count of free reorder slots,
                          round-robin choice among idle enabled engines, then
                          among those with one credit,
                          chunk broadcast with engine select and slot number,
                          drained flags
DFA engine (``ENGINES``)  Current and next window buffers with a valid bit per
                          chunk, the state loop over two banks, match counting,
                          result transfer, one clock gate
Reorder buffer            32 slots, allocated at dispatch in arrival order,
                          retired in order
Action lookup             Action read for the head result, two-entry output
                          buffer on ``m_axis``
AHB slave and bridge      AHB-Lite protocol, ``CONTROL`` and ``STATUS``, four-phase
                          request and acknowledge into the core domain for
                          counters and tables
Reset synchronizers       One per domain, at the west end
========================= =======================================================

Data Flow and DFA Engine
========================

Data flow
---------

A header enters the ingress skid buffer, and its sideband and length are
captured. A beat that arrives with no header open and without the first-beat
flag is dropped there, which realigns the block with the parser after a core
reset. The aligner rotates the window out of its two-beat buffer and emits
chunk 0, 1 and 2 as soon as the bytes of each are present. An offset above 80
bypasses the engines and takes only a reorder slot. For any other header the
dispatcher picks an engine, allocates the next reorder slot and broadcasts
each chunk with the engine's select and the slot number. It prefers an idle
engine, so that a window never waits behind a long chain of default hops while
another engine is free. The broadcast is registered at the dispatcher and
again in each engine. The engine scans the window and writes its count, first
match ID, status and the no-match set from its root entry into its slot. The
head slot retires when it is complete, the action lookup reads the action for
its first match ID or for its group's no-match entry in that set, and the
result leaves through the output buffer.

State loop
----------

An engine consumes one window byte a cycle on a labeled transition. Each cycle
the state entry arrives from the bank that holds the current state, its two
labels are compared with the byte, and the next state (``next0``, ``next1`` or
``default``) is selected and sent to the bank address inputs. The loop
runs from the bank's clock through the bank read, the bank select, the byte
compares, the next-pointer select and the address mux back to the bank. It
cannot be pipelined, because the next address depends on the entry just read,
so it is the path that sets the engine's layout (section Timing).

Banks and mirrored roots
------------------------

Each engine holds 512 entries in two 256x64 banks, state ``s`` in bank
``s[8]``, and the two banks are addressed separately. The entry layout and the
scan rules are those of "Wroxham-RXC Ports and Registers" (State entries and
Scan procedure). The entry is a compact encoding with at most two labeled
transitions and a default pointer, after the compact DFA storage of the
NetFPGA DFA-RegEx project ("DFA", sections Introduction and Workflow). A full
transition table, as in the table-based DFA of "RE-HASE: Regular-Expressions
Hardware Synthesis Engine" (section 1), would need 512 x 256 next states of
9 bits, 1,179,648 bits per engine, against the 32,768 bits of the two banks.

The root of group ``g`` is entry ``g`` in bank 0 and is mirrored at entry
``256 + g`` in bank 1. A root write updates both.

Overlap of the last read and the next root
------------------------------------------

After the last byte of a window the engine still needs the entry of the state
it entered, for its accept field. In the cycle that consumes the last byte,
the bank that holds the final state is addressed for that entry, and the other
bank is addressed with the next window's root from its own copy. In the
following cycle the final accept field is counted while the next window's
first byte is processed, so an engine is busy for 48 cycles a window without
default hops.

Chunk valid bits
----------------

Each window buffer keeps a valid bit per 16-byte chunk. The byte advance waits
while the chunk that holds the next byte is not yet valid, so a header whose
beats arrive with gaps is scanned in full and only its result is delayed.

Default hops
------------

A byte with no labeled match in a non-terminal entry is not consumed. The
engine moves to the default pointer and retries the byte in the next cycle,
so each hop costs one cycle. The rule compiler bounds a chain to two hops. A
third read that finds no label in a non-terminal entry is treated as terminal
and sets the cut-chain status bit, which bounds a byte to three cycles even
with a corrupt table.

Sizing
======

Engine count
------------

``ENGINES`` may be 6 to 10 and is planned at 8. Each engine adds two 256x64
banks, and the action table adds two 256x34 macros, so the block holds
2 x ``ENGINES`` + 2 macros (18 at 8 engines). After the first synthesis,
``ENGINES`` is set to the value whose cell count comes nearest 50,000 among
the values whose macro row fits the outline of section Floorplan.

Throughput
----------

With the overlap above, an engine takes one window every 48 cycles, and
``ENGINES`` engines in rotation take one every 48 / ``ENGINES`` cycles. At
8 engines this is 6 cycles, or 800 MHz / 6 = 133.3 Mpps.

The port's worst case is back-to-back minimum frames. A 64-byte frame with its
8-byte preamble and 12-byte gap occupies 84 bytes (672 bits) of line time, so
50 Gb/s carries 50 x 10^9 / 672 = 74.4 Mpps, one packet every
800 / 74.4 = 10.75 cycles. The ingress takes a four-beat header in 4 cycles,
so the input limits the rate only above 200 Mpps.

The figures for each engine count are as follows.

======= ========== ================ ============ ================================
Engines Macros     Cycles a packet  Mpps         Default hops a window at 74.4 Mpps
======= ========== ================ ============ ================================
6       14         8.0              100.0        16
7       16         6.86             116.7        27
8       18         6.0              133.3        38
9       20         5.33             150.0        48
10      22         4.8              166.7        59
======= ========== ================ ============ ================================

The last column is the mean number of default hops a window can take while
the block still keeps up with the port (``ENGINES`` x 10.75 - 48 cycles). Five
engines would be the least that meets the port rate without hops.

Latency
-------

The budget from the edge that accepts a header's last beat to the rise of
``m_axis_tvalid``, with a free engine and no default hops, is as follows. The
worst case is a window that lies wholly in the last beat, since any earlier
byte lets the scan start sooner.

============================================ ======
Stage                                        Cycles
============================================ ======
Ingress register                             1
Aligner, two stages, to the first chunk      2
Dispatch and broadcast register              1
Window capture in the engine and root read   2
48 bytes and the final accept read           49
Result transfer into the reorder buffer      2
Retirement, action read and output register  3
Total                                        60
Limit                                        64
============================================ ======

Each default hop adds one cycle. A reorder slot is held from dispatch to
retirement, about 55 cycles, so at one header every 6 cycles about 10 slots are
in use. The 32 slots cover the 2 x ``ENGINES`` windows that the engines can
hold at 10 engines, with room for results held back by ``m_axis_tready``.

Memories
========

The macros are the ASAP7 platform SRAMs, instantiated only through the wrappers
``rxc_sram_256x64`` and ``rxc_sram_256x34``. Their Liberty has one typical view
(``tt_1.0_25.0``, 0.70 V, 25 C), so every timing figure that rests on them is
an estimate. Read data is held only for the cycle after a read with chip enable
set. While ``scan_mode`` is 1, the wrappers hold chip enable and write enable
low.

The macros are listed below, with their figures from the kit's LEF and
Liberty.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Words x bits
     - Size (um)
     - Clock to output, setup (TT)
   * - Engine banks 0 and 1
     - fakeram_256x64
     - 2 x ``ENGINES`` (16)
     - 256 x 64
     - 16.72 x 42.0
     - 218 ps, 50 ps
   * - Action table, entries 0 to 255 and 256 to 511
     - fakeram7_256x34
     - 2
     - 256 x 34
     - 8.93 x 42.0
     - 218 ps, 50 ps

At 8 engines the macros cover 16 x 702.24 + 2 x 375.06 = 11,986 um2. Both
macros have their signal and supply pins on M4, the signal pins on the west
edge, and obstructions on M1 to M4 over their whole area.

Clocks, Resets and Modes
========================

Clocks and modes
----------------

Two asynchronous clocks enter on the west edge. The block is timed in two
modes. In ``func``, case analysis holds ``scan_mode`` and ``scan_en`` at 0. In
``shift``, it holds only ``scan_mode`` at 1, and ``scan_en`` stays free and
timed, so that shift paths, capture paths and the clock gates' test enables
are all checked. Setup is checked at SS (0.63 V, 100 C) and hold at SS and
FF (0.77 V, 0 C), with maximum and minimum RC and 5% OCV.

The clocks are defined as follows.

========== =========================== ================ =========== ===========
Clock      ``func``                    ``shift``        Setup       Hold
                                                        uncertainty uncertainty
========== =========================== ================ =========== ===========
core_clk   1.25 ns (800 MHz) or        10 ns (100 MHz)  35 ps       10 ps
           1.0 ns (1000 MHz)
hclk       2.5 ns (400 MHz)            10 ns (100 MHz)  75 ps       10 ps
========== =========================== ================ =========== ===========

Port budgets
------------

Port budgets are external delays, set against the mean clock arrival at the
port registers. They are given by interface and mode below.

===================== ========== ========== ======== ========== =======================
Interface             Ports      Clock      Mode     Input and  Remaining inside
                                                     output     the block
===================== ========== ========== ======== ========== =======================
Header input          s_axis_*   core_clk   func     450 ps     800 ps
Result output         m_axis_*   core_clk   func     500 ps     750 ps
Register port         ahb_*      hclk       func     1,100 ps   1,400 ps
Every port            \*         either     shift    5 ns       5 ns
===================== ========== ========== ======== ========== =======================

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output is loaded with
5 fF, in both modes.

Resets
------

Both resets are asserted asynchronously. The registers reset synchronously,
because no ASAP7 scan flop has an asynchronous reset, so a reset must reach
them only at clock edges. Each reset input therefore passes through two
ordinary flip-flops of every domain that it clears, at assertion as well as at
release, and no flip-flop of the block has an asynchronous set or reset. A
reset that falls near an edge then reaches a whole state machine, a table
write or a port gate at one edge, never part of it.

``core_rst_n`` is also released asynchronously, and the core domain leaves
reset two edges after it rises. ``hrst_n`` is the AHB-Lite reset, which is
released just after an hclk edge, so it is timed with the register port's input
budget. The hclk domain's reset is the synchronizer's output ORed with
``hrst_n``. Assertion arrives through the two flops, and release takes effect
at once, so the slave carries out an address phase in the first cycle after
``hrst_n`` rises, as AHB-Lite masters expect.

Every clock gate is held open while its domain is in reset, so that a gated
engine sees the reset edge. ``s_axis_tready`` and ``m_axis_tvalid`` are gated by
a synchronized copy of the core reset, so they fall at the edge at which the
core domain enters reset and no beat is accepted and no result is offered
while it is in reset.

``CONTROL`` lives in the hclk domain. The counters, the dispatcher, the engines
and the reorder buffer live in the core domain. The core-ready flag is an hclk
register, cleared as soon as the hclk copy of ``core_rst_n`` falls and set two
hclk cycles after it rises. The request to the core domain and its held address
and data are cleared by that copy alone, never by the hclk reset, so an access
passed before an hclk reset completes, and the next one waits for it. What a
reset of one domain alone does at the ports is specified in "Wroxham-RXC Ports
and Registers" (Resets).

An hclk reset clears the engine enables in ``CONTROL`` but keeps bit 16, the
no-match set of offset-error results, so that headers still arriving keep the
running set. Bit 16 is cleared at an hclk edge only while the hclk domain is in
reset and the hclk copy of ``core_rst_n`` is low. Both synchronizers take at
most three hclk edges to assert, so both resets held together for four hclk
cycles, as at power-up, always clear it, and a shorter overlap may.

Register Port
=============

Holding register
----------------

The bridge holds the low word of a table write in one 32-bit register, shared
by all tables, with a valid flag. An accepted low-word write loads the register
and sets the flag. An accepted high-word write commits the held word with the
written one and clears the flag. A high-word write that finds the flag clear
ends with ERROR and writes no macro. A core reset clears the flag, so a high
word written after it can never commit a cleared low word. A write refused
because its engine is enabled or not drained changes neither.

The error flag and read data that the bridge returns with its acknowledge are
set while the access is carried out, before the acknowledge rises, and a core
reset changes neither. The register port reads them on the synchronized
acknowledge, which goes on reading 1 for two hclk edges after the acknowledge
has fallen, so an access that a core reset meets after it was carried out
ends with the response that the core domain gave it, and a refused one keeps
its ERROR.

Retired flag
------------

Results read their action when they retire from the reorder buffer, so a result
held back by ``m_axis_tready`` can outlive a rule update. ``STATUS`` bit 30
(RETIRED) is set once every result of a header whose first beat arrived before
the core domain took the current value of ``CONTROL`` bit 16 has left the block.

The bridge counts headers from the accepted first beat to the transfer of
their result. The count is at most 39 (32 reorder slots, two results in the
output path and five headers ahead of dispatch), so it takes 6 bits. When the
synchronized bit 16 changes, a second counter is loaded with that count, and
every result transfer decrements it until it is zero, since results leave in
order. A register holds the synchronized bit 16 while the second counter is
zero and its complement otherwise. It enters hclk through its own two-flop
synchronizer, and RETIRED is 1 when the synchronized value equals ``CONTROL``
bit 16 and the core-ready flag is set. A core reset clears both counters, so
RETIRED returns with the core-ready flag.

A ``CONTROL`` write that changes bit 16 holds RETIRED at 0 from its data phase
and for six hclk cycles after it. Without the hold, a second change made
before the core domain has taken the first can compare the new bit with an
equal value left from the set before. The round trip takes at most five hclk
cycles under the crossings' maximum delays. It takes at most 5 ns from the
write to the core register (the 1.25 ns bound, two synchronizer edges and one
edge to load the register), and then the 2.5 ns bound and two hclk edges back.
The hold counter, like bit 16, is cleared only when both domains are in reset.
With nothing outstanding, RETIRED returns seven hclk cycles after the write's
data phase, and after the last earlier result is transferred it returns within
five hclk cycles.

The testbench holds both arguments in every run. It counts headers in flight
at the ports and fails above 39, and it fails any ``STATUS`` read that shows
RETIRED while a result of the set before the last change of bit 16 has still
to leave. ``test=in_flight`` fills the pipeline to exactly 39 headers with
``m_axis_tready`` low and input offered every cycle, changes bit 16 three
times and reloads one engine's table while it is full, and polls RETIRED
throughout. ``make retired-assert-fails`` shows each assertion failing once,
with the bound lowered to 38, with a 5-bit count, with a wrong expectation of
the bench, and on a copy of the RTL whose hold is cut to two cycles. In
simulation without wire delays a hold of two cycles or fewer is caught, so the
margin up to six cycles rests on the crossings' maximum delays alone.

Clock-Domain Crossings
======================

Every signal that crosses between core_clk and hclk, and every asynchronous
input, is listed below. Each crossing is constrained with ``set_max_delay`` of
one period of the destination clock, and its hold check is removed. The
maximum delay keeps the wire and logic delay of held data shorter than the
time its qualifier takes through a synchronizer, and hold has no meaning on a
path that a synchronizer or a qualifier already protects.

.. list-table::
   :header-rows: 1
   :widths: 24 16 44 16

   * - Crossing
     - Direction
     - Synchronizer
     - Max delay
   * - Bridge request
     - hclk to core
     - Two flops
     - one core_clk period
   * - Bridge acknowledge
     - core to hclk
     - Two flops
     - 2.5 ns
   * - Request address, write data and direction
     - hclk to core
     - None. Held from before the request rises until the acknowledge, and
       read only after the synchronized request
     - one core_clk period
   * - Read data and response
     - core to hclk
     - None. Held until the request falls, kept through a core reset, and
       read only after the synchronized acknowledge
     - 2.5 ns
   * - Engine enables
     - hclk to core
     - Two flops per bit
     - one core_clk period
   * - No-match set (``CONTROL`` bit 16)
     - hclk to core
     - Two flops
     - one core_clk period
   * - Drained flags
     - core to hclk
     - Two flops per bit
     - 2.5 ns
   * - Retired no-match set
     - core to hclk
     - Two flops
     - 2.5 ns
   * - ``core_rst_n``
     - port to core
     - Two flops, in the core and the port copies
     - one core_clk period
   * - ``core_rst_n``
     - port to hclk
     - Two flops (core-alive), which clear the request and the core-ready
       flag
     - 2.5 ns

``hrst_n`` is not a crossing. It is released synchronously to hclk and timed
against it, and its two flops serve only its asynchronous assertion.

The engine enables, the no-match set of offset-error results and the drained
flags are synchronized bit by bit. This is safe because each bit belongs to
one engine and no decision combines two bits of the same crossing. The bridge
raises a new request only while the synchronized acknowledge is low, so a
handshake cut short by an hclk reset is completed before a new one starts.

Clock Gating
============

Each engine has one integrated clock gate on core_clk, which clocks its window
buffers, its state registers and its two banks. The gate is enabled by any of
the following:

- the dispatcher's registered select for the engine, one cycle ahead of the
  first capture
- a window held in either window buffer
- a result not yet transferred to the reorder buffer
- a table access to the engine
- the core domain in reset

The select term opens the gate one edge before chunk 0 must be captured, and
the result term keeps it open through the final accept read and the transfer.
The gate's test enable is ``scan_en``. The rest of the block runs ungated.

Test
====

Scan uses 16 chains. Chains 0 to 14 hold the core_clk flops and are balanced
within 10% of each other, and chain 15 holds the hclk flops, so no chain mixes
clocks. At about 9,600 scan flops (section Floorplan) chains 0 to 14 hold about
630 flops each, about 6.3 us of shift at 100 MHz. Both clocks shift at 10 ns.

In ``scan_mode``, the following holds:

- every engine's clock gate is opened by ``scan_en`` through its test enable
- the reset synchronizers are bypassed, so each domain's reset comes from its
  port, and their flops are ordinary scan flops on the chains
- no chain ends on the first stage of a synchronizer, a reset synchronizer's
  included
- the SRAM wrappers hold chip enable and write enable low, so shifting never
  writes a table or reads an unknown address

The spare flip-flops (section "Release 2.0: Revision 4 and Spare Cells") are
plain flip-flops that drive nothing, and they stay off the chains.

Shifting leaves arbitrary values in ``CONTROL``, the engines and the bridge,
which can hold a table write request with its engine select. Scan mode is
therefore left with both resets asserted and clocked for two edges while
``scan_mode`` is still 1, so that the request is cleared before the wrappers
release the macro enables.

Floorplan
=========

Outline
-------

The die is a 4.5:1 strip between the parser on the north edge and the traffic
manager on the south edge. Utilization is standard cells plus macros over the
core area, on the routed database without fill and decap, and the target is
52%. The die width is a multiple of 12 um, so that the chip's M7 strap pattern
continues across abutting instances.

The cell area of the scan netlist at 8 engines is estimated as follows:

- about 9,600 scan flops (two 48-byte window buffers per engine are most of
  them) at 0.3645 um2 (``SDFHx1_ASAP7_75t_L``, 1.35 x 0.27 um), about
  3,500 um2
- about 40,400 other cells at a mean of about 0.095 um2, about 3,820 um2
- total about 7,320 um2, of which each engine is about 560 um2

Without growth, (7,320 + 11,986) / 0.52 = 37,127 um2 would give about
408 x 91 um. Cell area grows from the scan netlist to the routed database by
buffering, repair and the hold buffers at the SRAM inputs (50 ps hold in the
macros' Liberty). The first outline is therefore 432 x 96 um (36 x 12 um wide,
exactly 4.5:1). With a 2 um core margin on each side the core is
428 x 92 = 39,376 um2, which at 52% holds 20,476 um2, that is 8,490 um2 of
cells beside the macros, 16% above the estimate. The outline is re-derived
from the measured routed area at RTL freeze.

At RTL freeze the routed design of run route-09 held 7,845 um2 of standard
cells and 172 um2 of taps beside the 11,986 um2 of macros, 20,003 um2 in all,
so 52% needs a core of 38,468 um2 and, at 4.5:1 with a 1.08 um core margin, a
die 422 um wide. The nearest width on the 12 um strap pitch is 420 um, so
the outline is 420 x 93.333 um with a core of 417.798 x 90.99 um. Run
route-10 was built on it and fills 52.6% of the core (runs/route-10.rst).

The core height is shared as follows: the south band about 20 um, the macro
row 42 um, and the north band about 29 um, leaving about 1 um for the row's
halos.

Regions
-------

The macros form one row along the strip, with a band of logic north and south
of it. The regions are as follows.

============================ ======================================================
Region                       Contents
============================ ======================================================
North band, about 29 um      Ingress, aligner and dispatcher at the centre under
                             the ``s_axis`` pins. The chunk broadcast runs east and
                             west on M4 and M6. Each engine's window buffers sit
                             above its banks
Macro row, 42 um             From west to east: AHB slave, bridge and reset
                             synchronizers, engines 0 to 3, the action pair at the
                             centre, engines 4 to ``ENGINES`` - 1
South band, about 20 um      Result collection towards the centre, reorder buffer
                             and action lookup above the ``m_axis`` pins
============================ ======================================================

Each engine is bank 0 in orientation MY (pins east), an 8 um channel that
holds the state loop, and bank 1 in R0 (pins west), so both banks face the
loop. Neighbouring engines abut on their pinless sides. The action pair faces
a channel of its own in the same way, taken as 8 um below. Macros are not
rotated. At 8 engines the broadcast crosses at most about 200 um from the
centre to the outermost engine.

Fit rule
--------

The row needs ``ENGINES`` x (2 x 16.72 + channel) for the engines, plus
2 x 8.93 + 8 um for the action pair and its channel. The rest of the core width
holds the west-end logic and the halos. The table gives the outline that the
area rule above (16% growth, 52%, 4.5:1, width a multiple of 12 um) yields for
each engine count, with 8 um channels.

======= ========== ========== ============ ========== ==========================
Engines Cells      Macros     Outline (um) Row (um)   Core width left (um)
        (um2)      (um2)
======= ========== ========== ============ ========== ==========================
6       6,200      9,177      396 x 88     274.5      117.5
7       6,760      10,581     420 x 93     315.9      100.1
8       7,320      11,986     432 x 96     357.4      70.6
9       7,870      13,390     456 x 101    398.8      53.2
10      8,430      14,795     480 x 107    440.3      35.7 (55.7 with 6 um
                                                      channels)
======= ========== ========== ============ ========== ==========================

Note that 10 engines do not fit the 8-engine outline, since their row of
440.3 um exceeds the 428 um core. The engine count and the outline are
therefore chosen together. At 6 to 9 engines the remainder is split between
the west end and the east end of the row.

Pins and layers
---------------

The pins are placed as follows:

- north edge, on M5: the header input (``s_axis_*``, 315 pins), centred over
  the aligner
- south edge, on M5: the result output (``m_axis_*``, 66 pins), centred over
  the action lookup
- west edge, on M4: scan, AHB-Lite inputs, clocks and resets, and AHB-Lite
  outputs, from south to north (128 pins)
- east edge: no pins

The north and south pins run from west to east in a fixed order, each bus from
bit 0 up, so that every instance presents the same order to the parser and
the traffic manager. The west pins stand at fixed heights, 0.384 um apart
within a group. The scan ports take the south band, the AHB-Lite pins lie over
the bridge at the west end of the macro row, and the clocks and resets sit
between the bus's inputs and outputs at half height, 0.768 um apart and
1.152 um from the nearest bus pin. The integration notes list every height.

Signals route on M2 to M7. M1 to M4 are blocked over the macros, so the
broadcast stays in the north band and never crosses the row on M6 alone.

Power Grid
==========

Structure
---------

The grid uses M1 rails along the standard-cell rows, doubled by M2 rails over
them, horizontal M6 straps and vertical M7 straps. On M7 each net (VDD and
VSS) has a group of two 0.572 um wires every 12 um, widened from 0.544 um in
releases 1.0 and 1.1 for the 1000 MHz grade (SG-1). The M7 straps join the
rails through stacked vias where they cross them. The macros' M4 supply pins
are joined to M6 straps by M5 stripes over each macro, and seven M6 straps of
each net run across the whole macro row, so that every engine channel and
every gap between macros is fed through M5 stripes from M7 wires that do not
cross it. The M2 rails and the M6 straps across the row were added after the
first placed estimate (run ir-01), in which M1 alone dropped up to 25 mV
between two M7 groups and the channels reached 35 to 60 mV. The supplies are
fed at the north and south ends of the M7 straps, so nearly all of the current
crosses half the die height on M7. M6 and M7 straps take at most 25% of the
tracks on each layer.

M7 track share
--------------

The kit's technology LEF gives M7 a pitch of 0.064 um, a minimum width of
0.032 um, and a spacing of 0.072 um next to any wire wider than 0.033 um. A
12 um pitch holds 12 / 0.064 = 187.5 tracks. Counted on the router's track
grid, a 0.572 um wire blocks every track whose centre lies within
0.286 + 0.072 + 0.016 = 0.374 um of its own, which is 11 or 12 tracks on the
strap pattern's centre lines, so the four wires of a pitch take 46 tracks,
24.5%. Counted by each wire's width and the layer's minimum spacing on both
sides, (0.572 + 2 x 0.032) / 0.064 = 9.9 tracks a wire, the grid takes
21.2%. ``make check-floorplan`` gives both counts and holds each to 25%
(run ir-05). 0.572 um is the widest wire on these centre lines within 25% on
the track grid (ir-03). The first build of release 1.2 had 0.608 um wires,
the widest that the kit's deck takes (no M7 wider than 0.640 um and no width
that is an even multiple of 32 nm), which took 22.4% by the second count but
25.6% on the track grid, over the limit.

Static IR drop
--------------

The limit is 3% of 0.70 V, 21 mV, on each rail. The drop is estimated from the
following figures:

- 18 macros at 3 mW (the limit's figure at full read rate), 54 mW, and about
  36 mW of logic (estimate), 90 mW in all, or 128.6 mA per rail at 0.70 V
- 432 / 12 = 36 strap groups per net, each carrying 3.57 mA (2.14 mA for the
  macros and 1.43 mA for the logic)
- M7 at about 0.4 ohm a square (the kit's 12.5 ohm/um at 0.032 um), so two
  0.544 um wires give 0.4 / 1.088 = 0.368 ohm/um, 35.3 ohm over the 96 um
  height

A strap fed at both ends with its load spread evenly drops
I x R / 8 = 3.57 mA x 35.3 ohm / 8 = 15.8 mV at its middle. The load is
not even, because the macros draw their current in the 42 um row, 27 um from
each edge, and the logic sits mostly in the bands. Half the macro current then
crosses 27 um plus half the row, (2.14 / 2) mA x 0.368 ohm/um x 37.5 um =
14.8 mV, and half the logic current crosses half of a band of about 24.5 um,
(1.43 / 2) mA x 0.368 x 12.25 = 3.2 mV, about 18 mV in all. Either way the M7
drop is within 21 mV, with 3 to 5 mV left for M6, the vias and the rails. A
single 0.544 um wire per net doubles these figures to 32 to 36 mV, which is why
each net has two.

With each macro at 3 mW in all, sign-off on the routed layout (run
signoff-04) put the workload's power at 73.8 mW, 54.1 mW of it the macros',
and the drop at 16.8 mV on each rail, with the worst points at mid-height.
About 12 mV of it is on the M7 straps.

The margin depends on where the logic draws its current. Logic in the engines'
channels draws it in the row, and logic spread evenly over the whole height
would raise the M7 figure to about 21 mV. The drop is therefore estimated on
the placed design, with the workload's activity and the macros at 3 mW, and
checked by sign-off on the routed database.

The figures above are those of the 0.544 um wires. Both grades now have
0.572 um wires on the same centre lines, which take the M7 resistance down by
a twentieth, to 0.351 ohm/um a group. At 1000 MHz the SRAMs draw 3.72 mW each
and the logic about 1.25 times its 800 MHz power, about 92 mW in all, so the
same derivation gives about 19.4 mV on M7. The estimates and the sign-off figures of
both grades are given in section "Speed Grades".

Timing
======

State-loop budget
-----------------

The state loop is the design's one fixed single-cycle path. Its budget at SS is
as follows.

=============================================== ==========
Item                                            ps
=============================================== ==========
Period                                          1,250
Setup uncertainty                               -35
Bank clock to output (218 ps in Liberty, +10%)  -240
Bank address setup (50 ps in Liberty, +10%)     -55
Left for logic and wires in the loop            about 920
=============================================== ==========

The macros' Liberty is typical-only and gives one value for every slew and
load, so the 10% derate stands in for the slow corner and every figure in this
table is an estimate. About 900 ps is planned for the logic and the short
wires of the 8 um channel, so logic depth, not the loop, sets the other
critical paths. The broadcast is registered at the dispatcher and again in
each engine, and each of its two stages crosses at most about 200 um.

Hold repair
-----------

Hold is repaired after the tree and at global routing, on estimated wires,
with a margin of 15 ps. The routed wires can take more than that from the
scan-enable paths into the engines' gated registers, whose capture clock
passes the engine's clock gate. After detailed routing the flow therefore
extracts the routed wires, and where hold at either corner is under 5 ps it
repairs hold alone with setup kept, legalizes the new cells around fixed
neighbours and routes their nets again (``flow/route_eco.tcl``). A layout
with no such miss leaves the stage unchanged.

Threshold voltage
-----------------

LVT is the default. SLVT is used only where repair needs it, on at most 25% of
the cells.

Speed Grades
============

Grades
------

The same RTL is built and signed off at two core clock rates. Both grades
have the 420 x 93.333 um outline, the same pins at the same positions and the
same power grid, so the chip can place either one in the same slot. Each
grade is a sign-off level of its own, with its own configuration, locked
limits and design file, and is built in its own folder
(``build/LEVEL``). Only the constraint file that sets the core_clk period
differs between the grades' sources.

============ ========= ========= ========================= ==================================
Level        Grade     core_clk  Sign-off configuration    Constraint file with the period
============ ========= ========= ========================= ==================================
``rxc``      800 MHz   1.25 ns   ``signoff/rxc.toml``      ``constraints/grade_rxc.sdc``
``rxc_1000`` 1000 MHz  1.0 ns    ``signoff/rxc_1000.toml`` ``constraints/grade_rxc_1000.sdc``
============ ========= ========= ========================= ==================================

Everything else is the same in both: hclk at 400 MHz, scan shift at 100 MHz,
the uncertainties, hold at SS and FF, the port budgets in picoseconds, the
drivers and loads, the 3% drop limit, at most 25% SLVT, the M7 stack, 64
cycles of latency and 6.0 cycles a packet.

Budgets at 1.0 ns
-----------------

The budgets of the 1000 MHz grade are derived as in section "Timing" and are
given below against those of the 800 MHz grade. The state loop is charged the
5% late derate on the bank's clock-to-output and on its logic, and about
15 ps of skew between the two banks' clock pins.

============================================ ========== ==========
Item                                         1.25 ns    1.0 ns
============================================ ========== ==========
State loop, logic and wires                  865 ps     610 ps
Header input to its first register           765 ps     515 ps
Last register to a result output             715 ps     465 ps
Every other core_clk path                    1,215 ps   965 ps
============================================ ========== ==========

The state loop cannot be pipelined, so it closes at 1.0 ns only with at
least about 250 ps of slack at 1.25 ns. In release 1.1's layout its worst
engine had +280.9 ps at 1.25 ns and +30.9 ps at 1.0 ns (run grade-01), so the
loop was not redesigned.

RTL
---

Release 1.2 built both grades from the RTL of release 1.1. Timed at 1.0 ns,
release 1.1's layout failed in the bridge's counters, the header input, the
engine's bank enable and the aligner's rotator, by up to 52 ps. Synthesized
and repaired at 1.0 ns, the same RTL passed every class of path, with the
state loop as the limit at about +31 ps after routing (grade-01). Changes at
the cause of the four paths were tried and measured (grade-02). They added
margin only on paths that were not the limit, lost margin on the state loop at
placement and left two mutants that the testbench cannot catch, so they were
not taken. Release 2.0 builds both grades from the RTL of revision 4 (section
"Release 2.0: Revision 4 and Spare Cells").

Crossings
---------

The crossings keep their structure. The maximum delays into the core domain
become one core_clk period, 1.0 ns. The round trip that ``RETIRED`` waits for
after a change of ``CONTROL`` bit 16 is shorter at 1000 MHz (at most 4 ns to
the core register, then 2.5 ns and two hclk edges back), so the six-hclk hold
still covers it. Each synchronizer keeps two flip-flops, which leaves about
0.85 ns of resolution time at 1000 MHz.

Power and drop
--------------

The SRAMs' power scales with their read rate. At 800 MHz each draws 3 mW, of
which 0.13 mW is leakage, so at 1000 MHz each draws
2.87 x 1.25 + 0.13 = 3.72 mW. Both grades have 0.572 um M7 wires (section
"Power Grid"). The drop was estimated before any other work for the
1000 MHz grade, at the floorplan with a logic budget drawn through the well
taps and at placement with the workload's activity (ir-03). The figures of
release 1.2 are given below.

================================== ============== ==============
Figure                             ``rxc``        ``rxc_1000``
================================== ============== ==============
Estimate at the floorplan          16.68 mV       20.73 mV
Estimate at placement              15.14 mV       19.55 mV
Estimate after the clock tree      16.05 mV       20.93 mV
Estimate on the routed layout      16.16 mV       20.95 mV
Power at sign-off                  73.7 mW        92.7 mW
Static drop at sign-off, VDD       16.0 mV        20.75 mV
Static drop at sign-off, VSS       15.8 mV        20.6 mV
================================== ============== ==============

The figures are from run signoff-13 (commit 95a1e8f). The estimates solve the
grid with OpenROAD, the solver that sign-off uses, because the layout tool's
own solver read up to 1.8 mV more at the rail ends beside the macros with the
same inputs (run ir-04). The estimate of the 1000 MHz grade on the routed
layout reads 20.95 mV and after the clock tree 20.93 mV, under the limit by
less than 0.1 mV. Run ir-03 first estimated the widened grid before the
1000 MHz grade's other work, with the layout tool's solver, and ruled out
0.572 um wires at 22.0 mV, 1.25 mV over what sign-off then measured
(ir-05). The first
build of release 1.2 had 0.608 um wires and dropped 19.8 mV at 1000 MHz
(signoff-11), but took 25.6% of the M7 tracks on the track grid. In release
1.2 the drop of the 1000 MHz grade kept 0.25 mV (1.2%) of the limit in hand,
far less than the 10% planned, because no wider wire on these centre lines
stays within 25% of the tracks. Release 2.0 recovers margin by placement and
the clock tree (section "Release 2.0: Revision 4 and Spare Cells").

Packet rate
-----------

At 6 cycles a packet with 8 engines, the 1000 MHz grade accepts
1000 MHz / 6 = 166.7 Mpps when no window takes a default hop. Each default
hop costs a cycle, as at 800 MHz, so the rate of real rule sets falls with
their hops: six hops in every 48-byte window give 54 cycles a window, 6.75
cycles a packet and 148.1 Mpps. The grade is stated for the 50GbE port of
the requirements, with more headroom for default hops (about 59 a window at
74.4 Mpps), and no faster port is claimed for it.

Functional ECO: Lowest Match ID
================================

Change and reason
-----------------

Release 1.2 returns as ``first`` the match ID of the first accept state
entered in the window, in byte order. The rule compiler numbers a group's
rules in policy order, ID 0 first, and in a packet filter the first match is
the first rule of that order that matches, wherever it matches in the
window. No numbering of the rules can give that, because which rule is
reached first in byte order depends on the packet. Revision 4 therefore
returns the lowest match ID entered, with the action that follows from it as
before, and reads version 4 in the ``ID`` register ("Wroxham-RXC Ports and
Registers", section Revisions). Release 1.3 made the change as a functional
ECO on the routed layouts of both grades, which had no spare cells. Release
2.0 writes it into the RTL instead (section "Release 2.0: Revision 4 and
Spare Cells"), and the ECO levels, their patches and the scripts that served
only them are not part of it. Commit 477eafd of release 1.3 keeps them
buildable, and this section records how they were made.

The ECO levels of release 1.3 are listed below.

================= ============ ===================================================
Level             Start        Sign-off configuration
================= ============ ===================================================
``rxc_eco1``      ``rxc``      ``signoff/rxc_eco1.toml`` and its frozen table
``rxc_1000_eco1`` ``rxc_1000`` ``signoff/rxc_1000_eco1.toml`` and its frozen table
================= ============ ===================================================

Structure
---------

The compare of the accept ID with the lowest ID so far lies on the path from
the bank read data to ``first_id`` and ``result_first``. Compared ahead of the
accept select, it cost up to 206 ps on that path in synthesis at 1.0 ns,
which leaves the 1000 MHz grade up to 138 ps short and the 800 MHz grade
6.5 ps short against signoff-13's slack less 30 ps for the ECO's routing
(run eco-01). The ECO therefore registered the accept read
(``accept_hit_late`` and ``accept_id_late``, ten flip-flops an engine) and
kept the lowest ID one cycle behind the count. It closed on
``credit_return``, the cycle after ``final_pending``, so ``result_first`` and
``result_valid`` followed a cycle later. The latency grew from 58 to 59
cycles and the packet rate stayed at 5.996 cycles a packet. ``first_id``
held the lowest ID inverted, so that it cleared to zero like the released
register and synthesis gave it the same register as before. The 80 new
flip-flops were left off the scan chains, whose order and view the ECO kept,
so their faults were not tested by the chains. Release 2.0 timed the compare
again on a fresh layout and took the other structure.

Steps
-----

In release 1.3 the released RTL, testbench, constraints and layout scripts
were unchanged, so ``make`` rebuilt the routed databases of release 1.2. The
ECO of each grade was the stage ``flow/eco_functional.tcl`` of commit 477eafd
on that grade's final database, and its build started again only when the
content of its inputs changed. Its steps were as follows:

1. ``eco/rtl.patch`` and ``eco/tb.patch`` are applied to a copy of the RTL and
   the testbench in ``build/eco/src``, and the patched RTL is synthesized at
   the grade's period with the flow's synthesis script.
2. ``flow/eco_cones.py`` finds the inputs of the named registers
   (``first_id``, ``result_first`` and ``result_valid`` of each engine, the two
   new registers, and ``hrdata_q`` bits 8 to 10 for the version) that differ
   between the released and the patched netlist, and takes their fan-in cones
   from the patched netlist back to nets that the routed layout already
   carries with the same logic in front of them. Nets behind hold buffers are
   never reused, nor are nets that reach a block port, whose delay would
   then depend on the chip's load on that port.
3. The cones are added to the database, the changed registers take their new
   inputs, and released cells left without loads are removed, back through
   their inputs.
4. Each logic cell of drive 1 starts at drive 2. Each new cell starts
   beside the register it feeds or at the mean of its neighbours, filler
   cells give way, and the new cells are legalized into free sites with
   every released cell fixed. The macro row's band is closed to new cells,
   because the drop is worst on the rails of the channels between the
   macros (section Power and drop), except for the cells on the macros' read
   data, which stay beside the macro pins. Each new register takes the
   nearest leaf of its engine's gated clock tree outside the macro row, at
   most two to a leaf, and is placed beside that leaf's buffer.
5. Repair sizes new cells and adds buffers with every released cell kept as
   it is, and a short hold is mended with one delay cell before the pin.
6. The nets of new cells and the nets that lost a load are routed again on
   incremental routes. The new cells are sized once more on the extracted
   wires, antenna rules are checked, then fill and the supply connections.
7. ``make eco-changes`` lists the cells added and removed by name, the nets
   whose wiring differs and the layers of those wires, against the grade's
   routed layout. ``flow/eco_frozen.py`` writes the frozen table's
   exceptions from it. ``make eco-endpoints`` compares every endpoint's setup
   at SS and hold at FF in both modes, before and after, with sign-off's
   parasitics of each layout, and fails on any endpoint that the ECO made
   negative.

The new cells went into free sites, so the base layers changed as well as
the metal. In run signoff-16 the change lists of both ECO levels name every
layer of the added cells, M1 to M7 and V1 to V6, since the router also moved
wires of nets that the ECO did not change (1,817 nets with other wiring at
800 MHz and 2,624 at 1000 MHz).

Frozen table
------------

Each ECO configuration included its grade's locked limits unchanged and
added a frozen table and its own goals, given below.

=========================== ===================================================
Item                        Setting
=========================== ===================================================
Start                       The grade's routed layout
                            (``build/GRADE/flow/results/asap7/rxc/base/6_final.def``)
Kept                        Ports, pins, pin order, outline, placement and clock
                            tree
Excepted                    The released cells that the patched cones replace,
                            by name, and the 80 new registers as added sinks
Goals                       At most 800 cells added, no released cell moved
=========================== ===================================================

Cell counts
-----------

The cells of each ECO in run signoff-16 are listed below.

=============================== ============== ================
Cells                           ``rxc_eco1``   ``rxc_1000_eco1``
=============================== ============== ================
New registers                   80             80
Copied cone cells               525            605
Repair buffers and inverters    37             106
Added in all (goal 800)         642            791
Released cells removed          420            608
Released cells moved            0              0
=============================== ============== ================

The 1000 MHz grade's layout was repaired harder in release 1.2, so fewer of
its nets keep the logic of the patched netlist in front of them, and more of
the cones are copied. Its drop rose from 20.75 to 20.82 mV, its setup
slack from +48.1 to +50.8 ps and its hold slack at FF from +8.2 to +8.3 ps
(run signoff-16).

Release 2.0: Revision 4 and Spare Cells
=======================================

Base
----

Release 2.0 is the next base of both grades. It writes revision 4 of the
function into the RTL (``rtl/rxc_engine.sv`` and ``rtl/rxc_ahb.sv``), with
every flip-flop on the scan chains, and adds 14 groups of spare cells, so
that a later fix can be made in the metal layers alone. The level names, the
locked limits, the outline, the pins and the power grid are those of release
1.2, so the chip places release 2.0 in the same slot. Both abstracts must
equal release 1.2's byte for byte and each other, and ``make compare-lef``
checks both. Release 1.2's abstract has the sha256
``2b5417258049abac83532f74925a917c318b7c490521f8ebcd6a3a955579a594``.

The ECO levels of release 1.3 are not part of release 2.0 (section
"Functional ECO: Lowest Match ID"). Their records stay in ``runs/``
(eco-01, eco-02 and signoff-14 to signoff-16).

Lowest match ID
---------------

The accept field of the state that a byte enters is read in the following
cycle, while ``accept_pending`` is set, from the bank that ``accept_bank``
names. In revision 4 the compare with the lowest ID so far stands ahead of
that select. Each bank's read data is compared in parallel, its match ID
(bits 55:47) against ``first_id`` and qualified by its accept bit (bit 46),
and ``accept_bank`` selects the result of the compare together with
``accept_pending``. The 9-bit compare therefore starts as soon as the read
data arrives and does not wait for the select.

``first_id`` holds the lowest ID inverted, so that it clears to zero. While
no accept has been seen it reads as 9'h1FF. An accept with ID 0x1FF is then
not taken, and the field reads 0x1FF all the same. ``result_first`` is 0 when
the count is 0. The change adds no register, so the latency stays at 58
cycles and the packet rate at 5.996 cycles a packet. ``ID`` reads
0x52580408. On the RTL of commit 7fca89a the locked testbench at 1.0 ns
passed sign-off's ``lock``, ``design`` and ``bench`` groups (16 of 16 items)
with a latency of 58 cycles.

Choice of structure
-------------------

Release 1.3 judged the compare on the released wiring only (R13-3), so the
structure was chosen again from placed timing at 1.0 ns in run base-01.
``rxc_1000`` was laid out to the clock tree at 1.0 ns once for each
structure, and each layout was timed at SS in ``func`` with the tree, the
scan flops, the clock gates, OCV and the uncertainty of the flow's
constraints (``make paths PATHS_STAGE=cts``). The two trials are compared
below. Their slacks are placed figures that rest on the SRAMs' typical-only
view, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Compare per bank
     - Registered accept read
   * - Worst slack to ``first_id`` and ``result_first``
     - +177.1 ps (engine 7, ``result_first[6]`` from ``u_bank0``
       ``rd_out[50]``)
     - +289.6 ps (engine 7, from ``accept_id_late``)
   * - Worst class of the whole design
     - ``engine_in``, +61.0 ps
     - ``dispatch``, +7.9 ps
   * - Synthesized cells
     - 39,607
     - 39,892
   * - Registers
     - 10,678
     - 10,758
   * - Latency
     - 58 cycles
     - 59 cycles
   * - Drop estimate after the tree, VDD / VSS
     - 20.41 / 20.02 mV
     - 20.89 / 21.96 mV

Run eco-01 had estimated the compare per bank 138 ps short at 1.0 ns from
signoff-13's slacks on the released wiring. Laid out afresh, it closes with
+177.1 ps. The registered read leaves more slack on its own path, but it
brings the whole design's worst class down to +7.9 ps, adds 80 flip-flops
and drops 21.96 mV on VSS, over the 21.0 mV limit. The compare per bank is
therefore taken. Its trial, built before the spares were added, is placed
at 51.2% utilization (7,473 um2 of cells and 11,986 um2 of macros in the
38,015 um2 core). The 800 MHz grade,
with 250 ps more period, was not laid out in the trial, and neither trial
was routed.

Spare groups
------------

The spares are grouped by unit and placed where the logic that a fix would
touch lies. The placer spreads an engine's registers along the strip, so each
engine's group is placed by its banks, where a fix to the engine's control
would join its logic (NB-3). The register bridge has a core_clk group of its
own, because an hclk flip-flop used in a core_clk fix would make a crossing
that the constraints do not list (NB-4). The groups are as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 26 40 16

   * - Group
     - Unit
     - Placed at
     - Clock
   * - ``engine0`` to ``engine7``
     - DFA engine, one group each
     - Gates in the state-loop channel at the centre of both banks'
       read-data pins, flip-flops in the middle of the south band below
       the channel
     - core_clk
   * - ``dispatch``
     - Dispatcher
     - Centre of the unit's registers
     - core_clk
   * - ``aligner``
     - Window aligner
     - Centre of the unit's registers
     - core_clk
   * - ``rob``
     - Reorder buffer
     - Centre of the unit's registers
     - core_clk
   * - ``lookup``
     - Action lookup and result output
     - Centre of the unit's registers
     - core_clk
   * - ``bridge``
     - Register bridge
     - Centre of the bridge's registers
     - core_clk
   * - ``ahb``
     - AHB-Lite slave
     - Centre of the slave's registers
     - hclk

A unit group's gates that would fall on a macro, and its flip-flops that
would fall in the height of the macro row, move to the nearer band. Every
spare flip-flop therefore stands in the north or south band, which keeps its
clock leaf away from the drop at mid-height.

Every spare cell's name starts with ``spare_`` and gives its group, its
function and its index from 0 (``spare_engine4_nand2_1``, for example).
Each group holds the cells below, which cover a missing term in a select or an
enable, a wrong polarity, a wrong constant, a compare bit and a missing
register stage.

====================================== =============
Cell                                   In each group
====================================== =============
Flip-flop (``DFFHQNx1``)               2
NAND2 (``NAND2x1``)                    4
NOR2 (``NOR2x1``)                      4
AOI22 (``AOI22x1``)                    2
OAI22 (``OAI22x1``)                    2
XOR2 (``XOR2x1``)                      2
Inverter (``INVx1``)                   4
Buffer (``BUFx2``)                     2
Tie cells (``TIEHIx1``, ``TIELOx1``)   2
Total                                  24
====================================== =============

The cells are the kit's LVT cells. The 14 groups hold 336 cells, about
0.85% of the 39,607 cells that synthesis gave in base-01, planned at about
38 um2. Their area is 36.74 um2 (``make check-floorplan``).

The logic cells' inputs are tied through their group's own tie cells, the
inputs of NAND2 and AOI22 high and all others low, so that every output rests
at a known level. Their outputs are left open. The gates and the tie nets
are set dont_touch, so that repair does not buffer a tie net that a later
fix reuses. The flip-flops are plain cells, not scan flops, because the
chains are stitched before the spares are added, and they are on no chain.
Their data inputs are tied low, and each is clocked by its domain's ungated
clock, so that a later fix does not change the tree. They are left free for
the tree builder, which stops at a dont_touch flip-flop. The project's own
checks name the spares by their prefix. The threshold-voltage share leaves
them out and counts them apart, the cell report counts them as placed LVT
cells, the chain tracer leaves them out, and the clock check reports the
spare flip-flops in a row of their own, apart from the registers whose skew
the chip reads.

``flow/spares.tcl`` creates the spares in a stage after global placement. It
finds each unit's registers and each engine's bank read pins by query, sets
each group in rows around its place, and detailed placement legalizes them.
``make check-floorplan`` holds every group to its place, with the bounds
below, and prints each group's distance and the wire delay of that distance
(0.5 r c d^2 with the placement's wire model, which has one RC for every
corner and so holds at SS).

============================================ ===================================
Rule                                         Bound
============================================ ===================================
Engine group's gates to a read-data pin      10 um
Engine group's flip-flops to a read-data pin 25 um
Unit group's cells to its register centre    30 um
Spare flip-flops                             In the north or south band
============================================ ===================================

The distances and wire delays of the layouts of release 2.0 (run
signoff-19, ``rxc`` and ``rxc_1000``) are listed below. A unit group is
measured from the centre of its unit's registers, and an engine group from
the nearest read-data pin of its banks.

=================== ======================= ======================= ============
Group               ``rxc``                 ``rxc_1000``            Delay at SS
=================== ======================= ======================= ============
Engine gates        4.0 to 4.1 um           3.9 to 4.1 um           0.0 ps
Engine flip-flops   13.9 to 14.7 um         13.7 to 14.8 um         0.5-0.6 ps
``dispatch``        9.6 um                  8.8 um                  0.2-0.3 ps
``aligner``         3.6 um                  3.7 um                  0.0 ps
``rob``             3.6 um                  3.0 um                  0.0 ps
``lookup``          23.6 um                 20.4 um                 1.2-1.6 ps
``bridge``          3.0 um                  3.3 um                  0.0 ps
``ahb``             3.1 um                  3.5 um                  0.0 ps
=================== ======================= ======================= ============

The centre of the bridge's registers lies at about x = 113 um, not at the
west end that the plan gave, because the placer spreads them along the
south band, and the group stands there. The lookup's register centre falls
on a macro, so its group stands at the edge of the south band. The view
set gains a spare-cell list (``LEVEL_spares.txt``), which gives each
cell's name, cell, group and position.

Metal-only fixes
----------------

A fix made with the spares changes the vias from V1 up and the metals from
M2 up. The base layers and M1 stay as they are. This is the plan until the
first metal-only fix confirms it, by comparing each layer of the GDS before
and after the fix.

Area
----

The outline is fixed, and the 1000 MHz grade stood at 51.8% at placement in
release 1.2 (signoff-13) against 52%. The spares and revision 4's logic are
therefore counted in the area budget before the first layout (NB-2). Room is
made at placement by less upsizing where timing allows and by plain
flip-flops for the spares, and the compare per bank adds no register.
Placed utilization stays at 52% at most. Release 2.0 is placed at 51.1%
in ``rxc`` and 51.3% in ``rxc_1000`` (signoff-19), spares included.

Drop recovery
-------------

The routed drop estimate of the 1000 MHz grade read 20.95 mV in release 1.2
(signoff-13), and revision 4's cells beside the same engines raised it to
21.07 mV at ``rxc_1000_eco1`` (signoff-16). The spares add 28 clock sinks,
and the estimate at placement reads about 1.2 mV under sign-off, so it
cannot show a miss of this size. The new base was therefore estimated after
the clock tree before its layout scripts were settled (base-01). That trial,
without spares and with the SRAM clock buffers still in the channels, read
20.41 mV on VDD with the compare per bank, and its worst nodes were clock
buffers in the channels beside the macro row at mid-height. Margin is
recovered by placement and the tree as follows:

- Each SRAM clock buffer stands in the first row above the macro row, beside
  the macro's clock pin on its north edge (``flow/cts_post.tcl``). It stood
  halfway to its leaf buffer before, in the channel between an engine's
  banks at mid-height. That channel draws its supply from its ends, and it
  held the worst node of the 1000 MHz grade at engine 4 (signoff-13).
- Every buffer and inverter of both clock trees that the tree builder sets
  in a gap of the macro row moves to the first row outside the row's halo
  on the nearer side, at the same x, before repair (``flow/cts_post.tcl``).
  An engine's registers lie north of its banks, south of them and in the
  channel between them, so the tree builder set the branch buffers of its
  gated clock at mid-height in the channel. Such a buffer was the worst node
  of the first build of release 2.0 (21.11 mV after the tree, run
  signoff-17), and the move took a trial from 20.44 to 19.90 mV (run
  base-02).
- The spare flip-flops and their clock leaves are placed in the middle of
  the south band.
- The compare per bank removes the 80 flip-flops of the registered read.

The grid and the drop limit are unchanged. Sign-off and the project's routed
estimate must both read within 21 mV, and a miss goes back to placement and
the tree. The figures of release 2.0 (signoff-19) are given below beside
those of release 1.2 (signoff-13), each on the worse rail where one figure
is given.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``rxc``, release 1.2
     - ``rxc``, release 2.0
     - ``rxc_1000``, release 1.2
     - ``rxc_1000``, release 2.0
   * - Estimate after the clock tree
     - 16.05 mV
     - 16.12 mV
     - 20.93 mV
     - 19.90 mV
   * - Estimate on the routed layout
     - 16.16 mV
     - 16.14 mV
     - 20.95 mV
     - 20.05 mV
   * - Static drop at sign-off, VDD / VSS
     - 16.0 / 15.8 mV
     - 16.1 / 15.7 mV
     - 20.75 / 20.6 mV
     - 19.8 / 19.3 mV
   * - Power at sign-off
     - 73.7 mW
     - 73.9 mW
     - 92.7 mW
     - 91.9 mW

Metal Stack Trim
================

The product drops M8 and M9. The stack-trim setup script derives the stack from
the installed kit at build time, by removing M8, M9, V7 and V8 from the
technology LEF, the routing-layer settings and the RC tables, and writes a
record of what it removed. It only removes, so the kit's decks still apply.
Signals and supplies stay at or below M7, and the final GDS must hold no
shape on M8, M9, V7 or V8, which the project's layer-absence check confirms.
