# ==============================================================================
# pins.tcl : every port at its planned position
# ==============================================================================

source [file join [file dirname [info script]] pin_plan.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set top    [expr {[$die yMax] / double($dbu)}]
set ports  [lmap bterm [$block getBTerms] {$bterm getName}]

# The pins of each stream lie at fixed positions from west to east, each bus
# from bit 0 up, centred over the aligner and over the reorder buffer and
# action lookup, so that the parser and the traffic manager can route to
# every instance and either speed grade alike.
foreach item [rxc_edge_plan $ports] {
  lassign $item name edge x
  place_pin -pin_name $name -layer $::rxc_edge_layer -location [list $x [expr {$edge eq "north" ? $top : 0}]] \
    -force_to_die_boundary
}

# West pins are fixed in the order of flow/pin_plan.tcl, so every rebuild
# gives the chip the same positions. The scan ports take the south band, the
# AHB-Lite inputs and outputs lie over the bridge at the west end of the
# macro row, and the clocks and resets sit between them at the strip's
# half height, where the trees leave for the row's centre.
foreach item [rxc_west_plan $ports] {
  lassign $item name group y
  place_pin -pin_name $name -layer $::rxc_west_layer -location [list 0 $y] -force_to_die_boundary
}
