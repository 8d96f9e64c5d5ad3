# ==============================================================================
# floorplan_grid_island.tcl : bad case, one VSS shape left floating
# ==============================================================================

# A short VSS wire is drawn on M6 in the south band, where no other M6 shape
# of the grid lies, so it joins nothing.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set wire  [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M6] \
  [expr {100 * $dbu}] [expr {10 * $dbu}] [expr {102 * $dbu}] [expr {10 * $dbu + 288}] STRIPE
