=====================================================
base-02: Drop of the 1000 MHz Grade After the Tree
=====================================================

The routed drop estimate of ``rxc_1000`` had 0.05 mV in hand in release 1.2
(signoff-13), and revision 4's cells beside the engines raised it to
21.07 mV in release 1.3 (signoff-16). The estimate at placement reads about
1.2 mV under sign-off, so each change to the new base was judged by the
estimate after the clock tree (``make ir-activity ir-estimate-cts
LEVEL=rxc_1000``). Every trial is ``rxc_1000`` built with the per-bank
compare of run base-01 in one build folder, each step rebuilt from the stage
that it changed.

1. Trials
=========

The estimates after the tree, worse node of each rail, are given below with
the change that each trial made.

=== ============================================ ========== ========== ================
Row Change                                       VDD        VSS        Commit of flow
=== ============================================ ========== ========== ================
A   Per-bank compare (base-01)                   20.41 mV   20.02 mV   0abb8ed
B   A, SRAM clock buffers in the row above the   20.39 mV   20.02 mV   805b0b5
    macro row by their pins
C   B, spare cells, port buffers dont_touch      20.44 mV   20.14 mV   6bbc4c6
D   C, tree buffers out of the macro row's gaps  19.90 mV   19.37 mV   6da1e87
=== ============================================ ========== ========== ================

The registered accept read of base-01 read 20.89 mV (VDD) and 21.96 mV (VSS)
on the same flow as row A. The whole build signoff-17, with the flow of row C
less the port buffer change (commit cba9317), read 21.11 mV (VDD) after the
tree and 21.14 mV routed, where sign-off read 20.97 mV. Its placement differs
from row C's only by the port buffers that repair was free to remove, which
shows how far the estimate moves with the placement alone.

2. Causes
=========

In row A the SRAM clock buffers stood halfway between each macro's clock pin
and a leaf buffer, in the channel between an engine's banks. Placed in the
first row above the macro row, beside the pin on the macro's north edge,
they left the worst nodes, which row B shows as a change of 0.02 mV only,
because the worst nodes of row A were tree buffers too:

.. code-block:: text

   row B  clkbuf_3_1__f__11777_   VDD M1 (174.58, 45.63)  0.679607 V
   row B  clkbuf_leaf_1__11774_   VSS M1 (247.48, 44.28)  0.020023 V
   signoff-17 clkbuf_leaf_0_core_clk VDD M1 (173.88, 49.41) 0.678888 V

An engine's registers lie in the band north of its banks, in the band south
of them and in the 8 um channel between them. The tree builder sets the
branch buffers of each engine's gated clock, and the leaves of the core
clock that feed the clock gates, at the centre of their sinks, which falls
in the channel at mid-height. The channel's rails draw their supply from its
ends, so a clock buffer there, switching every cycle, gives the deepest
node. Row D moves every buffer and inverter of both trees that stands in a
gap of the macro row (43 in this build) to the first row outside the row's
halo on the nearer side, at the same x, before repair and legalization
(``flow/cts_post.tcl``). The worst VDD nodes are then the macros' own pins:

.. code-block:: text

   row D  u_lookup.u_action0.u_macro           VDD M1 (198.54, 42.77)  0.680103 V
   row D  g_engine[3].u_engine.u_bank1.u_macro VDD M1 (184.51, 42.77)  0.680240 V

The spare flip-flops of row C stand in the middle of the south band (run
signoff-19 gives their places), away from the channels.

3. Timing of Row D
==================

The move lengthens the wires from a moved buffer to sinks in the channel by
up to about 20 um. Placed timing at SS after the tree (``make paths
PATHS_STAGE=cts``) kept every class positive:

.. code-block:: text

   state_loop  +110.4  engine  +85.0  engine_in  +82.4  lookup  +102.3
   first_id, engine 7  +303.2   result_first, engine 7  +162.3

Not run in these trials: routing and sign-off. The figures of the released
layouts are those of signoff-19.
