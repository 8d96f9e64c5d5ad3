=====================================
Wroxham-RXC Ports and Registers
=====================================

.. sectnum::

Wroxham-RXC classifies the headers of one 50GbE port. Each header arrives on a
256-bit AXI4-Stream, a 48-byte window at a per-packet offset is scanned against
the DFA of the packet's rule group, and one 64-bit result per packet leaves on a
second AXI4-Stream in arrival order. Tables and counters are reached over
AHB-Lite. This document gives everything that is visible at the ports, so that
a testbench can be written from it alone.

``ENGINES`` is the number of DFA engines (6 to 10). Figures that depend on it
are given at the built value of 8.

This document describes revision 4, which both grades of release 2.0
(``rxc`` and ``rxc_1000``) carry. In revision 4 the result's first match ID
is the lowest match ID entered in the window. Releases 1.0 to 1.2 are
revision 3, in which it is the match ID of the first accept state entered,
in byte order. The two revisions differ only in that field, in the action
that follows from it and in the ``ID`` register (Revisions).

Ports
=====

All ports are listed below. Every signal is active high unless its name ends
in ``_n``.

==================== ===== ====== ========= =========================================
Port                 Dir   Width  Clock     Function
==================== ===== ====== ========= =========================================
core_clk             in    1                Core clock, 800 MHz
core_rst_n           in    1                Core domain reset, asynchronous assertion
hclk                 in    1                Register port clock, 400 MHz
hrst_n               in    1                Register port reset, asynchronous assertion
s_axis_tdata         in    256    core_clk  Header bytes, byte 0 in bits 7:0
s_axis_tkeep         in    32     core_clk  Valid bytes of the last beat
s_axis_tvalid        in    1      core_clk  Beat valid
s_axis_tready        out   1      core_clk  Beat accepted when high with tvalid
s_axis_tlast         in    1      core_clk  Last beat of the header
s_axis_tuser         in    24     core_clk  Sideband, read on the first beat
m_axis_tdata         out   64     core_clk  Result word
m_axis_tvalid        out   1      core_clk  Result valid
m_axis_tready        in    1      core_clk  Result accepted when high with tvalid
ahb_hsel             in    1      hclk      Slave select
ahb_haddr            in    16     hclk      Byte address
ahb_htrans           in    2      hclk      Transfer type
ahb_hwrite           in    1      hclk      Write when high
ahb_hsize            in    3      hclk      Transfer size, only 3'b010 is legal
ahb_hwdata           in    32     hclk      Write data
ahb_hready           in    1      hclk      Bus ready, qualifies the address phase
ahb_hreadyout        out   1      hclk      Slave ready
ahb_hrdata           out   32     hclk      Read data
ahb_hresp            out   1      hclk      0 OKAY, 1 ERROR
scan_en              in    1      both      Scan shift enable
scan_mode            in    1      both      Scan test mode, 0 in normal operation
scan_in              in    16     both      Scan chain inputs
scan_out             out   16     both      Scan chain outputs
==================== ===== ====== ========= =========================================

``scan_mode`` and ``scan_en`` must be 0 in normal operation. While ``scan_mode``
is 1, each domain's reset follows its reset input directly, without the two
flip-flops described under Resets, and the SRAM macros are neither read nor
written. Scan mode must be left in the following order, because the wrappers
stop holding the macro enables low as soon as ``scan_mode`` falls, while the
last unload can leave a table write requested in the core domain:

1. ``scan_en`` is lowered, with ``scan_mode`` still 1.
2. Both resets are asserted, and each clock gives at least two rising edges
   while they are held low.
3. ``scan_mode`` is lowered, with both resets still asserted.
4. Both resets are released as described under Resets.

Header Input
============

Beats
-----

A header is one or more beats, the last one marked by ``s_axis_tlast``. A beat
is transferred on a rising ``core_clk`` edge at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. The parser sets the first-beat flag
(``s_axis_tuser[23]``) on the first beat of every header and clears it on the
others. A header is open from its first beat up to and including the beat with
``s_axis_tlast``. A beat accepted while no header is open starts a header if its
first-beat flag is set. Otherwise it is dropped, with no result, and increments
``DROPPED_BEATS``. The flag is not read while a header is open. After a core
reset no header is open, so the remaining beats of a header that was cut by the
reset are dropped up to the next first beat.

