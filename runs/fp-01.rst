=======================================
fp-01: Power Grid Stops at the Channels
=======================================

The first grid ran M6 straps (0.544 um, one pair every 12 um) across the
whole core, with the M7 pairs above them. The power grid generator stopped,
unable to repair the channels that it found on M1 for VDD and VSS, such as
(1.0800, 5.1210) to (430.9200, 6.7590) along the whole core and (44.4420,
23.2110) to (50.2740, 24.8490) in an engine channel. Its messages are kept in
``tools/layout_log.rst``.

Two faults lay behind the channels. An M6 strap runs along the cell rails, so
the rails under it can reach M7 only through a stacked via that the strap
blocks, over their whole length. The second fault lay in the engine
channels. A channel leaves 5.84 um of rows between two macros, which is
narrower than the 7.34 um that one VDD pair and one VSS pair span, so one net
had no M7 wire over the channel at all.

M6 now stays over the macros (a macro grid with M5 stripes and M6 straps),
where there are no rails, and a VDD and VSS stripe on M5 runs down the middle
of every channel under 12 um, joined to the rails by stacked vias. The next
floorplan built its grid, and check_power_grid found every shape of VDD and
VSS connected.

The following table compares the two grids.

========================== ================ ===========================
Figure                     fp-01            place-01
========================== ================ ===========================
Grid built                 no (channels)    yes
M6 share of tracks         not measured     5.2%
M7 share of tracks         not measured     19.6%
M5 channel stripes         none             10 channels
========================== ================ ===========================
