# ==============================================================================
# floorplan_m7_wide.tcl : bad case, M7 supply wires widened to 0.640 um
# ==============================================================================

# Every full-height M7 supply wire is redrawn 0.640 um wide on its own centre
# line, the widest that the deck allows. Counted by width and minimum spacing
# the wires still take under 25% of the tracks; on the track grid, with the
# wide-wire spacing, they take more.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width [expr {round(0.640 * $dbu)}]
set changed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set boxes {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box yMax] - [$box yMin] >= [$die dy]} {
        lappend boxes $box
      }
    }
    foreach box $boxes {
      set layer  [$box getTechLayer]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set y0 [$box yMin]
      set y1 [$box yMax]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer [expr {$centre - $width / 2}] $y0 [expr {$centre + $width / 2}] $y1 STRIPE
      incr changed
    }
  }
}
puts "$changed M7 wires redrawn [expr {$width / double($dbu)}] um wide"
