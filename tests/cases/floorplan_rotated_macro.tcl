# ==============================================================================
# floorplan_rotated_macro.tcl : bad case, one bank turned
# ==============================================================================

# Engine 2's bank 1 is mirrored so that its pins face away from the channel.
# The floorplan check must refuse this database.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {g_engine\\?\[2\\?\][./]u_engine[./]u_bank1[./]u_macro$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}
