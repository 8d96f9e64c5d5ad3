======================================================
signoff-20: First Build with the Bridge Mend (Refused)
======================================================

signoff-20 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit da5fb54, with nothing built beforehand: the RTL of release 2.0 with
the bridge's refusal flag kept out of the core reset, the locked testbench
with the 48-point ``core_reset`` sweep, and no change to the layout scripts.
A link to the locked limits stood beside the clone's folder. The run took 57
minutes with two chains of 7 threads. ``rxc_1000`` was signed off; ``rxc``
was refused by sign-off's slack check.

1. Sign-off
===========

.. code-block:: text

   SIGNOFF FAIL rxc (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail hold/shift/FF: -0.002246 ns (at least 0), scan_en to g_engine[4].u_engine.window_data[0][366]$_DFFE_PP_/SE;
        4 of 33261 endpoints miss, by 0.008086 ns in all
   SIGNOFF PASS rxc_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four endpoints are scan-enable pins of engine 4's window registers,
whose capture clock passes the engine's clock gate (scan_en arrives at
261.5 ps, the gated clock at 248.4 ps). Hold repair at global routing had
stopped short of its 15 ps margin on these paths (it reported hold checks
left unrepaired, -21.7 ps against the margin on global-route wires), and
the flow's own extraction of the final database read -1.09 ps on the same
endpoint. The bench passed all 16
runs at both grades, ``core_reset`` included, and sign-off's mutant 22
survives as before (29 of 30).

Commit 879046a adds a stage after detailed routing that extracts the routed
wires and repairs hold alone where either corner is under 5 ps
(``flow/route_eco.tcl``). Tried on this run's ``rxc`` flow in a separate
folder, it changed 127 cells and routed 240 nets again with no routing
violation left, and sign-off's slack, clocks, electrical, drc, lvs and
routing checks passed on the result (hold +12.5 ps, setup +141.4 ps).
Commit 042af8c leaves hold paths from ``scan_mode`` out of that stage: the
flow's merged mode reads them about 560 ps under hold at 1000 MHz, where no
mode has such a path, since sign-off holds ``scan_mode`` constant in both.
Tried on this run's ``rxc_1000`` flow, the stage then read -3.82 ps on the
ingress registers' inputs, changed 195 cells, routed 372 nets again, and
left +12.00 ps; sign-off's same six checks passed with hold +13.2 ps and
setup +18.4 ps.

2. Figures
==========

The figures of both grades are given below with release 2.0's (signoff-19).

=========================== =============== =============== =============== =============== ==========
Figure                      ``rxc`` 2.0     ``rxc`` here    ``rxc_1000``    ``rxc_1000``    Limit
                                                            2.0             here
=========================== =============== =============== =============== =============== ==========
Setup slack, func, SS       +140.2 ps       +141.4 ps       +59.9 ps        +18.4 ps        0
Hold slack, SS / FF         +19.5 / +7.8    +18.3 / -2.2    +19.6 / +1.3    +20.7 / +7.5    0
Static drop, sign-off       16.1 mV         15.5 mV         19.8 mV         19.8 mV         21.0 mV
Drop estimate, routed       16.14 mV        15.55 mV        20.05 mV        19.85 mV        21.0 mV
Power                       73.9 mW         74.0 mW         91.9 mW         92.2 mW         none set
Synthesized cells           39,706          39,928          39,589          39,628          100,000
Utilization at sign-off     53.4%           53.0%           53.5%           53.7%
Mutants caught              29/30, 20/20    29/30, 20/20    29/30, 20/20    29/30, 20/20    26/30, 14/20
=========================== =============== =============== =============== =============== ==========

The hold figures at SS and FF are the worse of the func and shift modes.
``rxc``'s SS hold is its shift figure (+18.3 ps); its func figures are
+22.8 ps at SS and +6.3 ps at FF. The worst setup path of ``rxc_1000`` is
the carry of the 32-bit counter ``CUT_CHAINS`` in the bridge
(``count_cut_chains[1]`` to ``[31]``, +18.4 ps); in release 2.0 it was
+59.9 ps. Synthesis gave 222 more cells at ``rxc`` and 39 more at
``rxc_1000`` for the one changed flip-flop.

3. Own Checks
=============

Every own step of ``make signoff`` passed at both grades but ``rxc``'s
``signoff-run``, 37 of 38 at ``rxc`` and 38 of 38 at ``rxc_1000``, and
``compare-lef`` and ``compare-lef-fails`` passed. The drop estimates, worse
rail, were 16.68, 15.11, 15.93 and 15.55 mV at ``rxc`` and 20.73, 19.19,
19.83 and 19.85 mV at ``rxc_1000`` (floorplan, placement, after the tree,
routed), against 21.0 mV.

None of this build is used. The next build is signoff-21.
