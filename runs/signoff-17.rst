=====================================================
signoff-17: First Build of Release 2.0 (Refused)
=====================================================

signoff-17 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit cba9317, with nothing built beforehand: revision 4 in the RTL with
the per-bank compare, the spare cells, and the SRAM clock buffers in the row
above the macro row. ``rxc`` was signed off. ``rxc_1000`` was refused by
sign-off's electrical check, and its drop estimates were over the limit.

1. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS rxc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rxc_1000 (not signed off): 27 passed; failed: electrical; not applicable: ...
   fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tvalid

Timing repair had first replaced the port buffer of ``s_axis_tvalid`` by an
inverter (``rebuffer5322``, INVx6) and later removed that inverter as a
buffer that gained nothing, so the port drove a gate's pin directly. Commit
6bbc4c6 keeps the one buffer or inverter on each port net dont_touch from
global placement on (``flow/global_place_post.tcl``).

2. Figures
==========

The figures of both grades are given below.

=========================== =============== =============== ==========
Figure                      ``rxc``         ``rxc_1000``    Limit
=========================== =============== =============== ==========
Setup slack, func, SS       +190.9 ps       +49.3 ps        0
Hold slack, FF              +10.3 ps        +12.8 ps        0
Static drop, sign-off       17.03 mV        20.97 mV        21.0 mV
Drop estimate after tree    17.29 mV (VSS)  21.11 mV (VDD)  21.0 mV
Drop estimate, routed       17.27 mV (VSS)  21.14 mV (VDD)  21.0 mV
Power                       74.0 mW         92.7 mW         none set
Utilization at placement    51.1%           51.3%           52%
Mutants caught              29/30, 20/20    29/30, 20/20    26/30, 14/20
=========================== =============== =============== ==========

Every own check of ``rxc`` passed, and at ``rxc_1000`` every own check but
``ir-estimate-cts`` and ``ir-estimate-routed``. Both abstracts equal release
1.2's (``compare-lef``). The worst node of ``rxc_1000``'s estimate after the
tree was the core clock's leaf buffer ``clkbuf_leaf_0_core_clk`` in engine
3's channel at mid-height (173.88, 49.41 um), which led to the tree buffer
move of commit 6da1e87 (run base-02, row D).

One mutant survives at both grades: sign-off's mutant 22, bit 5 of
``first_id``'s reset value inverted in engine 3 (``rtl/rxc_engine.sv``
line 415). It is listed in ``signoff/pending`` with the test that would
catch it.

A second build, of commit f142941 with the port buffers kept, was stopped
during sign-off once run base-02 showed the tree buffer move, and none of it
is used. The next builds are signoff-18 and signoff-19, the release run.
