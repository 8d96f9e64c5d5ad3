# ==============================================================================
# floorplan_macro_outside.tcl : bad case, one macro past the core
# ==============================================================================

# Engine 0's bank 0 is moved to the die's west edge, into the core margin.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {g_engine\\?\[0\\?\][./]u_engine[./]u_bank0[./]u_macro$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation 0 $y
    $inst setPlacementStatus FIRM
  }
}
