==================================================
paths-01: Hold Paths at FF and Counter Paths at SS
==================================================

paths-01 reads the timing of two layouts. signoff-04 is the whole sign-off
of commit 5815274, whose layout inputs are those of signoff-03 (commit
74dab7e). The signoff-02 layout rebuilt is ``make gds FLOW_THREADS=4`` on a
clean clone of commit 6891ecb. It has signoff-02's 52,072 cells and 2.91%
SLVT, and ``signoff run --only slack`` on it gave setup +167.9 ps and hold
+10.8 ps, as in signoff-02. A third build, ``make gds FLOW_THREADS=4`` on
commit 5815274, gave a final DEF identical to signoff-04's (8 threads), so the
thread count plays no part in what follows.

Sign-off's reports keep five paths a group, so each layout was timed again in
the router's timer. It read the final database, sign-off's own parasitics of
that layout, the Liberty files and SDC that sign-off's ``sta.tcl`` reads,
propagated clocks and on-chip variation with the SDC's derates. Its slacks
match sign-off's within 1 ps on every path below. Slacks in the tables are
sign-off's. Latencies, skews and cells come from the timer's path reports.

1. Hold at FF
=============

The worst hold slack at FF is +10.0 ps in ``func`` and in ``shift``. The
200 worst endpoints are the same in both modes with the same slacks, because
hold does not depend on the period and the case analysis on ``scan_mode``
reaches none of them. The worst path is a header input:

.. code-block:: text

                              0.0000    0.1644 v input external delay
     1   11.9100    0.0189    0.0126    0.1770 v s_axis_tdata[247] (in)
     1    2.8865    0.0107    0.0167    0.1937 v input238/Y (BUFx2_ASAP7_75t_L)
     2    0.9248    0.0053    0.0124    0.2062 v hold8682/Y (BUFx2_ASAP7_75t_L)
     1    0.7095    0.0061    0.0104    0.2166 v _50067_/Y (AO32x1_ASAP7_75t_L)
                    0.0061    0.0001    0.2167 v u_ingress.skid_word[305]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                        0.0100   slack (MET)

The 20 worst paths of ``func`` are listed below (``eK`` stands for
``g_engine[K].u_engine``). Launch is the early clock arrival at the launching
register, or for a port at the register that its input delay is referenced to
(one near the mean arrival, 164.5 ps early). Capture is the late
arrival at the capturing pin. Skew is capture less launch less the common-path
credit (CRPR). Hold buffers are the cells named ``holdN`` that hold repair
inserted on the data path, and data is the delay from launch to the endpoint.
Times are in ps.

=== ========================== ============================= ==== ====== ======= ==== ==== ====================== ===== =====
No. Endpoint                   Startpoint                    Kind Launch Capture CRPR Skew Hold buffers, ps       Data  Slack
=== ========================== ============================= ==== ====== ======= ==== ==== ====================== ===== =====
1   u_ingress.skid_word[305] D s_axis_tdata[247]             port 164.5  190.1   0    25.6 hold8682, 12.4         52.2  10.0
2   e6.u_bank1 wd_in[53]       u_bridge.table_write_data[53] SRAM 164.7  204.6   10.0 29.9 none                   100.3 10.5
3   u_ingress.skid_word[2] D   s_axis_tuser[0]               port 164.5  189.9   0    25.3 none                   52.6  10.5
4   e2.window_data[1][269] SI  scan_in[7]                    scan 164.5  188.8   0    24.3 hold7702 to 7704, 35.8 52.0  11.1
5   u_ingress.skid_word[113] D s_axis_tdata[55]              port 164.5  189.7   0    25.1 none                   53.4  11.6
6   u_ingress.main_word[305] D s_axis_tdata[247]             port 164.5  190.1   0    25.6 hold8682, 12.4         53.8  11.9
7   u_ingress.skid_word[191] D s_axis_tdata[133]             port 164.5  189.9   0    25.3 hold8192, 8193, 21.6   54.5  12.4
8   e2.head_valid SI           e2.root_read                  scan 166.7  187.9   20.0 1.2  none                   30.3  12.7
9   u_ingress.skid_word[293] D s_axis_tdata[235]             port 164.5  189.8   0    25.3 hold8591, 16.9         54.8  12.7
10  e2.window_data[1][359] SI  scan_in[8]                    scan 164.5  188.4   0    23.8 hold7705 to 7707, 33.3 53.1  12.7
11  u_ingress.skid_word[12] SI u_aligner.skid_word[61]       scan 163.6  186.8   19.4 3.9  none                   33.3  12.8
12  e2.window_data[0][331] SI  scan_in[13]                   scan 164.5  187.8   0    23.3 hold7708 to 7710, 33.3 52.6  12.8
13  e5.window_data[1][217] SI  e5.window_data[1][250]        scan 161.0  187.4   24.3 2.1  none                   31.6  12.9
14  u_ingress.skid_word[268] D s_axis_tdata[210]             port 164.5  189.4   0    24.9 hold9165, 11.7         54.5  12.9
15  e4.window_data[0][100] SI  e4.window_data[0][116]        scan 169.2  197.2   25.9 2.1  none                   31.5  12.9
16  e2.head_byte[1] SI         e2.current_state[5]           scan 166.7  188.0   20.0 1.3  none                   30.7  13.0
17  u_ingress.main_word[268] D s_axis_tdata[210]             port 164.5  189.5   0    25.0 hold9165, 11.7         55.0  13.2
18  u_lookup.read_meta[23] SI  u_lookup.read_meta[19]        scan 163.6  187.6   19.4 4.6  none                   34.4  13.3
19  e7.window_data[0][297] SI  e7.window_data[1][279]        scan 167.5  194.4   25.2 1.7  none                   31.8  13.4
20  u_ingress.skid_word[263] D s_axis_tdata[205]             port 164.5  190.3   0    25.7 hold8425, 16.9         56.0  13.5
=== ========================== ============================= ==== ====== ======= ==== ==== ====================== ===== =====

