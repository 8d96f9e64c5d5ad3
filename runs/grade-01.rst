=====================================================
grade-01: State Loop and First Run at 1.0 ns
=====================================================

grade-01 reads the setup paths of the released design at a core_clk period
of 1.0 ns, before any change for the 1000 MHz grade. All figures are at SS
in ``func``, with the constraints' OCV derates and uncertainty, read by
``flow/path_classes.tcl`` (``make paths``). A class takes a path by its start
and end points, in the order of the script's table.

1. State Loop of Release 1.1
============================

The state loop runs from a bank's clock pin through its read data, the entry
decode and the next-state select to the address and enable pins of both
banks of the same engine. It was read in the layout of release 1.1 (the
build of signoff-09, whose views equal those of signoff-08 byte for byte)
with sign-off's SS parasitics. The table gives the worst of the four bank
pairs of each engine.

====== ============ ============
Engine At 1.25 ns   At 1.0 ns
====== ============ ============
0      +301.1 ps    +51.1 ps
1      +406.5 ps    +156.5 ps
2      +334.1 ps    +84.1 ps
3      +280.9 ps    +30.9 ps
4      +404.3 ps    +154.3 ps
5      +285.0 ps    +35.0 ps
6      +374.2 ps    +124.2 ps
7      +344.7 ps    +94.7 ps
====== ============ ============

The worst loop, in engine 3, has +280.9 ps at 1.25 ns, above the 250 ps that
the loop needs to close at 1.0 ns (SG-3), so the loop was not redesigned
first. Its path runs from bank 1's clock pin (324.5 ps of insertion) through
240 ps of clock-to-output and twelve gates of decode to bank 0's enable pin,
and ends in five hold buffers (157 ps at SS) that keep the SRAM's 50 ps hold
at FF.

2. Release 1.1 Layout at 1.0 ns
===============================

The same layout and parasitics at 1.0 ns fail in four classes.

=========== ========= ========================================================
Class       Worst     Worst path
=========== ========= ========================================================
bridge      -52.1 ps  ``u_ingress.event_header`` to ``u_bridge.count_headers[31]``
port_in     -43.5 ps  ``s_axis_tvalid`` to ``u_ingress.main_word[189]``
engine      -38.8 ps  ``g_engine[3].u_engine.fill_buffer`` to ``u_bank0`` enable
aligner     -28.8 ps  ``u_aligner.position[1]`` to ``u_aligner.out_word[117]``
=========== ========= ========================================================

Every other class passes. The layout was synthesized and repaired for
1.25 ns, so these paths had no reason to be faster.

3. First Run at 1.0 ns
======================

The first run took the released RTL and layout scripts (commit 56358cf, with
the RTL, constraints and layout settings of release 1.1) with only the
core_clk period set to 1.0 ns, on release 1.1's grid of 0.544 um M7 wires.
Synthesis, placement, the clock tree with its repair, routing and the final
extraction all ran at that period, with scan flops, clock gates, OCV and
uncertainty in. Synthesis alone reported -132 ps with ideal clocks and
fan-out wires, before any repair.

=========== ============ ============ ============
Class       Placement    Clock tree   Routed
=========== ============ ============ ============
state_loop  +113.1 ps    +48.4 ps     +31.2 ps
engine      +99.8 ps     +48.3 ps     +125.1 ps
port_in     +98.3 ps     +82.2 ps     +112.1 ps
port_out    +130.7 ps    +100.1 ps    +130.1 ps
bridge      +39.3 ps     +70.5 ps     +144.7 ps
aligner     +82.3 ps     +96.2 ps     +110.5 ps
broadcast   +298.7 ps    +153.8 ps    +266.5 ps
dispatch    +112.2 ps    +156.9 ps    +147.9 ps
reorder     +224.6 ps    +223.2 ps    +179.6 ps
lookup      +135.2 ps    +106.8 ps    +171.1 ps
ingress     +174.5 ps    +151.8 ps    +149.9 ps
engine_in   +87.9 ps     +59.8 ps     +251.3 ps
=========== ============ ============ ============

The placement column uses ideal clocks and placement estimates, the clock
tree column the propagated tree with estimates, and the routed column the
flow's own extraction. The register port, scan and reset classes keep more
than 240 ps throughout. Once synthesized and repaired at 1.0 ns, the
released RTL passes in every class, and the state loop is the limit at
+31.2 ps in engine 3, where the release layout had +30.9 ps at 1.0 ns. The
four classes that failed in section 2 now pass with +110 ps or more.

Hold and the sign-off's own figures were not read in this run, and the grid
was release 1.1's. The 1000 MHz grade's own runs follow on the widened grid.
