========================================
place-04: Pin Centring and Chain Tracing
========================================

place-04 was the first run in the flow's own folder (8 threads). Its setup
slack was +92.4 ps at the slow corner, with no failing endpoint, and the
floorplan check failed on two items:

.. code-block:: text

   FAIL  north pins centred           185.9 to 215.9 um, -15.1 um off centre
   FAIL  chains stitched in order     1 faults, such as u_dispatch.bc_chunk\[1\]$_DFFE_PP_ SI

The pin regions were sized with room to spare, and the pin placer packed the
``s_axis`` pins into the western half of theirs, nearer the aligner's first
placement. Each region now holds exactly its pins at four M5 tracks
(``-min_distance 4 -min_distance_in_tracks``), so they fill it and stay
centred.

The chain fault was in the check. Repair had put an inverter pair between two
chain stages, one of them a CKINVDCx20, which the trace did not take for an
inverter. The trace now walks buffers and inverters of every kind and counts
inversions.

place-05 repeated the run with 4 threads and passed every item of the check.
The two runs are compared below.

========================== ============ ============
Figure                     place-04     place-05
========================== ============ ============
Threads                    8            4
Setup WNS, slow corner     +92.4 ps     +74.5 ps
Setup TNS                  0            0
Hold WNS (no repair yet)   -10.5 ps     -10.5 ps
Utilization                47.7%        47.9%
SLVT share of cells        not counted  3.6%
North pins off centre      -15.1 um     -0.1 um
Floorplan check            2 failed     all passed
========================== ============ ============

The slack differs between thread counts, so FLOW_THREADS is pinned to 4 by
default. The netlist is the one in build/synth of that time, taken before the
RTL was declared complete. The figures will move with the final netlist.
Routing, DRC and the early sign-off run were not part of these runs.
