=============================================
route-08: Lower Placement Density for IR Drop
=============================================

The placement of route-07 packed the aligner, the dispatcher and the engines'
window buffers into the middle of the north band at a density of 0.60, and
left the south band nearly empty away from the centre (``runs/place.png`` of
that run). ir-02 had found that the drop is set by how much current the
middle M7 pairs carry, so route-08 repeated route-07 with ``PLACE_DENSITY``
at 0.45 (netlist 57ef76a6, 8 threads, seed 1) to spread the band logic over
more of the strap pairs. It was judged first at placement:

=============================== ============ ============
IR estimate (activity 0.1)      density 0.60 density 0.45
=============================== ============ ============
Placement, VDD and VSS          26.9, 25.4   22.3, 22.3
After the tree, VDD and VSS     31.9, 31.0   26.9, 27.6
Setup WNS at placement, SS      +84.8 ps     +19.7 ps
=============================== ============ ============

Placement lost 65 ps of setup slack, which repair won back after the tree.
The routed database had no router marker, 5 gcell edges over their adjusted
capacity after global routing (all with free tracks), 52,206 cells
(7,827 um2) and 3.7% SLVT. Its timing is listed below.

============================= ============ ============ ============ ============
Figure                        Flow, SS     Flow, FF     Sign-off, SS Sign-off, FF
============================= ============ ============ ============ ============
Setup WNS                     +53.0 ps     +269.1 ps    +206.2 ps    +434.2 ps
Setup TNS                     0            0            0            0
Hold WNS                      +24.0 ps     +10.2 ps     +25.4 ps     +10.9 ps
============================= ============ ============ ============ ============

Sign-off was run with ``--only placement,routing,slack,electrical,power,ir``:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 544 s
   PASS  electrical   13 of 13 items passed, 816 s
   PASS  slack        45 of 45 items passed, 819 s
   PASS  power        4 of 4 items passed, 870 s
   PASS  routing      6 of 6 items passed, 1081 s
   FAIL  ir           0 of 2 items passed, 1477 s
           fail drop/VDD: 3.8974 % (at most 3), 27.3 mV at g_engine[3].u_engine.u_bank1.u_macro_clock_buf (180.684, 48.33)
           fail drop/VSS: 3.9129 % (at most 3), 27.4 mV at g_engine[5].u_engine.u_bank0.u_macro_clock_buf (302.94, 38.34)

Sign-off's drop did not follow the estimate. It read 27.3 and 27.4 mV, against
27.5 and 26.8 mV in route-07. Its current is mostly the macros' (95 mW of
114 mW in route-07), which the density does not move, while the estimate
weighs the logic at an activity of 0.1 (58 mW). The worst points are now the
SRAM clock buffers in the engine channels at the middle of the row. The
density of 0.45 was kept for its setup slack at sign-off (+206 ps against
+129 ps) and went into ``flow/config.mk``, together with the via fix that
route-07's deck check called for, and route-09 was built from them.