None of the 20 is a first stage of a clock-domain crossing, since the SDC
removes the hold check into every first stage. The nearest such path is the
scan link inside a drained-flag synchronizer
(``u_ahb.u_drained_sync.stage1[7]`` to ``stage2[7]``, hclk, +15.6 ps), with
11.4 ps of skew against 11.4 ps of credit and no buffer. The groups are as
follows.

- Header inputs, 9 paths at +10.0 to +13.5 ps. The ingress words sit late
  on the tree (about 181 ps without derates, against about 173 ps at the
  reference), and the 5% derates on both latencies add about 17 ps, with no
  common-path credit behind an input delay. The 25 ps of skew is met by the
  port buffer (``inputN``, about 22 ps), the AO32 select and, on 7 of the 9,
  one or two hold buffers of 11.7 to 21.6 ps. Less the buffers' delay, five
  of the seven would fail by 0.5 to 9.2 ps and two would keep 1.2 and
  1.5 ps, so their margin comes from hold repair. The two without a buffer
  rest on the port buffer and the wire.
- Scan links from ``scan_in[7]``, ``[8]`` and ``[13]``, 3 paths. They end in
  engine 2 at x = 36 to 38 um, level with their pins on the west edge, with
  the same 24 ps of skew as the header inputs. Three hold buffers each (33 to
  36 ps, placed beside the flops) carry them, so their margin also comes
  from repair.
- Scan links from flop to flop, 7 paths at +12.7 to +13.4 ps. Each is a QN
  to SI connection with no cell between, and 30 to 34 ps of clock to output.
  The flops share most of their clock path, and the skew after the credit is
  1.2 to 4.6 ps. Their margin comes from the clock tree, and repair added
  nothing. Note that in ``func`` these SI checks are timed although
  ``scan_en`` is held at 0.
- SRAM input, 1 path, from ``u_bridge.table_write_data[53]`` at
  (297.4, 17.6) um to engine 6 bank 1 at (341.1, 21.6) um. It has no hold
  buffer. Its 100 ps of data delay (41.6 ps clock to output, two setup
  buffers at (296.1, 51.0) and (334.3, 53.7) um, and the wire) covers the
  macro's 50 ps hold time and 29.9 ps of skew. The skew comes from the
  macro's own clock buffer (37 ps into the 25 fF pin), which since commit
  74dab7e stands beside a leaf buffer of engine 6's gated tree. The margin
  comes from the data path's length, not from repair.

Repair after the tree and again at global routing left every hold endpoint
at +15.0 ps or more on the flow's estimated parasitics, and the routed layout
kept 10.0 to 13.5 ps of that on these paths.

