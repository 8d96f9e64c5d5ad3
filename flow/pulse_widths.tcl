# ==============================================================================
# pulse_widths.tcl : shortest clock pulses that the clock pins allow
# ==============================================================================

# Report text of a command
proc report_text {args} {
  sta::redirect_string_begin
  {*}$args
  sta::redirect_string_end
}

# pulse_widths gives, by clock and level (high or low), the shortest pulse
# at the clock port with which every clock pin of the design meets its pulse
# width check, with clock reconvergence pessimism removed as the timer does.
proc pulse_widths {} {
  set widths [dict create]
  foreach line [split [report_text report_check_types -min_pulse_width -max_count 1000000] \n] {
    if {![regexp {^(\S+) \((high|low)\)\s+\S+\s+\S+\s+(-?[\d.]+)} $line -> pin level slack]} continue
    foreach clock [get_property [get_pins $pin] clocks] {
      set width [expr {[get_property $clock period] / 2.0 - $slack}]
      set key [list [get_name $clock] $level]
      if {![dict exists $widths {*}$key] || $width > [dict get $widths {*}$key]} {
        dict set widths {*}$key $width
      }
    }
  }
  return $widths
}
