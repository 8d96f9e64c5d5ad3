# ==============================================================================
# floorplan_macro_off_grid.tcl : bad case, one macro off the sites
# ==============================================================================

# Engine 5's bank 0 is moved 0.1 um east, which is off the 0.054 um site
# grid, and 0.1 um up, which is off the rows.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {g_engine\\?\[5\\?\][./]u_engine[./]u_bank0[./]u_macro$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    set step [expr {round(0.1 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $step}] [expr {$y + $step}]
    $inst setPlacementStatus FIRM
  }
}
