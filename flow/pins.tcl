# ==============================================================================
# pins.tcl : ports by edge, centred over their logic
# ==============================================================================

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

# Bus order, bit 0 first
proc rxc_bit_order {a b} {
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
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

# West edge ports
set west {}
foreach pattern {ahb_* scan_* core_clk core_rst_n hclk hrst_n} {
  set west [concat $west [rxc_ports $pattern]]
}
set_io_pin_constraint -pin_names $west -region left:*