Header byte ``i`` is byte ``i mod 32`` of beat ``i / 32``, where byte ``j`` of a
beat is ``s_axis_tdata[8j+7:8j]``. Every beat but the last is full, and
``s_axis_tkeep`` is read only on the last beat, where it must be contiguous from
byte 0. The header length is

``L = min(128, 32 x (beats - 1) + popcount(s_axis_tkeep of the last beat))``

Beats after the fourth, up to and including the one with ``s_axis_tlast``, are
accepted and dropped, and each one increments ``DROPPED_BEATS``. Only the first
128 bytes are scanned, and ``L`` is then 128.

Sideband
--------

``s_axis_tuser`` is read on the first beat of each header and ignored on later
beats, apart from the first-beat flag as described above. Its fields are as
follows.

======== ============ ============================================
Bits     Field        Meaning
======== ============ ============================================
11:0     tag          Returned unchanged in the result
15:12    group        Rule group, 0 to 15
22:16    offset       First header byte of the window, 0 to 127
23       first        Set on the first beat of a header only
======== ============ ============================================

Flow control
------------

``s_axis_tready`` is low while the core domain is in reset (see Resets), from
at most eight ``core_clk`` cycles after ``CONTROL`` has no engine enabled
until an engine is enabled again, and whenever the block has no room for
another beat. It can fall at any point of a header. Window bytes are scanned
as they arrive, so gaps between the beats of a header only delay its result.

Window and Scan
===============

Window
------

The window of a header with offset ``o`` is the 48 bytes ``o`` to ``o + 47``.
Window byte ``i`` is header byte ``o + i`` if ``o + i < L``, and 0x00 otherwise.
The short-header status bit is set when ``o + 48 > L``.

An offset above 80 is an offset error. Such a header is not scanned. Its
result has the offset-error bit set, the short-header and cut-chain bits
clear, a match count of 0, a first match ID of 0 and the no-match action of
its group (see Results). Each one increments ``OFFSET_ERRORS``.

State entries
-------------

Each engine holds 512 state entries of 64 bits. State ``s`` lives in bank
``s[8]`` at word ``s[7:0]``. States 0 to 15 are the roots of groups 0 to 15.
States 256 to 271 are mirrors of the roots, which the block writes whenever a
root is written. The entry layout is as follows.

======== ================ ====================================================
Bits     Field            Meaning
======== ================ ====================================================
7:0      label0           Byte of the first labeled transition
16:8     next0            Next state on ``label0``
24:17    label1           Byte of the second labeled transition
33:25    next1            Next state on ``label1``
35:34    count            Number of labeled transitions, 0 to 2 (3 reads as 2)
44:36    default          Default pointer
45       terminal         An unmatched byte is consumed here
46       accept           Entering this state is a match
55:47    match_id         Match ID, 0 to 479
56       nomatch_set      Root entries only: the group's no-match set
63:57    reserved         Written as 0, ignored by the scan, read back as written
======== ================ ====================================================

Bit 56 is read only in the root entries (0 to 15) and their mirrors. In every
other entry it is reserved like bits 63:57. A match ID of 480 or above must not
be used, because it would select a no-match action.

Scan procedure
--------------

Every engine holds the tables of all 16 groups, and the scan of a window does
not depend on which engine runs it. The scan starts at state ``g``, the root of
the header's group, with ``hops = 0``, ``matches = 0`` and ``first = 0``. Each
window byte ``b`` is then processed in order, with ``e`` the entry of the
current state ``s``:

1. If ``count >= 1`` and ``b == label0``, the byte is consumed and the next
   state is ``next0``.
2. Otherwise, if ``count == 2`` and ``b == label1``, the byte is consumed and
   the next state is ``next1``.
3. Otherwise, if ``terminal`` is set, the byte is consumed and the next state
   is ``default``.
4. Otherwise, if ``hops < 2``, the byte is not consumed. The state becomes
   ``default``, ``hops`` is incremented, and the same byte is processed again
   from step 1 at the new state. This is a default hop.
5. Otherwise (a third entry without a label match that is not terminal), the
   byte is consumed, the next state is ``default``, and the cut-chain status
   bit is set.

When a byte is consumed, ``hops`` returns to 0, and the entry of the next state
is examined. If its ``accept`` bit is set, ``matches`` is incremented, and if
this is the first such state of the window, or its ``match_id`` is below
``first``, ``first`` takes its ``match_id``. So ``first`` ends as the lowest
match ID entered in the window, wherever in the window it was entered, and
two accept states of equal ID count twice and leave ``first`` at that ID. A
state reached by a default hop is never counted, nor is the root before the
first byte.

