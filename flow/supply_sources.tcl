# ==============================================================================
# supply_sources.tcl : feed points at the M7 strap ends
# ==============================================================================

# The chip feeds each net at both ends of its M7 wires, on the north and south
# edges. Writes one source line per end and returns the count.
proc rxc_sources {net_name volts file_name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set handle [open $file_name w]
  set count 0

  # Full-height M7 wires
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box dy] < [$die dy]} {
        continue
      }
      set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set size [expr {[$box dx] / double($dbu)}]

      # North and south ends
      foreach y [list [expr {[$die yMin] / double($dbu) + $size / 2}] \
                      [expr {[$die yMax] / double($dbu) - $size / 2}]] {
        puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
        incr count
      }
    }
  }
  close $handle
  return $count
}
