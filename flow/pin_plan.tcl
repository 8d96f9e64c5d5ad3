# ==============================================================================
# pin_plan.tcl : pin groups on every edge and their order
# ==============================================================================

# West pins are M4 shapes at fixed heights. Each group runs from south to
# north, each bus from bit 0 up, with its first pin on an M4 track
# (0.012 + k x 0.048 um).
set ::rxc_west_layer M4

# Groups: label, first pin centre (um), pitch (um), ports in order
set ::rxc_west_groups {
  scan    2.028  0.384 {scan_en scan_mode scan_in[*] scan_out[*]}
  ahb_in  23.244 0.384 {ahb_hsel ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_haddr[*] ahb_hwdata[*]}
  clocks  45.516 0.768 {hrst_n hclk core_clk core_rst_n}
  ahb_out 48.972 0.384 {ahb_hreadyout ahb_hresp ahb_hrdata[*]}
}

# North and south pins are M5 shapes at fixed positions, each bus from bit 0
# up and west to east, four M5 tracks apart. The first centres are those that
# the pin placer gave releases 1.0 and 1.1 in the centred regions, so both
# speed grades keep the pins of release 1.1.
set ::rxc_edge_layer M5
set ::rxc_edge_groups {
  north 180.060 0.192 {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tready s_axis_tuser[*] s_axis_tvalid}
  south 203.868 0.192 {m_axis_tdata[*] m_axis_tready m_axis_tvalid}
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

# Ports of a group in order, from the port names given. NAME[*] stands for
# every bit of bus NAME, bit 0 first.
proc rxc_plan_ports {patterns ports} {
  set ordered {}
  foreach pattern $patterns {
    if {[regexp {^(.*)\[\*\]$} $pattern -> base]} {
      set bits {}
      foreach port $ports {
        if {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\[0-9\]+)\\\]\$" $port -> bit]} {
          lappend bits [list $bit $port]
        }
      }
      foreach item [lsort -integer -index 0 $bits] {
        lappend ordered [lindex $item 1]
      }
    } elseif {$pattern in $ports} {
      lappend ordered $pattern
    }
  }
  return $ordered
}

# Planned west pins: name, group and height (um), south to north
proc rxc_west_plan {ports} {
  set plan {}
  foreach {label first pitch patterns} $::rxc_west_groups {
    set y $first
    foreach port [rxc_plan_ports $patterns $ports] {
      lappend plan [list $port $label [format %.3f $y]]
      set y [expr {$y + $pitch}]
    }
  }
  return $plan
}

# Planned north and south pins: name, edge and centre x (um), west to east
proc rxc_edge_plan {ports} {
  set plan {}
  foreach {edge first pitch patterns} $::rxc_edge_groups {
    set x $first
    foreach port [rxc_plan_ports $patterns $ports] {
      lappend plan [list $port $edge [format %.3f $x]]
      set x [expr {$x + $pitch}]
    }
  }
  return $plan
}
