=============================================
route-02: Clean Route, Trunk Rule Not Applied
=============================================

route-02 repeated route-01 with the straps centred between rails and both
fill cells (netlist 2d14b961, 8 threads, seed 1). It reached a GDS with no
router marker, no antenna violation (ASAP7's technology LEF has no antenna
rules, so the check has nothing to find) and no M8, M9, V7 or V8 shape.

Two faults decided the next run. The router could not keep the trunk's
non-default rule. It wrote 4,342.2 um of the wire of 68 nets as taper, where
the rule could not be kept away from pins, and it kept the wires of wide rules
on M4 to M7 at the least width, without the rule's spacing. Its warnings are
kept in ``tools/layout_log.rst``.

The kit's width tables on M4 to M7 allow only the minimum width or five times
it, so a rule at twice the width is routed at the minimum width and loses its
spacing as well. The trunk rule now doubles the spacing alone.

Hold at the fast corner came out at +1.3 ps after routing, against the 10 ps
that repair kept at global routing:

.. code-block:: text

   g_engine[1].u_engine.first_id[6]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  218.80  220.09    1.29 (MET)

Routing took up to 9 ps of hold, so repair now keeps 15 ps.

The figures below were read on the routed database, with the extracted SPEF
read once for each corner.

============================= ============ ============
Figure                        slow (SS)    fast (FF)
============================= ============ ============
Setup WNS                     +68.6 ps     +293.1 ps
Setup TNS                     0            0
Hold WNS                      +9.5 ps      +1.3 ps
============================= ============ ============

The design had 46,336 cells (7,323 um2 without fill, decap and taps), a
utilization of 48.4% and 0.8% SLVT. Global routing ended with 65 gcell edges
over their adjusted capacity, all with free tracks. Sign-off was not run on
this database.