The worst path that only ``shift`` has is ``scan_en`` to
``e7.window_data[1][343]`` SE at +20.5 ps. Its input delay counts from the
hclk mean arrival (75.8 ps) and its capture is at 197.8 ps, so the skew is
122 ps. It is met by the ``scan_en`` buffer tree (11 buffers, 156.7 ps of
data delay) and two hold buffers (28.1 ps).

2. Counter Setup at SS
======================

The worst setup path at SS in both layouts is a 32-bit event counter in
``u_bridge``, whose increment is a ripple carry chain of about 38 cells. Each
counter's worst slack in sign-off's timing is given below.

======================== ================== ==============================
Counter                  signoff-04         signoff-02 layout rebuilt
======================== ================== ==============================
OFFSET_ERRORS            +87.8 ps           +198.1 ps
HEADERS                  +103.8 ps          +258.5 ps
DROPPED                  +115.4 ps          +276.4 ps
CUT_CHAINS               +142.1 ps          +273.4 ps
RESULTS                  +156.0 ps          +167.9 ps
======================== ================== ==============================

Placement is the same in both layouts. Placement stops before the tree, and
``3_place.def`` of the two builds is identical. In the final layouts, 161
of the 165 flops (160 counter bits and five event flops) stand where
placement put them, with the same cell. The exceptions are
``count_offset_errors[29]``, moved by 0.054 um in signoff-04, and three flops
that repair after the tree sized differently. ``count_dropped[28]`` and
``count_headers[16]`` are SDFHx2 in signoff-04 and SDFHx1 in the rebuild, and
``event_offset_error``, SDFHx4 in SLVT after placement, is SDFHx2 and SDFHx1.

The clock is not the cause. The timer gives the following for the worst path
of each counter, with sign-off's parasitics of each layout. Launch is the late
arrival at the launching clock pin, capture the early arrival at the
capturing one after the 1,250 ps edge, and data the delay from the launching
clock pin to D, all in ps.

=============== ====================== ====================== ===============
Counter         signoff-04             signoff-02 rebuilt     Data path
                launch/capture/data    launch/capture/data    difference
=============== ====================== ====================== ===============
OFFSET_ERRORS   317.8 / 268.9 / 1077.2 321.3 / 270.3 / 965.8  +111.4 ps
HEADERS         315.4 / 268.0 / 1069.4 318.3 / 269.4 / 913.6  +155.8 ps
DROPPED         315.7 / 269.1 / 1051.8 318.9 / 270.0 / 896.2  +155.6 ps
CUT_CHAINS      315.3 / 268.9 / 1025.7 318.6 / 269.8 / 892.3  +133.4 ps
RESULTS         315.4 / 268.7 / 1011.5 318.0 / 269.6 / 998.3  +13.2 ps
=============== ====================== ====================== ===============

The latencies differ by at most 3.5 ps and the skew by 2 ps. The carry chains
are the same instances at the same sites with the same drive strengths, and
differ only in threshold voltage. The exceptions are the event flop and its
buffer on OFFSET_ERRORS (SDFHx2 and BUFx3 in LVT in signoff-04, SDFHx1 and
BUFx2 in SLVT in the rebuild) and the hold buffers, which repair placed
differently. The SLVT cells on the worst paths of each counter in either
layout (bit 0 or the event flop, through the chain to the top bits) were
counted at each stage as follows.

================ =========== ======================= =======================
Counter          SLVT after  SLVT after tree repair  SLVT final
                 placement   04 / 02 rebuilt         04 / 02 rebuilt
================ =========== ======================= =======================
OFFSET_ERRORS    36 of 41    2 / 35                  0 / 35
HEADERS          36 of 39    0 / 36                  0 / 36
DROPPED          0 of 37     0 / 31                  0 / 31
CUT_CHAINS       0 of 36     0 / 28                  0 / 28
RESULTS          0 of 37     3 / 5                   3 / 5
================ =========== ======================= =======================

The HEADERS chain shows it, first in signoff-04 and then in the rebuild:

