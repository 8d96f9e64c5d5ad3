===============================================
route-01: First Route, Straps Beside Via Stacks
===============================================

route-01 was the first run through clock tree synthesis and routing (netlist
2d14b961, 39,725 cells and 10,564 registers from synthesis, 8 threads, seed
1). The tree was built from the west edge with the SRAM clock pins taken off
and hung on the register leaf nets afterwards, a 40 ps skew bound and the
clock wires estimated as M5:

.. code-block:: text

   [INFO FLW-0963] clock pins of 18 macros hung on register leaf nets
   [INFO CTS-0901]  Latency 292.0 - 302.0 ps, skew 10.0 ps, largest slew at a register 32.7 ps, wire 15933 um
   [INFO RSZ-0032] Inserted 2207 hold buffers.

Global routing ended with 55 gcell edges over their adjusted capacity, all
with free tracks, and a setup slack of +30.2 ps. Detailed routing did not
close:

.. code-block:: text

   [WARNING DRT-9910] 27 violations are left after 8 rounds; this layout does not close.
   violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (44.7420, 26.3720) - (45.2580, 26.4330) on Layer M6

All 27 markers were M6 spacing between a row strap of the new grid (ir-02)
and the M6 landing of a via stack from an M7 wire down to the next rail in an
engine channel. The straps stood at the plain 6 um pitch, which put some of
their edges 0.061 um from a rail's stack, against the 0.072 um that M6 needs
beside a wide wire. Each strap is now centred between two rails, which leaves
0.106 um. The fill step then stopped (DPL-0050), because the fill list named
LVT fillers alone and repair had placed SLVT cells. Both fillers are now in
the list.

A second make call in the same work folder rebuilt the floorplan under the
running stage in the first attempt. Runs now use their own work folder and a
pinned copy of the netlist (FLOW_WORK and FLOW_NETLIST), the later stages call
the flow's own stage targets, and reports, pictures and checks never start a
stage.

========================= ============ ============
Figure                    place        route-01
========================= ============ ============
Setup WNS, slow corner    +80.6 ps     +30.2 ps (global route)
Setup TNS                 0            0
Hold WNS                  -13.4 ps     +10.0 ps (after the tree)
Global route overflow     not routed   55 edges over adjusted capacity
Router DRC markers        not routed   27
========================= ============ ============

Sign-off was not run on this database.
