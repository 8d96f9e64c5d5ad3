# ==============================================================================
# floorplan_spare_far.tcl : bad case, one spare group far from its unit
# ==============================================================================

# The reorder buffer's spare group is moved 150 um west of its registers.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_rob_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - 150000}] $y
  }
}
