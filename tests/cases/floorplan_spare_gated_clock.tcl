# ==============================================================================
# floorplan_spare_gated_clock.tcl : bad case, one spare flop behind a gate
# ==============================================================================

# Engine 2's first spare flop is clocked from its engine's clock gate.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {g_engine\\?\[2\\?\][./]u_engine[./]u_clock_gate[./]u_icg$} [$inst getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
  }
}
[[$block findInst spare_engine2_dff_0] findITerm CLK] connect $gated
