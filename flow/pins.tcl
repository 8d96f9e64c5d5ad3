# ==============================================================================
# pins.tcl : ports by edge, centred over their logic
# ==============================================================================

source [file join [file dirname [info script]] pin_plan.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# North and south pins sit four M5 tracks apart (PLACE_PINS_ARGS), centred
# over the aligner and over the reorder buffer and action lookup, which both
# lie at the centre. Each region holds just its pins, so they fill it.
set spacing [expr {4 * 0.048}]

# Ports by name pattern
proc rxc_ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# The pins of each stream lie in a fixed order from west to east, each bus
# from bit 0 up, so that the parser and the traffic manager can route to
# every instance alike.
foreach {edge pattern} {top s_axis_* bottom m_axis_*} {
  set names [lsort -command rxc_bit_order [rxc_ports $pattern]]
  set span  [expr {([llength $names] + 2) * $spacing}]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge \
    [expr {$centre - $span / 2}] [expr {$centre + $span / 2}]]
  set_io_pin_constraint -pin_names $names -group -order
}

# West pins are fixed in the order of flow/pin_plan.tcl, so every rebuild
# gives the chip the same positions. The scan ports take the south band, the
# AHB-Lite inputs and outputs lie over the bridge at the west end of the
# macro row, and the clocks and resets sit between them at the strip's
# half height, where the trees leave for the row's centre.
set ports [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
foreach item [rxc_west_plan $ports] {
  lassign $item name group y
  place_pin -pin_name $name -layer $::rxc_west_layer -location [list 0 $y] -force_to_die_boundary
}
