======================================
ir-02: Power Grid Reworked for IR Drop
======================================

The voltage map of place-05 (ir-01) showed three separate faults. In the
engine channels whose rows no M7 wire of a net crosses, that net reached the
cells only through its M5 stripe, which is fed from the rails of the bands.
The rails themselves were M1 alone (0.018 um), which dropped up to 25 mV
between two M7 pairs under busy cells. Along the VSS rail at y = 89.64 um, in
the map of the second row of the table below, the drop was 5.4 mV at the VSS
pair (x = 225.7 um) and 31.3 mV six micrometres east of it:

.. code-block:: text

   _68730_,VSS,M1,231.5520,89.6400,0.031421

Third, the 15 um gap between the two action macros holds rows but had no
stripe at all, since stripes were drawn only in gaps under 12 um.

The grid (``flow/pdn.tcl``) now has the following changes:

- M2 rails over the M1 rails, as in the kit's own grid.
- Seven VDD and seven VSS straps on M6 (0.544 um) across the whole macro
  row, from the first macro to the last. They join every M7 wire over the
  row, the M5 stripes over the macros and the stripes between them. They
  stop at the row's ends, so no rail outside the row is shadowed.
- A VDD and VSS pair of M5 stripes for every 6 um of rows in any gap between
  two macros (12 pairs).
- Each M6 strap is centred between two rails (route-01 found it too close to
  the via stacks otherwise).

The steps were judged one at a time on the same placed database (place-05,
the earlier netlist), with ``flow/ir_estimate.tcl``.

=============================================== ========= =========
Grid                                            VDD       VSS
=============================================== ========= =========
place-05 as placed                              62.8 mV   33.3 mV
M6 straps across each engine only               62.8 mV   31.4 mV
and M2 rails                                    36.0 mV   29.8 mV
M6 straps across the whole row instead          37.2 mV   28.4 mV
and stripes in every gap (the action gap)       25.1 mV   22.7 mV
and straps centred between rails (as built)     25.0 mV   24.6 mV
=============================================== ========= =========

Doubling the M6 straps to 14 a net gained about 1 mV and was left out. On
route-03 the floorplan check measured 7.9% of the M6 tracks and 20.3% of the
M7 tracks taken by the grid.

The limit is still missed. On the routed runs the estimate was as follows.

================================== ========= ========= ===============
Database                           VDD       VSS       Logic power
================================== ========= ========= ===============
route-03, placement (ideal clocks)  26.1 mV   26.4 mV   30 mW
route-03, after the tree           29.5 mV   31.5 mV   56 mW
route-05, placement (ideal clocks) 26.9 mV   25.4 mV   30 mW
route-05, after the tree           31.9 mV   30.9 mV   58 mW
================================== ========= ========= ===============

Each macro counts 3 mW (54 mW) in every row. With the tree the engine clock
gates drive only their buffers, and the clock gate hot spots of ir-01 are
gone. The logic power nearly doubled, however, because ideal clocks gave the
registers and macros no clock slew, and the tree, the hold buffers (8,374 in
route-05) and the upsizing from repair added to it. A current map of the M7
wires (``-enable_em``) on the place-05 database put 20 to 23 mV of the drop on
M7 alone in the columns of engines 1 to 3 and 29 mV in the action columns,
against the specification's 16 mV, which assumed the load spread evenly across
the die. The aligner and dispatcher in the north band, the action pair and
engines 1 to 5 draw most of their current from the middle third of the M7
pairs.

The M7 pairs are fixed by the specification and take 20.3% of the tracks, so
the remaining drop cannot be closed in the grid scripts. The estimate rests on
an activity of 0.1 on every input and register, and the sign-off ``ir`` check
uses the workload's activity instead. On route-07 it read 27.5 mV (3.93%) on
VDD and 26.8 mV (3.83%) on VSS, with the worst points on the action macro and
on engine 4's bank 0 at the middle of the row (route-07.rst). Sign-off counts
95 mW for the macros (Liberty's own power with 3 mW a macro added) and 19 mW
for the logic, so the drop is mostly macro current, which the grid scripts
cannot move off the middle M7 pairs. A lower placement density took the
estimate down by 5 mV but left sign-off's figure at 27.3 mV (route-08.rst).
DR-05 stays open.
