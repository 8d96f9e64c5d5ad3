========================================
place-01: Scan Ports Timed Across Clocks
========================================

The first placement of the synthesized netlist (10,592 flops on 16 chains)
ended with a worst setup slack of -567 ps and a total of -4,664 ns at the slow
corner. Every failing endpoint was a scan enable pin or an AHB output:

.. code-block:: text

   Startpoint: scan_en (input port clocked by hclk)
   Endpoint: u_rob.slot_count[29][4]$_DFFE_PP_
                       1250.0 1250.0 v input external delay
                              1706.2   data arrival time
                              1138.8   data required time
                              -567.4   slack (VIOLATED)

   Startpoint: scan_mode (input port clocked by core_clk)
   Endpoint: ahb_hrdata[4] (output port clocked by hclk)
                              -151.9   slack (VIOLATED)

The constraints give ``scan_en`` and ``scan_mode`` an input delay against both
clocks (``-add_delay``), and the two clocks are not declared apart. In layout
mode this times an hclk launch at 1,250 ps into every core_clk scan enable,
and a core_clk launch through ``scan_mode`` into the AHB outputs. Neither path
exists in the product, because ``scan_mode`` is static and ``scan_en`` is
driven for one domain's shift clock. Placement spent SLVT buffers on the scan
enable tree because of them.

With both ports set false in a scratch run (not in the flow), the same
database had these slacks.

=================================== ============ ==================
Figure                              as placed    scan ports false
=================================== ============ ==================
Setup WNS, slow corner              -567.4 ps    +36.8 ps
Setup TNS                           -4,664 ns    0
Worst functional core_clk endpoint  u_rob (SE)   u_dispatch.slots_used[5]
=================================== ============ ==================

The constraints are not part of the layout flow, so the fix is left to them.
The scan enable delay against hclk must not reach core_clk registers, and the
reverse, and ``scan_mode`` needs no path to the AHB outputs in layout mode.
Until then the figures in runs.csv carry these paths. Hold was not repaired in
this step (-13.8 ps before the clock tree).
