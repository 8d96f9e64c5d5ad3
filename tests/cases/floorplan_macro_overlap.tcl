# ==============================================================================
# floorplan_macro_overlap.tcl : bad case, two macros overlapping
# ==============================================================================

# The second action macro is moved onto the first, a row of sites east of
# its origin. The floorplan check must refuse this database.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {u_lookup[./]u_action([01])[./]u_macro$} [$inst getName]  -> half]} {
    set action($half) $inst
  }
}
lassign [$action(0) getLocation] x y
set site [[[lindex [$block getRows] 0] getSite] getWidth]
$action(1) setPlacementStatus PLACED
$action(1) setLocation [expr {$x + 20 * $site}] $y
$action(1) setPlacementStatus FIRM
