#!/usr/bin/env tclsh
# ==============================================================================
# power_sources.tcl : supply feed points for the IR-drop check
# ==============================================================================

# Outline and M7 pairs, which must match flow/config.mk and flow/pdn.tcl
set die_width   420.0
set die_height  93.333
set strap_pitch 12.0
set pair_pitch  0.80
set first_x     {VDD 3.0 VSS 9.0}

# Points sit half a micron inside the edge, on the wire's centre line.
set edge_inset  0.5

# Power table source lines
foreach {net x0} $first_x {
  puts "sources.$net = \["
  for {set x $x0} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
    set points {}
    foreach wire_x [list $x [expr {$x + $pair_pitch}]] {
      foreach y [list $edge_inset [expr {$die_height - $edge_inset}]] {
        lappend points [format {["M7", %.3f, %.3f]} $wire_x $y]
      }
    }
    puts "  [join $points {, }],"
  }
  puts "\]"
}
