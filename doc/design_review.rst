=========================
Wroxham-RXC Design Review
=========================

.. sectnum::

Findings
========

Before design work began, the specification was checked against the
requirements by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Every fault that could be shown
with a failing case was fixed, and the specification ("Wroxham-RXC Design
Specification") and "Wroxham-RXC Ports and Registers" carry the fixes. A
serious finding breaks a function, a reset or a sign-off limit. A moderate one
breaks a corner case or a margin, and a minor one breaks a measurement.

The findings, their fixes and the runs that cover them are listed below. DR-15
came from the first placed floorplan and changed the power grid, so it was
worked through in the same way. DR-16 to DR-21 came from a second check of the
specification against the requirements after RTL freeze. Each test named with
them fails on a copy of the fixed RTL with the fault planted again, and
``make check-resets`` fails on the frozen netlist. DR-22 to DR-26 came from a
third check, of the architecture as the second one left it, made by reading
the documents and the RTL. Each test named with them failed on the RTL before
its fix, and the scan exit check fails when ``scan_mode`` falls before the
resets are asserted. DR-27 to DR-31 are the review of release 1.0, made by
reading its views, scripts and integration notes as chip integration would
take them. None of them changes the function, and the RTL is unchanged. Each
check named with them has a bad-input twin that it refuses. SG-1 to SG-3 are
the check of the 1000 MHz grade's plan before its work began, and each is
covered by a run of that grade. EC-1 to EC-4 are the check of the plan of the
functional ECO (revision 4, the lowest match ID) before its patch was
written, and R12-1 and R12-2 the review of release 1.2. NB-1 to NB-4 are
the check of the plan of release 2.0, which writes revision 4 into the RTL
and adds spare cells, before its layout scripts were settled. R13-1 to
R13-3 are the review of release 1.3, read from its commit, records and
scripts without running a flow, and release 2.0 carries their fixes. Runs
base-01 and base-02 hold the structure and drop trials of release 2.0, and
run signoff-19 its sign-off. Test names refer to the runs of the top-level
testbench (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - DR-01
     - Software clears engine 3's enable and writes its table at once. The
       core sees the cleared enable about 2.5 ns later and can still dispatch
       a window to engine 3, and its idle flag reaches hclk later still, so the
       write lands near byte 4 of that window.
     - serious
     - An engine is drained only when its synchronized enable is 0, both
       credits are home and it has handed its last result to the reorder
       buffer. The check is made in the
       core domain when the access executes, and the drained flags read as not
       drained after either reset.
     - ``test=drain``, which disables an engine under full traffic and writes
       its table in the next cycle, expecting ERROR until it is drained and a
       correct result for every header
   * - DR-02
     - An idle engine's gate is closed when chunk 0 is broadcast, so its
       capture registers and banks get no edge and the window, its credit and
       its slot are lost. At the other end the gate closes before the final
       accept read and the result transfer of an isolated header.
     - serious
     - The gate is enabled by the dispatcher's registered select, one cycle
       ahead of capture, and by a held window, a pending result, a table
       access or reset.
     - ``test=latency`` (an isolated header after idle) and ``test=workload``
       (back-to-back windows on every engine)
   * - DR-03
     - Engine flops reset synchronously, since no ASAP7 scan flop has an
       asynchronous reset, but their gates are shut while idle. From a random
       start an engine keeps a stale result-valid through reset and retires a
       random result, and a registered ``s_axis_tready`` accepts one beat after
       ``core_rst_n`` falls.
     - serious
     - Clock gates are held open while their domain is in reset.
       ``s_axis_tready`` and ``m_axis_tvalid`` are gated by the core reset
       synchronizer's output.
     - The four-state reset simulation (no control output unknown after
       reset), the gate-level testbench runs from random starts (sign-off
       check ``gatesim``), and ``test=core_reset`` (no beat accepted while
       ``core_rst_n`` is low)
   * - DR-04
     - A counter read is waiting for the core domain when ``core_rst_n`` is
       held low for 80 ns. ``ahb_hreadyout`` stays low for about 32 hclk
       cycles, and the read then ends with OKAY and a cleared count instead of
       ERROR.
     - serious
     - A core-ready flag in hclk is cleared at once by ``core_rst_n`` and set
       two hclk cycles after the core domain reports its release. While it is
       clear, every access that needs the core domain ends with ERROR. The
       bridge raises a request only while the acknowledge is low.
     - ``test=core_reset``, with a core reset alone in mid-traffic during an AHB
       access, and an access in the first cycle after each reset
   * - DR-05
     - With one 0.544 um M7 strap per net every 12 um, fed at the north and
       south edges, the 18 macros alone at 3 mW drop 29 to 32 mV at the macro
       row, against 21 mV.
     - serious
     - Each net's strap is two 0.544 um wires every 12 um, 23.5% of the M7
       tracks, for an estimated 16 to 18 mV on M7 with about 36 mW of logic.
     - An IR-drop estimate on the first placed floorplan with estimated power,
       the sign-off check ``ir``, and the project's track-share check
   * - DR-06
     - ``scan_en`` is set by case analysis in both modes. The sign-off check
       ``constrained`` fails an input that is constant in every mode, and with
       the gates' test enable held at 1 the timer passes no clock through
       them, so the engines' registers are untimed in ``shift``.
     - serious
     - ``shift`` holds only ``scan_mode`` at 1, and ``scan_en`` is free and
       timed.
     - ``signoff run`` in both modes (checks ``constrained`` and ``slack``)
       and ``signoff run --early`` in CI
   * - DR-07
     - In ``shift`` every gate is open and shift data reaches the macros' chip
       enable, write enable and address, so the tables are overwritten, and an
       unknown address fills a platform SRAM model with X.
     - moderate
     - The SRAM wrappers hold chip enable and write enable low while
       ``scan_mode`` is 1. Leaving scan mode takes both resets.
     - The scan shift simulation through every chain, which fails if a macro
       enable rises during shift
   * - DR-08
     - A 70-byte header at offset 40 ends with a beat of 6 valid bytes. Window
       bytes 70 to 87 take whatever the parser drives, and the short-header
       bit stays clear.
     - moderate
     - ``s_axis_tkeep`` is added. Bytes past the last valid byte are scanned
       as 0x00 and set the short-header bit.
     - ``test=lengths``, over header lengths 1 to 128 bytes and offsets 0 to
       80 and beyond, against the reference model
   * - DR-09
     - With rules "abc" and "bcd" and the input "abx", byte "x" is read at
       three states, the last a terminal root that the compiler allows, yet the
       cut-chain bit is set.
     - moderate
     - The bit is set only when a third read finds no label in an entry that
       is not terminal.
     - ``test=hops``, with legal two-hop chains and a deliberately malformed
       three-hop chain
   * - DR-10
     - A two-beat header at offset 16 has a gap before its second beat. The
       engine reaches window byte 16, the first byte of the second beat, before
       it arrives and compares stale buffer bytes.
     - moderate
     - Each window buffer keeps a valid bit per chunk, and the byte advance
       waits for it.
     - ``test=stalls``, with random ``s_axis_tvalid`` gaps inside headers
   * - DR-11
     - Engines are rewritten one at a time but share the action table. If match
       ID 7 means DROP in the old rule set and FORWARD in the new one, headers
       on engines not yet rewritten get the new action.
     - moderate
     - "Wroxham-RXC Ports and Registers" (Rule Update) gives the procedure. A
       new set takes its match IDs from the unused half of 0 to 495, its
       actions are written first, and the engines are then rolled over one by
       one.
     - ``test=update``, which replaces the rule set engine by engine under
       traffic and checks that every result comes wholly from one of the two
       sets
   * - DR-12
     - An outline of 408 x 91 um holds 7,321 um2 of cells at 52%, but the scan
       flops alone are about 3,500 um2, the SRAM inputs need hold buffers, and
       cell area grows 8 to 24% from the scan netlist to routing, giving 54 to
       57%.
     - moderate
     - The first outline is 432 x 96 um, which allows 16% growth, and the
       outline is re-derived from the measured routed area at RTL freeze.
     - The project's utilization check on every placed and routed database
   * - DR-13
     - At 10 engines with 8 um channels the engines alone are 414 um wide,
       more than a 408 um die.
     - moderate
     - ``ENGINES`` is chosen nearest 50,000 cells among the counts whose row
       fits the outline that 52% and 4.5:1 give. At 10 engines the outline is
       about 480 x 107 um.
     - The sizing record of the first synthesis in runs/, and the floorplan
       check in CI
   * - DR-14
     - Measured from the first beat to the last result over 1,000 headers, the
       throughput figure is 6.054 cycles, over the 6.0 target, although the
       steady state is 6 exactly.
     - minor
     - The figure is the mean interval between results after the first
       2 x ``ENGINES`` results. A test covers the back-to-back hand-over, in
       which the next root is read in the cycle of the last byte.
     - ``test=workload``, which prints ``FIGURE cycles_per_packet`` for the
       sign-off goal
   * - DR-15
     - On the first placed floorplan (run ir-01) the M1 rails alone dropped up
       to 25 mV between two M7 groups under busy cells, and rows in an engine
       channel that no M7 wire of a net crosses were fed through one M5
       stripe, 35 to 60 mV down in all.
     - serious
     - M2 rails run over the M1 rails, seven M6 straps of each net cross the
       whole macro row, and an M5 stripe pair feeds every 6 um of rows in
       each gap between macros. The M6 and M7 track shares stay at 7.9% and
       20.3%.
     - The placed and routed IR estimates (runs ir-02 and route-09), the
       sign-off check ``ir``, and the project's track-share check
   * - DR-16
     - A core reset falls after beats 0 and 1 of a four-beat header. The
       parser is not reset and offers beat 2 once ``s_axis_tready`` rises, and
       the block takes it as a first beat, with an undefined tag, group and
       offset, so a result leaves for a header that was dropped.
     - serious
     - ``s_axis_tuser[23]`` flags the first beat of a header. A beat that
       arrives while no header is open and lacks the flag is dropped and
       counted in ``DROPPED_BEATS``.
     - ``test=core_reset``, with a core reset in mid-header while the parser
       goes on with the rest of the header
   * - DR-17
     - A group changes from a deny list to an allow list, which changes its
       no-match action. With one no-match entry a group, engines still on the
       old tables and engines already on the new ones see the same entry, so
       for the whole rollover one of them gets the wrong action.
     - serious
     - Two no-match sets (entries 496 + g and 480 + g) with match IDs limited
       to 0 to 479. Bit 56 of each root entry names the set, so it changes
       with the engine's tables while the engine is drained, and travels with
       the result. ``CONTROL`` bit 16 names the set of offset-error results.
     - ``test=update``, which changes a group's no-match action as well as its
       match IDs during the rollover
   * - DR-18
     - An action write waits in the core domain while the lookup reads on
       every cycle. A short hclk reset clears the request, a new write raises
       another, and the old access's acknowledge completes the new write with
       OKAY although it never executed.
     - serious
     - Already met by the design. The request and its held address and data
       are cleared by the core reset only, and a new request waits until the
       old one has been acknowledged and released. The specification now
       states the order.
     - ``test=hclk_reset``, with a four-cycle hclk reset just after an
       action write is passed while 36 waiting results leave, and a second
       write after it. The lookup leaves a free cycle in three, so the first
       write is not seen to wait at the ports, but a bridge that raises a
       request without the interlock fails the run.
   * - DR-19
     - The fabric sends a CONTROL write in the first hclk cycle after
       ``hrst_n`` rises. The two-flop release kept the slave in reset for that
       cycle with ``ahb_hreadyout`` high, so the write ended with OKAY and was
       lost, and the engines stayed disabled.
     - serious
     - ``hrst_n`` is released synchronously to ``hclk``, as AHB-Lite requires,
       and is timed with the register port's budget. Its assertion enters the
       hclk domain through two flip-flops, and its release takes effect at
       once, so the first address phase after it is carried out.
     - ``test=hclk_reset``, with a CONTROL write and a table access in the
       first cycle after the release
   * - DR-20
     - Reset synchronizers with an asynchronous clear fed synchronous-reset
       logic, the port gates and the SRAM controls. A reset falling near a
       clock edge could reach some flops of a state machine or a table write
       and not others, and the hclk core-ready flag could change inside the
       setup window of the AHB state machine. Zero-delay simulation and static
       timing both pass this.
     - serious
     - Each reset input passes through two ordinary flip-flops of every domain
       that it clears before any logic uses it, so no flip-flop of the design
       has an asynchronous set or reset, and ports change only at clock edges.
     - ``make check-resets`` on the synthesized netlist, which fails on the
       frozen design, and a check in every bench run that the ports change
       only just after an edge of their clock
   * - DR-21
     - Header 0 takes about 60 default hops on engine 0. Headers 1 to 7 go to
       engines 1 to 7, and header 8, at line rate, goes to engine 0 because
       it is next in the rotation and has a credit, although engines 1 to 3
       are idle. Its result takes about 82 cycles against 64.
     - moderate
     - The dispatcher picks round-robin among enabled engines that hold no
       window, and gives an engine its second window only when none is idle.
     - ``test=latency``, with the mixed-hop case at line rate. Header 8 lies
       outside the latency bound since DR-25, so the test checks that it goes
       to an idle engine and leaves within 8 cycles of the result before it
       (79 cycles, 31 behind that result, without the fix)
   * - DR-22
     - The low word of engine 3's entry 20 is written with OKAY and held in
       the bridge. ``core_rst_n`` pulses for the minimum, CORE_READY returns,
       and the high word then commits the entry with a zero low word, with
       OKAY both times. An action-table pair fails alike.
     - serious
     - The holding register carries a valid flag, set by a low-word write and
       cleared by a commit or a core reset. A high-word write without it ends
       with ERROR and writes nothing.
     - ``test=core_reset``, with the reset between the two words of an engine
       entry and of an action entry, and a second high word after a commit
   * - DR-23
     - Engine 7 scans header H with rule set A, whose ID 7 means DROP, while
       ``m_axis_tready`` stays low. An update to set B completes, and a second
       update, to set C in A's half of the IDs, writes action entry 7 as
       FORWARD. H then leaves with A's ID and C's action, because a result
       reads its action when it leaves the reorder buffer. An offset-error
       result held across a write of its no-match entry fails alike.
     - serious
     - ``STATUS`` bit 30, RETIRED, is set once every result whose header's
       first beat came before the current ``CONTROL`` bit 16 has left. Step 1
       of the update procedure polls it before any action entry is written.
     - ``test=update``, with ``m_axis_tready`` held low across the end of one
       update and the start of the next, H behind three other results, and an
       offset-error result held with it
   * - DR-24
     - The last scan unload leaves a table write request and an engine select
       at 1 in the bridge. The tester lowers ``scan_en`` and ``scan_mode``
       with both resets low and runs the clocks. On the first core_clk edge
       after ``scan_mode`` falls, the wrappers release the macro enables and
       the bank writes the shifted data.
     - serious
     - Scan mode is left in a fixed order: ``scan_en`` low, both resets held
       low for two edges of each clock with ``scan_mode`` still 1, then
       ``scan_mode`` low and the resets released. The reset bypass clears the
       request while the wrappers still hold the enables.
     - ``make scan-shift``, which loads the request flops before the exit
       and fails on any macro write after it, and ``make
       scan-shift-exit-fails``, in which 17 write enables rise when the order
       is broken
   * - DR-25
     - Behind a header with 60 default hops, header 1 (no hops, idle engine,
       ``m_axis_tready`` high) leaves about 110 cycles after its last beat,
       because results leave in order. The 64-cycle statement claimed it.
     - moderate
     - Statement wrong, design unchanged. The bound holds for a header whose
       earlier results have all left by the edge at which its last beat is
       accepted.
     - ``test=latency``, which checks exactly those headers against 64 cycles
       and runs the failing case (114 cycles, outside the bound)
   * - DR-26
     - An hclk reset alone clears ``CONTROL`` bit 16, while the core domain
       runs on. Offset-error results of headers that arrive after it take the
       no-match set of the rule set before the running one.
     - moderate
     - Bit 16 is kept through an hclk reset alone and cleared only when both
       resets are asserted together for four hclk cycles, as at power-up.
     - ``test=hclk_reset``, with bit 16 set, offset-error headers before and
       after the reset, and both resets together at the end
   * - DR-27
     - The pin script leaves the 128 west pins (clocks, resets, AHB-Lite and
       scan) to the pin placer, so a rebuild can move them. The chip routes
       32 instances to them, and one moved pin breaks every route.
     - moderate
     - The west pins are placed at fixed heights on M4 in four groups: scan
       in the south band, the AHB-Lite inputs and outputs over the bridge,
       and the clocks and resets between them at half height, 24 tracks from
       the nearest bus pin. Each bus runs from bit 0 up.
     - ``make check-lef``, which holds the order on all three edges and every
       west height, ``make check-lef-fails`` with ``ahb_haddr[3]`` and
       ``[4]`` swapped, and ``make compare-views`` of two builds
   * - DR-28
     - The scan chain order stands only in the build's ``scan_chains.txt``,
       so test integration has no view to generate patterns from.
     - moderate
     - ``make views`` traces the chains from the routed database into
       ``rxc_scan.txt``, with each chain's ports, clock, length and its flops
       in shift order and polarity, and the manifest lists it.
     - ``make scan-shift`` on the routed netlist with the view, which checks
       every flop after every shift edge, ``make scan-shift-fails`` with two
       flops of the view swapped, and ``make scan-trace-fails``
   * - DR-29
     - ``RETIRED`` rests on at most 39 headers in flight, which its 6-bit
       counts assume, and on a six-cycle hold that assumes the crossings'
       maximum delays. Neither is asserted.
     - minor
     - The testbench asserts both in every run. ``test=in_flight`` reaches 39
       headers and polls ``RETIRED`` while the pipeline is full. The count
       never exceeded 39, so the design is unchanged. A hold cut to two
       cycles fails, and the margin above that rests on the maximum delays.
     - ``test=in_flight`` and ``make retired-assert-fails``, in which each
       assertion fails on its bad input
   * - DR-30
     - The timing models leave out the ``-to`` bounds on ``core_rst_n``, and
       the ``shift`` models count clock latency on the reset setup arcs, so
       the chip must set arcs false by hand. The writer's setup also rises
       too little with the data slew on 46 long-net inputs (10.3 ps
       optimistic at 110 ps).
     - moderate
     - The setup, hold and pulse width arcs are timed at the block under its
       own constraints and replace the writer's, so the reset arcs equal the
       block's bounds and the reset hold arcs are absent.
     - ``make check-model`` on every arc at two slews and two loads per
       corner and mode, and ``make check-model-fails`` with a reset bound
       moved and a reset hold arc put back
   * - DR-31
     - The GDS view carries its write dates, so no rebuild repeats its
       sha256. The notes cite sign-off's equivalence resting on random cycles
       for the aligner's ``limit`` register, and the project's own proof did
       not cover the routed netlist view.
     - minor
     - The GDS view is written with its dates set to zero. The project's
       proof now also covers ``rxc.v``, and finds no difference with the
       registers left unpaired and no random cycles.
     - ``make compare-views`` and ``make compare-views-fails``, ``make
       equiv-routed`` and ``make equiv-routed-fails``
   * - SG-1
     - The supplies are fed at the ends of the M7 wires, and 73% of the
       current is drawn in the macro row at mid-height. At 1000 MHz (about
       92 mW) release 1.1's wires drop about 20.4 mV on their own, so M6
       straps and more vias, which act on the last 1 mV, leave the grid at
       about 21.5 mV against 21 mV.
     - serious
     - Both grades widen every M7 wire from 0.544 to 0.572 um on the same
       12 um pitch and centre lines, the widest within 25% of the M7 tracks
       counted on the track grid (24.5%; 21.2% by width and minimum
       spacing). The drop is estimated at the floorplan and at placement
       before any other work, and stated with less margin than planned
       (ir-03, ir-05). A first build with 0.608 um wires, the widest that
       the deck takes, kept 6% of the drop limit in hand but took 25.6% of
       the tracks (signoff-11, signoff-12).
     - ``make ir-estimate-floorplan`` and ``make ir-estimate`` at each
       grade's power (ir-03), the same with ``ir-estimate-cts`` and
       ``ir-estimate-routed`` in ``make signoff`` (ir-04, signoff-13), both
       track-share counts in ``make check-floorplan`` with a bad case
       (ir-05), and sign-off's ``ir`` in both grades (signoff-13)
   * - SG-2
     - At 6 cycles a window the 1000 MHz grade accepts 166.7 Mpps, which is
       12% over a 100GbE port at minimum frames. Six default hops in a
       48-byte window cost 54 cycles, 6.75 cycles a packet with 8 engines
       and 148.1 Mpps. The sustained run has no default hops, so it cannot
       show the shortfall.
     - serious
     - The specification and the integration notes state the packet rate
       with no default hops and claim no port speed beyond the 50GbE port of
       the requirements.
     - The rate and its condition in the specification's speed grade section
       and the integration notes' grade table, and ``test=hops`` at both
       periods (signoff-11, signoff-13)
   * - SG-3
     - With a 5% late derate on the bank's clock-to-output and the logic, and
       about 15 ps of skew between the two banks' clock pins, the state loop
       has about 610 ps for logic at 1.0 ns, not 670 ps. It closes only with
       at least about 250 ps of slack at 1.25 ns, while release 1.1's worst
       path had +197.9 ps.
     - moderate
     - The budget is restated. The loop's slack in release 1.1's layout was
       read before the first 1.0 ns run: +280.9 ps at 1.25 ns in the worst
       engine, so the loop was not redesigned, and it read +30.9 ps at
       1.0 ns in the same layout.
     - The state loop report of each engine (``make paths``, grade-01) and
       sign-off's ``slack`` at 1.0 ns (signoff-11, signoff-13)
   * - EC-1
     - The testbench expects ``ID`` 0x52580308 after power-up and after each
       reset, and the patched RTL returns 0x52580408, so the bench and gate
       simulation would fail at both ECO levels.
     - serious
     - ``eco/tb.patch`` changes the bench's expected ``ID`` with the RTL, and
       "Ports and Registers" gives the ``ID`` of each revision.
     - The patched bench at 1.25 and 1.0 ns with its ``ID`` reads, and its
       failure on the released RTL (eco-01); sign-off's ``bench`` and
       ``gatesim`` at both ECO levels (signoff-16)
   * - EC-2
     - The compare adds about five gate levels, 125 to 240 ps at SS, to the
       path from the bank read data to ``first_id`` and ``result_first``, so
       an endpoint with 120 ps of slack at 1.0 ns passes a test of 80 ps and
       ends up to 120 ps negative.
     - serious
     - The patched engine was synthesized at 1.0 ns and the path timed
       against signoff-13's slack before the patch was written. The compare
       ahead of the select loses up to 206 ps and misses the 1000 MHz grade
       by up to 138 ps, so the accept read is registered (latency 59).
     - The structure report (eco-01) and sign-off's ``slack`` at both ECO
       levels (signoff-16)
   * - EC-3
     - Hold at FF is +8.0 and +8.2 ps in signoff-13, and the router moves
       wires of nets that the ECO does not change, so an untouched hold path
       can turn negative.
     - serious
     - Every endpoint's setup at SS and hold at FF, in both modes, is
       compared before and after the ECO with sign-off's parasitics (``make
       eco-endpoints``), and any endpoint that the ECO made negative fails
       the level. Repair adds new cells only.
     - The endpoint comparison in eco-02 and signoff-16, its bad input
       (``make eco-endpoints-fails``), and sign-off's ``slack`` at SS and FF
   * - EC-4
     - Copying the cones of ``first_id`` and ``result_first`` brings about 50
       cells an engine, 390 to 410 in all, plus the ``ID`` cones and repair,
       against a goal of 400, and sign-off counts the swept cells as removed.
     - minor
     - The goal is 800 added cells in each grade, and every removed cell is
       listed under ``except`` with the reason (generated by
       ``flow/eco_frozen.py`` from the change list).
     - Sign-off's ``frozen`` and ``goals`` at both ECO levels (signoff-16)
   * - R12-1
     - The integration notes' parasitics comparison and reset-arc table
       carried signoff-11's figures, from the 0.608 um build, while the
       released views were signoff-13's.
     - minor
     - Both are read again from the views by ``flow/views_figures.py``, for
       every level of the release.
     - The integration notes' figures from signoff-16's views
   * - R12-2
     - The bad input of ``equiv-routed-fails`` changed the first AND gate of
       the netlist, whose place differs in each build, and the proof was once
       inconclusive on it (signoff-10).
     - minor
     - The changed gate is the AND gate nearest to the D pin of
       ``u_ahb.hrdata_q[5]`` whose swap changes that pin, found by following
       the netlist, so the bad input is alike in every build.
     - ``make equiv-routed-fails`` at every level (signoff-16)

   * - NB-1
     - The project's routed drop estimate of ``rxc_1000`` in signoff-13 read
       20.95 mV, 0.05 mV under the limit where sign-off left 0.25 mV. In
       release 1.3 revision 4's cells beside the same engines raised it by
       0.11 mV to 21.07 mV, so the new base starts at about 21.06 mV before
       its spares. The spares bring 28 free-running clock sinks, six of them
       beside the worst node at engine 4. The estimate at placement reads
       about 1.2 mV under sign-off and cannot show this, and five attempts in
       release 1.3 to place the new cells alone again got no lower than
       21.07 mV.
     - serious
     - A trial of the new base is estimated after the clock tree before the
       layout scripts are settled. Margin comes from placement and the tree.
       The SRAM clock buffers stand in the first row above the macro row, by
       each macro's clock pin, instead of in the channels at mid-height, the
       spare flip-flops and their clock leaves are in the north and south
       bands, and the compare per bank, which placed timing at 1.0 ns allows,
       removes the registered read's 80 flip-flops. The first build
       (signoff-17) still read 21.11 mV after the tree, at a branch buffer
       of the clock tree in an engine's channel, so every tree buffer in a
       gap of the macro row moves to the first row outside it. The grid and
       the limit are unchanged.
     - The trial's estimate after the tree in base-01 (20.41 mV on VDD and
       20.02 mV on VSS with the compare per bank, 21.96 mV on VSS with the
       registered read), the trials of base-02 (19.90 mV with the tree
       buffers moved), and the routed estimate and sign-off's ``ir`` at
       1000 MHz in signoff-19 (20.05 mV routed estimate, 19.83 mV at
       sign-off)
   * - NB-2
     - The outline is fixed. The core is 38,015 um2, and ``rxc_1000`` is
       placed at 51.8% in signoff-13. The spares (about 38 um2), revision 4's
       logic (about 24 um2) and the registered read's 80 scan flip-flops
       (about 29 um2) would take it to about 52.03%, over the placed
       utilization check.
     - moderate
     - The area budget counts the spares and revision 4 before the first
       layout. Room is made by less upsizing where timing allows and by
       plain flip-flops for the spares, and the compare per bank adds no
       register. Its trial is placed at 51.2% (base-01). Placed utilization
       stays at 52% at most.
     - The placed utilization of the floorplan check in CI for both grades
       (51.1% in ``rxc`` and 51.3% in ``rxc_1000`` in signoff-19)
   * - NB-3
     - The placer spreads an engine's registers along the strip. Engine 0's
       ``first_id`` registers lay between x = 64 and 324 um in release 1.3,
       so the centre of its registers falls near the action macros, about
       150 um from its banks. A missing term in engine 0's control, made with
       spares there, would take about 124 ps of wire out and back at SS,
       more than the state loop's +90 ps at 1.0 ns.
     - moderate
     - Each engine group's gates are placed in its state-loop channel at the
       centre of its banks' read-data pins, and its flip-flops in the south
       band below the channel. The floorplan check gives every group's
       distance to the pins or registers that it serves and the wire delay
       of that distance at SS.
     - ``make check-floorplan`` in CI (engine gates within 10 um of a
       read-data pin, engine flip-flops within 25 um, unit groups within
       30 um of their register centre), ``make check-floorplan-fails`` with
       a group 150 um from its unit, and the distances of release 2.0's
       layouts in signoff-19 (engine gates 3.9 to 4.1 um, engine flip-flops
       13.7 to 14.8 um, unit groups 3.0 to 23.6 um, at most 1.6 ps of wire
       at SS)
   * - NB-4
     - The register bridge runs on core_clk and holds the handshake, the
       holding register, the table-write path, the counters and
       ``RETIRED``, where most faults of earlier reviews lay. The plan's only
       group at the west end was the AHB-Lite slave's, on hclk. An hclk
       flip-flop used in a core_clk fix makes a crossing that the constraints
       do not list, which sign-off's ``crossings`` check fails, and the
       nearest core_clk spares were about 190 um away.
     - moderate
     - A core_clk group (``bridge``) stands at the centre of the bridge's
       registers, counted in the area budget (14 groups, 336 cells). The
       placer spreads those registers, so their centre lies at about
       x = 113 um in signoff-19, 3.0 to 3.3 um from the group, about 20 um
       from the AHB-Lite slave's group.
     - ``make check-floorplan`` in CI, which traces every spare flip-flop's
       clock to core_clk (hclk in the ``ahb`` group) and holds each unit
       group within 30 um of its register centre, and ``make
       check-floorplan-fails`` with a spare flip-flop behind an engine's
       clock gate
   * - R13-1
     - The project's routed drop estimate of ``rxc_1000_eco1`` reads
       21.07 mV against 21.0 mV, while sign-off reads 20.82 mV on the same
       layout (signoff-16). On release 1.2's ``rxc_1000`` it read 20.95 mV,
       0.05 mV in hand.
     - moderate
     - Release 2.0 recovers margin by placement and the tree (NB-1).
       Release 1.3's miss stays in its record (signoff-16).
     - The routed estimate and sign-off's ``ir`` of release 2.0 at 1000 MHz
       in signoff-19 (20.05 mV routed estimate, 19.83 mV at sign-off)
   * - R13-2
     - The 80 flip-flops that register the accept read in the ECO levels are
       off the scan chains, so scan tests the registered read of no engine in
       either ECO level.
     - moderate
     - Revision 4 is written into the RTL of release 2.0 with every
       flip-flop on the chains. The compare per bank adds no register, and
       the chains are balanced and their view written again. The spare
       flip-flops drive nothing and stay off the chains.
     - ``make scan-shift`` through every chain and the chain view of release
       2.0, in signoff-19 (16 chains, 10,678 flip-flops, none off the
       chains)
   * - R13-3
     - Run eco-01 estimated the compare per bank 138 ps short at 1.0 ns from
       signoff-13's slacks on the released wiring, and that structure was
       never placed.
     - minor
     - Both structures are laid out to the clock tree at 1.0 ns and timed
       placed, and the one that closes with fewer flip-flops is preferred.
       The compare per bank closes with +177.1 ps to ``first_id`` and
       ``result_first`` and +61.0 ps in the whole design, against +289.6 ps
       and +7.9 ps for the registered read with 80 more flip-flops, so it is
       taken.
     - The trial records of base-01 (``make paths PATHS_STAGE=cts`` on each
       structure) and sign-off's ``slack`` at both grades in signoff-19
