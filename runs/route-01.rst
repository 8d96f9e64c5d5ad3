===============================================
route-01: First Route, Straps Beside Via Stacks
===============================================

route-01 was the first run through clock tree synthesis and routing (netlist
2d14b961, 39,725 cells and 10,564 registers from synthesis, 8 threads, seed
1). The tree was built from the west edge with the SRAM clock pins taken off
and hung on the register leaf nets afterwards, a 40 ps skew bound and the
clock wires estimated as M5. The clock pins of all 18 macros were hung on
register leaf nets. The tree reached the registers in 292.0 to 302.0 ps, with
10.0 ps of skew, a largest slew at a register of 32.7 ps and 15,933 um of
wire, and hold repair inserted 2,207 buffers.

Global routing ended with 55 gcell edges over their adjusted capacity, all
with free tracks, and a setup slack of +30.2 ps. Detailed routing did not
close, and 27 violations were left after 8 rounds. The router's report gave
the first of them as follows.

.. code-block:: text

   violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (44.7420, 26.3720) - (45.2580, 26.4330) on Layer M6

All 27 markers were M6 spacing between a row strap of the new grid (ir-02)
and the M6 landing of a via stack from an M7 wire down to the next rail in an
engine channel. The straps stood at the plain 6 um pitch, which put some of
their edges 0.061 um from a rail's stack, against the 0.072 um that M6 needs
beside a wide wire. Each strap is now centred between two rails, which leaves
0.106 um. The fill step then stopped, because the fill list named LVT fillers
alone and repair had placed SLVT cells. Both fillers are now in the list. The
layout tool's own lines of this run are kept in ``tools/layout_log.rst``.

A second make call in the same work folder rebuilt the floorplan under the
running stage in the first attempt. Runs now use their own work folder and a
pinned copy of the netlist (FLOW_WORK and FLOW_NETLIST), the later stages call
the flow's own stage targets, and reports, pictures and checks never start a
stage. The figures of the placement and of route-01 are compared below.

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
