=====================================================
grade-02: RTL Changes Tried for the 1000 MHz Grade
=====================================================

grade-02 tried RTL changes at the cause of the four classes that failed when
release 1.1's layout was timed at 1.0 ns (grade-01, section 2). Each change
kept the cycle behaviour, so latency stayed at 58 cycles and the rate at
5.996 cycles a packet. The changes were judged by synthesis at 1.0 ns and by
placement on the widened grid, against the first 1.0 ns run of the released
RTL (grade-01, section 3), which passed every class once synthesized and
repaired at 1.0 ns.

1. Changes
==========

=========== ====================================================== =====================
Class       Change                                                 Own path at placement
=========== ====================================================== =====================
bridge      Each event is the counter's load enable, and the upper +39.3 to +57.9 ps
            16 bits add the lower half's carry, so no carry chain
            is longer than 16 bits
port_in     ``main_word`` and ``skid_word`` load whenever they are +98.3 to +70.2 ps
            free, so ``s_axis_tvalid`` drives only valid flags,    (worst now on
            beat tracking and events                               ``beat_count``)
engine      ``fill_valid`` is a register loaded from the next      +99.8 to +104.1 ps
            buffer flags, so ``step`` is one gate from registers
aligner     Two ways of taking the rotator's select from registers no gain, not kept
=========== ====================================================== =====================

The bench passed at both periods (16 of 16 runs), with coverage of 99.7% of
lines and 99.4% of branches, and synthesis and placement were proved equal to
the RTL.

2. Result
=========

The state loop, which no change touched, came out at +72.8 ps at placement
against +113.1 ps for the released RTL, and at +153.7 and +110.1 ps in two
other placements of changed RTL. Mutant testing caught 29 of 30 and 18 of 20
mutants, against 30 of 30 and 20 of 20. Two of the survivors invert the new
chunk-ready select in the engine, which only delays the fill, and the locked
testbench cannot be given a test for them. The ingress registers would also
load on every free cycle, which raises switching where the static drop has
the least margin (ir-03).

The released RTL already passes every class at 1.0 ns once synthesized and
repaired at that period, and the changes bought margin only on paths that
were not the limit. They were therefore not taken into the design, and both
grades are built from the RTL of release 1.1. The state loop, at about
+31 ps in the routed 1.0 ns layouts, remains the limiting path.
