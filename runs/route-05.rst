==============================================
route-05: SRAM Clock Pins Load One Leaf Buffer
==============================================

route-04 and route-05 ran the route-03 flow on the next netlist (57ef76a6,
39,319 cells and 10,597 registers from synthesis), route-05 also with the
constraints of that time (sha256 01a005ad). route-04 reached a GDS (setup
+74.4 ps at SS, hold +8.8 ps at FF, 0 router markers), but a floorplan check
started afterwards rebuilt its floorplan and placement, because the
constraints file had changed meanwhile, and the later stages were then
rebuilt too, so its database was lost. Reports, pictures and checks now name
no prerequisite and only test that the stage's files exist, and runs copy the
constraints as well as the netlist (FLOW_SDC).

route-05 reached a GDS with no router marker. Sign-off was run with
``--only placement,macros,grid,routing,antenna,slack,clocks,electrical,power,ir``:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   ERROR power        0 of 1 items passed, 233 s
           error run: yosys exited with 1: .../layout/final.v:249695: ERROR: Cannot add cell `\scan_en_leaf_0_0' because a signal with the same name was already created ...
   PASS  grid         7 of 7 items passed, 256 s
   PASS  placement    4 of 4 items passed, 391 s
   PASS  macros       11 of 11 items passed, 412 s
   FAIL  electrical   11 of 13 items passed, 648 s
           fail slew/func/SS: 8 pins over; worst g_engine[0].u_engine.next_valid$_SDFFE_PP0P_/CLK 0.3823 ns (at most 0.32), ...
   FAIL  slack        43 of 45 items passed, 649 s
           fail hold/func/SS: -0.003682 ns (at least 0), u_bridge.table_write_data[2]$_DFFE_PP_/QN to g_engine[0].u_engine.u_bank0.u_macro/wd_in[2]; 2 of 22441 endpoints miss, by 0.005464 ns in all
   PASS  routing      6 of 6 items passed, 848 s

The clocks check had not finished after 18 minutes and was stopped, since the
two faults below needed a new run anyway.

The slew and the hold miss had one cause. ``cts_post.tcl`` hung both of
engine 0's SRAM clock pins on the nearest register leaf net, which a BUFx2
drove. Each SRAM clock pin is 25 fF, against 0.4 fF for a flop, so the leaf
net carried 59 fF:

.. code-block:: text

    58.68  377.87  148.65  375.82 ^ clkbuf_leaf_1__11696_/Y (BUFx2_ASAP7_75t_L)
           378.19    6.50  382.32 ^ g_engine[0].u_engine.next_valid$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)

Its seven flops and the two SRAMs were clocked about 75 ps late with a 380 ps
edge. Each SRAM now gets a BUFx6f of its own beside the nearest leaf buffer,
driven from that buffer's input, so it sits at the leaf level of the register
tree. The flow's own final report had not shown the slew, and its hold read
+2.6 ps where sign-off read -3.7 ps.

The power and IR checks could not run, because the stitched scan enable
buffers and their nets had the same names (``scan_en_leaf_0_0``), which the
netlist reader refuses. The buffers are now named ``scan_en_leaf_buf_*`` and
``scan_en_trunk_buf_*``. route-06 repeated route-05 with that change alone
and gave the same figures, which are compared with sign-off's below.

============================= ============ ============ ============ ============
Figure                        route-05 SS  route-05 FF  sign-off SS  sign-off FF
============================= ============ ============ ============ ============
Setup WNS                     +36.5 ps     +259.3 ps    not read     not read
Setup TNS                     0            0            0            0
Hold WNS                      +2.6 ps      +13.2 ps     -3.7 ps      passed
============================= ============ ============ ============ ============

route-05 had 52,447 cells (7,850 um2 without fill, decap and taps), a
utilization of 49.7% and 1.8% SLVT, with 9 gcell edges over their adjusted
capacity after global routing, all with free tracks. One ECO round on it
(hold margin 5 ps) resized 264 cells, added 71 hold buffers, rerouted 612
nets with no marker and read hold +13.9 ps and setup +41.9 ps afterwards.
