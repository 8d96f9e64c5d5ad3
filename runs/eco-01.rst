=====================================================
eco-01: Structure of the Lowest-ID Compare
=====================================================

Revision 4 makes the result's ``first`` field the lowest match ID entered in
the window. The compare of the accept ID with ``first_id`` lies on the path
from the bank read data through the accept select to ``first_id`` and
``result_first``. Before the patch was written, both structures of the plan
were synthesized at 1.0 ns with the flow's synthesis script and timed at SS
on the synthesized netlists (ideal wires and clocks), and the change in each
endpoint group's worst slack was set against that group's slack in run
signoff-13's layouts, less 30 ps for the ECO's routing.

1. Structures
=============

The first structure compares each bank's read data with ``first_id`` and
selects the result with ``accept_bank``::

  assign bank_below[0] = bank_read[0][55:47] < first_id;
  assign bank_below[1] = bank_read[1][55:47] < first_id;
  assign accept_below  = accept_bank ? bank_below[1] : bank_below[0];
  assign first_now     = (accept_hit && (match_count == 6'd0 || accept_below)) ? accept_id : first_id;

The second registers the accept read (``accept_hit_late``, ``accept_id_late``,
ten flip-flops an engine) and keeps the lowest ID one cycle behind the count.
It closes on ``credit_return``, the cycle after ``final_pending``, so
``result_first`` and ``result_valid`` follow one cycle later and the latency
grows by one cycle (``eco/rtl.patch``).

2. Timing
=========

The worst setup slack of each group of 72 endpoints (eight engines, nine
bits), in ps at SS:

================================== =========== ============= =====================
Endpoint group                     Release 1.2 Structure 1   Structure 2
================================== =========== ============= =====================
``first_id``, synthesis at 1.0 ns  +440.4      +270.0        +385.8
``result_first``, same             +433.8      +263.8        +538.9
Largest loss of one endpoint       --          205.8         none on the read path
``first_id``, signoff-13, rxc_1000 +147.2      -64.5 (est.)
``result_first``, same             +97.7       -138.1 (est.)
``first_id``, signoff-13, rxc      +391.6      +179.9 (est.)
``result_first``, same             +229.3      -6.5 (est.)
================================== =========== ============= =====================

Each estimate is the signoff-13 slack less the largest loss of one endpoint
and less 30 ps. In the first structure the compare is a ripple of seven
gates behind the read data (168 ps), and its select drives 27 loads, so the
read path gains up to 206 ps, within the plan's 125 to 240 ps. It misses the
1000 MHz grade by up to 138 ps, and the 800 MHz grade by 6.5 ps. Every
group's worst path in signoff-13 starts at a bank's ``rd_out[46]``.

In the second structure the read path ends at ``accept_id_late`` after the
select alone (+682.9 ps in synthesis), and the compare starts at flip-flops.
The worst ``first_id`` path then starts at the core reset synchronizer, as it
does in the released design. The second structure was taken for both
grades, with one patch.

3. Cost
=======

The second structure adds 80 flip-flops, which join the engines' gated clock
trees as new sinks. They are left off the scan chains, whose order and view
the ECO keeps, so their stuck-at faults are not tested by the chains (80 of
about 10,760 flip-flops). The latency goes from 58 to 59 cycles against the
limit of 64, and the packet rate stays at 5.996 cycles a packet, both from
the patched testbench's ``latency`` and ``workload`` runs at 1.25 and 1.0 ns.

4. Testbench
============

``eco/tb.patch`` was written from the specification apart from the RTL
patch. With both patches applied, the twelve runs of the design file and
``test=lowest_id`` passed at 1.25 and 1.0 ns in the simulator and in
Verilator. With the bench patch on the released RTL every run failed: the
``ID`` reads gave 52580308 where 52580408 was expected (EC-1), and
``lowest_id`` reported ``first 479, expected 17`` on a window that enters
IDs 479, 300, 256, 255 and 17 in that order. Hand-made faults of the patched
RTL were caught (``<`` made ``>``, the count-zero term dropped, the clear
removed, the late hit ignored, an 8-bit compare), except ``<`` made ``<=``,
which gives the same minimum on equal IDs. Sign-off's drawn mutants did not
land in the new logic.

Not run: a layout of the first structure. Its estimate rests on ideal-wire
synthesis timing.
