=====================================================
ir-03: Static Drop of the Widened Grid at 1000 MHz
=====================================================

ir-03 estimates the static drop of the 1000 MHz grade before any RTL or
layout work for it, on release 1.1's grid and on the grid with wider M7
wires that both grades now share (SG-1). The supplies are fed at both ends
of every M7 wire, as in sign-off's ``[power]`` sources.

1. Grid Change
==============

Nearly all of the drop is along the M7 wires, which run the full height of
the die while about three quarters of the current is drawn in the macro row
at mid-height. Each net keeps its pair of wires every 12 um on the same
centre lines (VDD at 3.0 and 3.8 um, VSS at 9.0 and 9.8 um from the west
edge, then every 12 um), and each wire is widened from 0.544 to 0.608 um.
The kit's deck allows no M7 wider than 0.640 um (M7.W.2) and no width that is
an even multiple of 32 nm (M7.W.3), so 0.608 um is the widest wire it takes.
The M6 straps over the macro row stay at 0.544 um.

The track share depends on how a wire's neighbours are counted.
``check-floorplan`` counts each wire's width and the layer's minimum spacing
on both sides, which gives 22.4% (20.3% before). Counted on the router's
track grid, a track is lost wherever a minimum-width wire on it would come
within the 0.072 um that the spacing table asks beside a wide wire. Each
0.608 um wire then takes 12 tracks, 48 of the 187.5 tracks in a 12 um pitch,
25.6% against the 25% limit (44 tracks, 23.5%, at 0.544 um). On the same
centre lines the widest wire within 25% by that count is 0.572 um (46
tracks, 24.5%). The plan's figure of about 0.62 um for 25% takes about one
track pitch beside each wire, which gives 24.5% at 0.608 um.

2. Estimates
============

At the floorplan no cell is placed yet, so ``make ir-estimate-floorplan``
draws the logic's power evenly through the 5,370 well taps and each SRAM's
full-rate power at its own pins. The logic's budget is 19.6 mW at 800 MHz
(73.7 mW less 54.1 mW in the SRAMs at signoff-08) and 24.5 mW at 1000 MHz.
At placement, ``make ir-estimate`` takes the logic's power from the workload
run at the grade's period on the placed netlist (released RTL, synthesized
and placed at the grade's period on the widened grid, commit 0554662).

================= ============= =========== ============== ==============
Grid              Grade         SRAMs       Floorplan      Placement
================= ============= =========== ============== ==============
0.544 um (1.1)    800 MHz       3.0 mW      18.4 mV        15.2 mV (1.1)
0.544 um (1.1)    1000 MHz      3.72 mW     22.9 mV        not run
0.608 um          800 MHz       3.0 mW      16.9 mV        14.0 mV
0.608 um          1000 MHz      3.72 mW     21.0 mV        18.3 mV
0.572 um          1000 MHz      3.72 mW     22.0 mV        not run
================= ============= =========== ============== ==============

The figures are the worse rail. On release 1.1's grid sign-off measured
17.3 mV (VSS, signoff-08), so the floorplan estimate read 1.1 mV high and the
placed one 2.1 mV low. Scaled by the same ratios, the widened grid gives
about 19.7 to 20.9 mV at 1000 MHz against the 21 mV limit, between 0.5 and 6% in
hand. That is less than the 10% planned, because the deck caps the wire at
0.608 um where the plan took about 0.62 um.

The drop therefore cannot be brought under 21 mV with about 10% in hand
within 25% of the M7 tracks counted on the track grid. At 0.572 um, the
widest within that count, the floorplan estimate is 22.0 mV, over the limit.
Both grades keep 0.608 um wires, which pass the project's check at 22.4% and
take 25.6% of the tracks by the stricter count, and this stays an open item.
Sign-off's own figure for each grade is recorded with the release run.
