=====================================================
base-01: Structure of the Lowest-ID Compare, Placed
=====================================================

Revision 4 makes the result's ``first`` field the lowest match ID entered.
Release 1.3 chose the registered accept read from synthesis timing on the
released wiring (eco-01), where the compare per bank ahead of the
``accept_bank`` select was estimated 138 ps short at 1.0 ns. For the next
base both structures were laid out afresh. Each is ``rxc_1000`` built from
its RTL with the flow of commit 0abb8ed to the clock tree, 4 threads each
(``make cts LEVEL=rxc_1000``), then timed by ``make paths PATHS_STAGE=cts``
(SS, func, placement estimates with the built tree, scan flip-flops, clock
gates, derates and uncertainty of the grade's constraints) and estimated by
``make ir-activity ir-estimate-cts``.

1. Structures
=============

The first structure is the RTL of commit 7fca89a. Each bank's read data is
compared with the lowest ID so far, ``accept_bank`` selects the compare's
result, and ``first_id`` holds the lowest ID inverted so that it clears to
zero. The second is the RTL of commit e69d89a with the engine part of
release 1.3's ``eco/rtl.patch`` applied, which registers ``accept_hit`` and
``accept_id`` (ten flip-flops an engine) and compares one cycle later, for a
latency of 59 cycles.

The synthesized netlists at 1.0 ns compare as follows.

=================================== ================= =================
Figure                              Per-bank compare  Registered read
=================================== ================= =================
Cells                               39,607            39,892
Registers                           10,678            10,758
Cell area                           17,701.4 um2      17,703.0 um2
Latency (locked bench, 1.0 ns)      58 cycles         59 cycles
=================================== ================= =================

2. Placed Timing
================

The worst setup slack at SS after the tree, in ps, is given below for the
lowest-ID registers of each engine and for the whole block.

=================================== ================= =================
Endpoint group                      Per-bank compare  Registered read
=================================== ================= =================
``first_id``, worst engine          +247.2 (1)        +289.6 (7)
``result_first``, worst engine      +177.1 (7)        +308.3 (7)
Worst class of the block            +61.0 engine_in   +7.9 dispatch
State loop, worst                   +71.3             +129.7
Failing endpoints                   0                 0
=================================== ================= =================

The per-bank compare's worst path runs from engine 7's bank 0 ``rd_out[50]``
through the compare (a chain of OA332 gates) and the select to
``result_first[6]``:

.. code-block:: text

   0.0   239.8  569.3 v g_engine[7].u_engine.u_bank0.u_macro/rd_out[50] (fakeram_256x64)
   ...
   33.5   815.3 v _47776_/Y (AND2x2_ASAP7_75t_SL)
   58.4  1052.5 v _47819_/Y (AO32x1_ASAP7_75t_L)
         1229.7   data required time
          177.1   slack (MET)

The registered read's worst lowest-ID path starts at ``accept_id_late[3]``
of engine 7 and ends at ``first_id[5]`` with +289.6 ps. Both structures
close at 1.0 ns with margin. The slacks of the other classes differ by the
placement of the whole block, which changes with any netlist change.

3. Drop After the Tree
======================

The drop estimate after the clock tree, with the workload's activity, is
given below against release 1.2's ``rxc_1000`` (signoff-13).

=================================== ========== ========== ==========
Estimate                            VDD        VSS        Limit
=================================== ========== ========== ==========
Release 1.2 ``rxc_1000``            20.93 mV              21.0 mV
Per-bank compare                    20.41 mV   20.02 mV   21.0 mV
Registered read                     20.89 mV   21.96 mV   21.0 mV
=================================== ========== ========== ==========

The worst nodes of both trials are clock buffers in the channels beside the
macro row at mid-height: the tree's buffers and the SRAM clock buffers
(``g_engine[5].u_engine.u_bank0.u_macro_clock_buf`` at 291.0, 41.0 um in
the registered read, VSS).

4. Choice
=========

The per-bank compare is taken. It closes at 1.0 ns with +177.1 ps on its
own paths after the tree, adds no flip-flop, keeps the latency at 58 cycles,
and its drop estimate is 1.55 mV lower on VSS than the registered read's,
which is over the limit. The 800 MHz grade has 250 ps more period and was
not laid out in this trial.

Not run: routing and sign-off of either trial; the slacks above rest on
placement estimates with the tree.