A legal chain of two default hops that ends on a terminal entry sets no status
bit.

Results
=======

Result word
-----------

One result leaves for every header, in the order in which the headers' first
beats were accepted. Its fields are as follows.

======== ================ ====================================================
Bits     Field            Meaning
======== ================ ====================================================
63:52    tag              ``s_axis_tuser[11:0]`` of the header
51:46    count            ``matches``, 0 to 48
45:37    first            ``first``, 0 when the count is 0
36       offset_error     The offset was above 80
35       short_header     The window ran past the header's last valid byte
34       cut_chain        A byte needed a third read that found no label
33:0     action           Action table entry ``first`` if the count is above
                          0, else the group's no-match action
======== ================ ====================================================

The no-match action of a scanned header is action entry ``496 + group`` when
``nomatch_set`` of its group's root entry, in the engine that scanned it, is 0,
and entry ``480 + group`` when it is 1. The engine reads this bit at the start
of the scan. An offset-error result uses ``CONTROL`` bit 16 in the same way. It
takes bit 16 as the core domain holds it at some cycle between the acceptance
of its first beat and the transfer of its result. A write that changes bit 16
applies to every offset-error header whose first beat is accepted more than
eight ``core_clk`` cycles after the write completes.

Transfer
--------

A result is transferred on a rising ``core_clk`` edge at which
``m_axis_tvalid`` and ``m_axis_tready`` are both high. While ``m_axis_tvalid``
is high and ``m_axis_tready`` is low, ``m_axis_tdata`` holds its value.
``m_axis_tvalid`` is low while the core domain is in reset (Resets). A result
can leave before the last beat of its header is accepted, once its window has
been received. An offset-error result can leave after the first beat.

Performance
-----------

With 8 engines enabled, four-beat headers sent back to back, no default hops
and ``m_axis_tready`` held high, the block accepts a header every 6 cycles and
returns a result every 6 cycles (48 / ``ENGINES`` in general), measured as the
mean interval between results after the first 2 x ``ENGINES`` results (16 at 8
engines).

Each engine holds up to two windows, the one it scans and the next. A window is
given to an enabled engine that holds no window, in round-robin order among
such engines. An engine that already holds one window gets a second only when
no enabled engine is idle. Both choices go in ascending engine order, starting
after the engine chosen last (engine 0 after a core reset) and wrapping.

