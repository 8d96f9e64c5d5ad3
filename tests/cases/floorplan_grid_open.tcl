# ==============================================================================
# floorplan_grid_open.tcl : bad case, one VDD rail removed
# ==============================================================================

# The M1 and M2 wires of the twentieth VDD rail from the south edge of the
# core are deleted, so the cells along it lose their VDD feed.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rails {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] in {M1 M2} && [$box dx] > 10 * $dbu} {
      lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
set rail_y [lindex [lsort -integer -unique $rails] 19]

set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] in {M1 M2} && \
        ([$box yMin] + [$box yMax]) / 2 == $rail_y} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "VDD rail at [expr {$rail_y / double($dbu)}] um: $removed wires removed"