.. code-block:: text

     4    3.7087   57.9977   83.7588  399.1528 ^ u_bridge.count_headers[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     3    2.2488   20.4861   37.5565  436.9453 ^ _43794_/Y (OR2x2_ASAP7_75t_L)
     2    1.2824   12.6638   26.4155  653.3011 v _43812_/Y (AND2x2_ASAP7_75t_L)
     1    0.5610   19.1332   44.5823 1384.8002 v _43881_/Y (AO33x2_ASAP7_75t_L)

     4    4.0733   62.3584   85.9728  404.3089 ^ u_bridge.count_headers[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     3    2.2850   19.2157   31.0992  435.6616 ^ _43794_/Y (OR2x2_ASAP7_75t_SL)
     2    1.2497   12.1328   21.6495  617.1659 v _43812_/Y (AND2x2_ASAP7_75t_SL)
     1    0.5612   20.4615   44.4689 1231.8597 v _43881_/Y (AO33x2_ASAP7_75t_L)

In the rebuild, repair after the tree kept the HEADERS and OFFSET_ERRORS
chains in SLVT and moved DROPPED and CUT_CHAINS to SLVT, which left RESULTS
as the one slow chain. In signoff-04 the same step put the two SLVT chains
back in LVT, and repair at global routing took the design from 1,287 to 401
SLVT cells, so all five chains are LVT. Repair sizes cells on paths that meet
for area as well as slack, so which of these chains end in SLVT follows what
the rest of the design needs, not the counters' placement. Commit 74dab7e
changed what repair after the tree starts from, since the action macro
``u_lookup.u_action1`` is no longer clocked 128 ps early. The two repairs ran
alike for two steps and parted at the third, where the rebuild kept a
restructuring that signoff-04 took back. An LVT chain takes 110 to 160 ps
longer than an SLVT one, which accounts for the whole move of the worst path
from RESULTS at +167.9 ps (signoff-02) to OFFSET_ERRORS at +87.8 ps
(signoff-03 and signoff-04).

One cause is in the floorplan. With all chains in LVT, OFFSET_ERRORS is worst
because its event flop ``u_ingress.event_offset_error`` sits at
(286.3, 18.6) um, 77.8 um (Manhattan) from ``count_offset_errors[0]`` at
(210.4, 20.5) um and 76 um from the first carry gate. The other four event
flops are 1.8 to 3.5 um from bit 0 of their counters, and the counter flops
lie at x = 186 to 211 um, y = 2 to 23 um. From the launching clock pin to the
output of the first carry gate, OFFSET_ERRORS takes 177.6 ps against 121.5 ps
for HEADERS and 118.0 ps for RESULTS, so the hop costs about 56 ps. The flop
lies between the counters and its fan-in, the ingress control (``in_header``
and ``header_offset_error`` at x = 335 to 338 um, y = 80 um), which placement
put 150 um east of the ``s_axis`` pins at x = 180 to 185 um. Its other load is
its scan neighbour in engine 5 at (272.6, 12.4) um. The same hop was in the
rebuild's layout, where OFFSET_ERRORS was second worst at +198.1 ps.

The floorplan fix is to hold the five event flops beside the counters, which
are placed together in the south band at the centre, for example by a region
at x = 185 to 215 um and y = 1 to 23 um that holds ``u_bridge.count_*`` and
the ``event_*`` flops. The long wire then moves to the D side of
``event_offset_error``, which has +285.8 ps at SS from ``s_axis_tuser[17]``.
OFFSET_ERRORS would gain about 56 ps (an estimate), and HEADERS at +103.8 ps
would become the worst of the five. A region that keeps the ingress control
under the ``s_axis`` pins, as the floorplan of ``doc/rxc.rst`` intends, would
shorten that D side. Neither was built.

3. Not Checked
==============

The timer's own ranking of hold at FF differs from sign-off's on two port
paths. It gives ``u_ingress.main_word[63]`` from ``s_axis_tdata[5]`` +11.7 ps
and ``main_word[101]`` +12.9 ps, where sign-off gives +25.2 and +26.8 ps. For
the first, the difference lies on the input buffer's 10.8 fF net, where
sign-off sees 9.7 ps of wire and a slower edge at the next gate. The table
therefore follows sign-off's order. On every path in it the two agree within
0.2 ps.

Hold at SS, setup at FF and setup in ``shift`` were not examined. The
estimate of 56 ps for the OFFSET_ERRORS hop is a difference between two
paths, not a rebuilt layout.

Why the tree-stage repair chose different threshold voltages for cells on
paths that met was not traced inside the repair. The counters' slack swings
with it (+88 to +276 ps on the same placement) for as long as the chains are
neither held in one threshold voltage nor shortened. The region above was not
tried, and no change was made to the design or the flow.