Results leave in arrival order, so a result can wait behind an earlier
header's result for any time. The latency bound therefore covers only a header
whose earlier headers' results have all been transferred by the edge at which
its own last beat is accepted. For such a header, if its window has no default
hop, it finds an idle enabled engine and ``m_axis_tready`` is high,
``m_axis_tvalid`` rises at most 64 ``core_clk`` cycles after that edge (58 in
the testbench's latency run). This holds while another engine is held up by
a long chain of default hops. Each default hop adds one cycle to its window's
scan.

Register Port
=============

Protocol
--------

The port is an AHB-Lite slave. A transfer starts in a cycle in which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` (NONSEQ or SEQ) are high.
IDLE and BUSY transfers complete with OKAY and no wait state. Only 32-bit word
transfers are legal. A transfer with ``ahb_hsize`` other than 3'b010 or with
``ahb_haddr[1:0]`` other than 0 ends with an ERROR response and has no effect.

Registers complete with no wait state. Accesses to the counters and the tables
are carried out in the core domain, and ``ahb_hreadyout`` is held low until
they complete. An ERROR response takes two cycles, with ``ahb_hresp`` high in
both and ``ahb_hreadyout`` low in the first. ``ahb_hrdata`` is valid in the last
cycle of a read with OKAY and is 0 otherwise.

Address map
-----------

The 64 KB address space is divided as follows. Addresses that fall in no region
below, and unused words of the register region, read as 0 and ignore writes,
with OKAY and no wait state.

============================= ========================================== =========
Address                       Region                                     Domain
============================= ========================================== =========
0x0000 to 0x000B              Identification, control and status         hclk
0x0010 to 0x0023              Counters                                   core_clk
0x1000 to 0x1FFF              Action table                               core_clk
0x4000 + 0x1000k, 4 KB        Table of engine k, for k below ``ENGINES`` core_clk
============================= ========================================== =========

Registers
---------

The registers are listed below. Every counter is 32 bits wide, counts every
event, wraps at 2^32, is cleared by a core reset and ignores writes.

======= =============== ==== ========== ==============================================
Offset  Name            Type Reset      Contents
======= =============== ==== ========== ==============================================
0x0000  ID              RO   0x52580408 31:16 0x5258, 15:8 version 4 (Revisions),
                                        7:0 ``ENGINES``
0x0004  CONTROL         RW   0          Bit k enables engine k, for k < ``ENGINES``.
                                        Bit 16: no-match set of offset-error results
0x0008  STATUS          RO   0          Bit k: engine k drained. Bit 30: RETIRED.
                                        Bit 31: CORE_READY
0x0010  HEADERS         RO   0          Headers whose last beat was accepted
0x0014  RESULTS         RO   0          Results transferred on ``m_axis``
0x0018  DROPPED_BEATS   RO   0          Beats after the fourth of a header, and
                                        beats dropped while no header is open
0x001C  OFFSET_ERRORS   RO   0          Headers with an offset above 80, counted at the last beat
0x0020  CUT_CHAINS      RO   0          Results transferred with the cut-chain bit set
======= =============== ==== ========== ==============================================

Bits of ``CONTROL`` from ``ENGINES`` to 15 and from 17 to 31, and bits of
``STATUS`` from ``ENGINES`` to 29, read as 0 and ignore writes. A register read
returns the register as it stands at the edge that samples its address phase. A
counter read returns the count before any event in the cycle in which the read
is carried out.

``STATUS`` bit k is engine k's drained flag, synchronized into hclk. The core
domain reports engine k as drained when its enable, as seen in the core domain,
is 0, it holds no window and has handed on its last result, which may still be
waiting to leave on ``m_axis``. After either reset the flags read as 0 until
they have been synchronized again, at most eight hclk cycles after both resets
have been released.

``RETIRED`` is 1 when every result whose header's first beat was accepted
before the core domain took the current value of ``CONTROL`` bit 16 has been
transferred on ``m_axis``. A ``CONTROL`` write that changes bit 16 clears it
from the cycle after the write, and it is set again at most eight hclk cycles
after the last such result has been transferred. It reads as 0 while
``CORE_READY`` is clear. The core domain takes a new value of bit 16 no
earlier than the edge that completes the write and within eight core_clk
cycles after it. A header whose first beat is accepted before that edge is
therefore always counted, and one accepted within the eight cycles after it
may be counted. An offset-error header whose result carries the earlier
no-match set is always counted.

``CORE_READY`` is cleared within three hclk cycles after ``core_rst_n`` falls,
and by an hclk reset. It is set two to four hclk cycles after both domains are
out of reset. While it is clear, every access to the counters or the tables
ends with an ERROR response. An access that is waiting for the core domain when
``core_rst_n`` falls ends with ERROR. An access carried out before the core
domain entered reset may instead end with the response that the core domain
gave it, and a refused one keeps its ERROR. A counter or table access in the
first hclk cycle after either reset ends with ERROR.

Tables
------

Every table entry occupies two words: the low word at ``base + 8 x entry`` and
the high word at ``base + 8 x entry + 4``, with ``entry`` in ``haddr[11:3]``.
A read returns the addressed half of the stored entry. A write to a low word is
held in one 32-bit holding register, which is shared by all tables and marks
its content as valid. A write to a high word commits the held low word and the
written high word to the addressed entry, and marks the holding register as
empty. A core reset also empties it. A high-word write to an empty holding
register ends with an ERROR response and has no effect. Each entry must
therefore be written as its low word followed by its high word, with no other
table write between.

An action table entry holds 34 bits: bits 31:0 in the low word and bits 33:32
in bits 1:0 of the high word. Bits 31:2 of the high word are ignored on a write
and read as 0. Entries 0 to 479 are the actions of match IDs 0 to 479. Entries
``496 + g`` and ``480 + g`` are the no-match actions of group ``g`` in no-match
sets 0 and 1.

An engine table entry is laid out as in the state-entry table above. A
committed write to root entry ``g`` (0 to 15) also writes its mirror, entry
``256 + g``. A write to either word of entries 256 to 271 ends with an ERROR
response and changes nothing, while reads of them return the mirror.

Access to engine k's table, read or write, either word, is allowed only while
bit k of ``CONTROL`` is 0 and the core domain reports engine k as drained at the
moment the access is carried out. Any other engine-table access ends with an
ERROR response and has no effect. A refused write, of either word, leaves the
holding register as it was.

While ``CORE_READY`` is set, an action-table access is never refused because of
traffic, and it ends with OKAY unless it is a high-word write that finds the
holding register empty. Action-table accesses are carried out in a cycle in
which the result path does not read the action table.

Resets
======

Both resets are active low and are asserted asynchronously. Each reset input
passes through two flip-flops of every domain that it clears, so a domain
enters reset on the second rising edge of its own clock after the input falls
(the third where the fall meets an edge). The edge at which a domain enters
reset is still a normal edge, and a transfer completed there is part of the
traffic that the reset then clears.

``core_rst_n`` is also released asynchronously. The core domain leaves reset on
the second ``core_clk`` edge after the input rises (the third where the rise
meets an edge). ``hrst_n`` is released synchronously to ``hclk``, as AHB-Lite
requires of its reset, within the input delay given for the AHB-Lite port. The
hclk domain leaves reset as soon as ``hrst_n`` rises, so the first ``hclk``
edge after the rise is a normal edge, and an address phase sampled there is
carried out. The first cycle after a reset is the cycle that ends with the
first normal edge of its domain.

Every assertion of either reset must last at least four cycles of both clocks,
so that the two flip-flops of every domain see it. After each release,
``hrst_n`` must stay high for at least two ``hclk`` cycles before it is
asserted again. At power-up both resets are asserted together. The two resets
may be released in either order, and ``CORE_READY`` is set once both domains
are out of reset. Table contents are kept through either reset, and the tables
hold no defined values after power-up until they are written.

Core reset alone
----------------

While the core domain is in reset, ``s_axis_tready`` and ``m_axis_tvalid`` are
low. They fall right after the edge at which the domain enters reset, and rise
no earlier than the first ``core_clk`` cycle after it leaves. Every header in
flight, including one whose first beats were accepted, is dropped without a
result. After the release no header is open, so beats are dropped until one
arrives with the first-beat flag set, and that beat starts a new header. The
counters are cleared and the holding register is emptied, so a high word
written after the reset ends with ERROR even if its low word was written
before. ``CONTROL`` keeps its value, so traffic resumes without software.
``CORE_READY`` and the drained flags behave as given under Registers.

Register port reset alone
-------------------------

While the hclk domain is in reset, from the second ``hclk`` edge after
``hrst_n`` falls until ``hrst_n`` rises, no transfer is accepted. From the next
edge on (the third after the fall) ``ahb_hreadyout`` is high, ``ahb_hresp`` is
0 and ``ahb_hrdata`` is 0, until a transfer after the release changes them. A
transfer whose address phase was sampled at an earlier edge runs as usual until
the reset cuts it. The engine enables in ``CONTROL`` are cleared, so every
engine is disabled. ``CONTROL`` bit 16 keeps its value, so that offset-error
headers still arriving keep the running no-match set. Bit 16 is cleared when
both resets are asserted together for at least four hclk cycles, as at
power-up. For a shorter overlap it is either kept or cleared. Windows already
handed to an engine are scanned and their results leave in order, after which
``s_axis_tready`` stays low until an engine is enabled again. A window whose
bytes have not all arrived waits, with ``s_axis_tready`` low, until an engine
is enabled again, and its result then leaves in order. The engine that holds it
is not drained until then, so an engine must be enabled before software waits
for a drained flag.

A core-domain access is passed to the core domain at the end of the first cycle
of its data phase, when the write data is sampled, or later if the previous
access is still finishing there. Its address and write data are held there
until the core domain has finished it, and the reset does not clear them. One
that was passed before the hclk domain enters reset completes in the core
domain, a write landing in full, but its response is discarded. One that has
not been passed when the hclk domain enters reset has no effect. No new
core-domain access starts until the core domain has finished the previous one,
so an access made after the reset waits for one still finishing from before it.

Concurrent Requests
===================

The outcome wherever two requests can meet on one address or resource is
listed below.

================================== ==================================================
Case                               Outcome
================================== ==================================================
Engine-table access while the      ERROR, with no effect. The dispatcher never gives
engine is enabled or not drained   a window to an engine that is not enabled.
Action-table write and a result    The write waits for a cycle with no action read.
lookup                             A result sees the old entry if its action read
                                   came first and the new one otherwise, never a mix
Counter read and an increment in   The read returns the count before the increment
the same cycle
Counter or table access while      ERROR
``CORE_READY`` is clear
Table write waiting for the core   ERROR. A write carried out before the core
domain when ``core_rst_n`` is      domain entered reset may instead end with the
asserted                           response that the core domain gave it, and a
                                   refused one keeps its ERROR. After ERROR the
                                   entry holds its old or its new value, a root
                                   and its mirror alike, and must be written again
                                   after the reset
Access in the first hclk cycle     Registers: normal. Counters and tables: ERROR
after either reset
Core-domain access after an hclk   It waits until the access passed before the
reset, while one passed before     reset has finished in the core domain, and is
the reset is still waiting there   then carried out. Both land, and only the
                                   earlier one's response is discarded
CONTROL write enabling engine k    An engine-table access to k that follows ends with
                                   ERROR, since ``CONTROL`` bit k is 1
Core reset between the low and     The high word ends with ERROR and has no effect,
the high word of a table entry     since the reset empties the holding register
Action-table write and a result    The result takes the action as read when it
waiting on ``m_axis_tready``       leaves the reorder buffer, up to two results
                                   ahead of its transfer. The update procedure
                                   keeps such writes off the entries of a
                                   waiting result's rule set
Two results ready in one cycle     They leave in arrival order
================================== ==================================================

Rule Update
===========

The action table is shared by all engines, while engine tables are rewritten
one engine at a time, so a new rule set must not change the meaning of a match
ID or a no-match action that a running engine can still use. Match IDs are
therefore split into halves (0 to 239 and 240 to 479), and there are two
no-match sets. A new rule set is loaded as follows:

1. The new set takes its match IDs from the half that the running set does not
   use, and the no-match set that the running set does not use. Software polls
   ``STATUS`` until ``RETIRED`` is 1, so that no result of the set before the
   running one, which used those entries, is still waiting to leave.
2. Its match actions and its 16 no-match actions are written into those action
   entries. Running engines never return these IDs or read these no-match
   entries, so traffic is unaffected.
3. For each engine in turn: clear its bit in ``CONTROL``, poll ``STATUS`` until
   its drained flag is 1, write all its entries, with ``nomatch_set`` of every
   root entry naming the new no-match set, and set its bit again. The write
   that enables the last engine also sets ``CONTROL`` bit 16 to the new
   no-match set.

While the update runs, every result is computed wholly with the old rule set or
wholly with the new one, its no-match action included. A header whose result
leaves before the first engine is disabled uses the old set, and one whose
first beat is accepted after the last engine is enabled again uses the new
set.

Revisions
=========

The version field of the ``ID`` register tells the revisions apart. The
revision, ``ID`` value and latency of every release are listed below. The
latency is the testbench's isolated-header figure, against the bound of 64
cycles.

======= ===================== ======== ========== ======================= =======
Release Levels                Revision ``ID``     Result ``first``        Latency
======= ===================== ======== ========== ======================= =======
1.0     ``rxc``               3        0x52580308 Match ID of the first   58
                                                  accept state entered,
                                                  in byte order
1.1     ``rxc``               3        0x52580308 As in release 1.0       58
1.2     ``rxc``, ``rxc_1000`` 3        0x52580308 As in release 1.0       58
1.3     ``rxc_eco1``,         4        0x52580408 Lowest match ID entered 59
        ``rxc_1000_eco1``
2.0     ``rxc``, ``rxc_1000`` 4        0x52580408 Lowest match ID entered 58
2.1     ``rxc``, ``rxc_1000`` 4        0x52580408 Lowest match ID entered 58
======= ===================== ======== ========== ======================= =======

Release 1.3 also carries the levels ``rxc`` and ``rxc_1000`` of release 1.2
unchanged, at revision 3. Its ECO levels registered the accept read, which
cost one cycle of latency, while release 2.0 compares ahead of the bank
select and keeps 58 cycles. Note that ``ID`` reads the same value at the ECO
levels of release 1.3 and at the grades of release 2.0, so no register tells
them apart, and they differ at the ports only in that cycle of latency.

Release 2.1 differs from release 2.0 only in the register port's response
to a refused table write that a core reset meets, which keeps its ERROR
(Registers), so ``ID`` does not tell them apart.

In both revisions ``first`` is 0 when the count is 0, and the action is action
entry ``first`` when the count is above 0. Every other field, status bit,
counter, register, table and port, and the packet rate, are the same. Rule
compilers that number a group's rules in policy order, ID 0 first, get the
first rule that matches from revision 4, wherever in the window it matches.

