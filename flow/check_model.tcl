# ==============================================================================
# check_model.tcl : Liberty model against the block's own timing
# ==============================================================================

# Run settings
set step      $::env(MODEL_STEP)
set corner    $::env(MODEL_CORNER)
set mode      $::env(MODEL_MODE)
set views     $::env(MODEL_VIEWS)
set work      $::env(MODEL_WORK)
set slews     $::env(MODEL_SLEWS_PS)
set loads     $::env(MODEL_LOADS_FF)
set tolerance $::env(MODEL_TOLERANCE_PS)
set level     $::env(MODEL_NAME)
set period    $::env(MODEL_CORE_PERIOD_PS)
set figures   $work/block_${mode}_$corner.txt
source [file join [file dirname [info script]] pulse_widths.tcl]

# ---- design ------------------------------------------------------------------
if {$step eq "block"} {
  set platform $::env(MODEL_PLATFORM)
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
  read_verilog $views/$level.v
  link_design rxc
  read_spef $views/${level}_$corner.spef
} else {
  set model $::env(MODEL_LIB)
  if {![file isfile $model] || ![file isfile $figures]} {
    puts "FAIL  model $model or block figures $figures missing"
    exit 1
  }
  read_liberty $model
  read_verilog $work/rxc_wrapper.v
  link_design rxc_wrapper
}

# ---- comparison constraints --------------------------------------------------
# The same in the block and model runs: the mode's clocks and case analysis,
# the block's derates, one slew at every input and one load at every output,
# no uncertainty and no port delay but those that each measurement sets.
# The model carries the clock tree, so its clocks need no latency.
set shift [expr {$mode eq "shift"}]
create_clock -name core_clk -period [expr {$shift ? 10000 : $period}] [get_ports core_clk]
create_clock -name hclk     -period [expr {$shift ? 10000 : 2500}] [get_ports hclk]
set_propagated_clock [all_clocks]
if {$shift} {
  set_case_analysis 1 [get_ports scan_mode]
} else {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Ports by kind
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_full_name [get_property $clock sources]]
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs [get_full_name $port]
  }
}
set outputs [lmap port [all_outputs] {get_full_name $port}]
set input_ports [get_ports $inputs]

# ---- figures -----------------------------------------------------------------
# Each figure is kept by port, clock (or the input of a combinational arc),
# arc, edge, input slew and output load.
set found [dict create]
proc keep {port clock arc edge slew load value} {
  if {$value ne "none"} {
    dict set ::found [list $port $clock $arc $edge] [list $slew $load] $value
  }
}

# input_figure PORT CLOCK KIND EDGE gives in ps the setup or hold that an
# input needs against the clock edge at the clock pin, for data that changes
# with EDGE (rise or fall), or none where no check is timed. The port's input
# delay must be 0 against the clock. A setup figure is the period less the
# slack, so that a bound of other than one period counts as a setup time
# that gives the same slack.
proc input_figure {port clock kind edge} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]
  if {![llength $ends]} {
    return none
  }
  set slack [get_property $ends slack]
  expr {$kind eq "setup" ? [get_property [get_clocks $clock] period] - $slack : -$slack}
}

# output_figure PORT CLOCK KIND EDGE gives in ps the latest (max) or earliest
# (min) arrival of EDGE at an output, launched by the clock, or none. The
# port's output delay must be set against the clock.
proc output_figure {port clock kind edge} {
  set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $kind]
  if {![llength $ends]} {
    return none
  }
  get_property $ends arrival
}

# Clock tree delay: earliest and latest arrival at the clock pins of
# registers and macros, with the insertion delay that a model states
proc tree_delays {slew} {
  foreach line [split [report_text report_clock_latency -include_internal_latency] \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> } $line -> edge]} continue
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late]} {
      keep $clock $clock tree_min $edge $slew - $early
      keep $clock $clock tree_max $edge $slew - $late
    }
  }
}

# Least period that the period checks of each clock's pins allow
proc least_periods {} {
  set periods [dict create]
  foreach line [split [report_text report_check_types -min_period -max_count 1000000] \n] {
    if {![regexp {^(\S+)\s+-?[\d.]+\s+(-?[\d.]+)\s+-?[\d.]+ \(} $line -> pin least]} continue
    foreach clock [get_property [get_pins $pin] clocks] {
      set name [get_name $clock]
      if {![dict exists $periods $name] || $least > [dict get $periods $name]} {
        dict set periods $name $least
      }
    }
  }
  return $periods
}

# ---- clock tree delays -------------------------------------------------------
# A model states the insertion delay without derates, so it is compared first.
foreach slew $slews {
  set_input_transition $slew [all_inputs]
  tree_delays $slew
}

# ---- derates -----------------------------------------------------------------
# Derates as in constraints/rxc.sdc. The model's checks already carry them,
# and its delay arcs take them as any cell's do.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
foreach macro {fakeram_256x64 fakeram7_256x34} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late  1.10 -cell_delay $cells
  }
}

# ---- delay arcs --------------------------------------------------------------
# Clock to output, output slew and combinational arcs are delays, which no
# exception changes, so they are timed before the exceptions are applied.
foreach slew $slews {
  set_input_transition $slew [all_inputs]
  foreach load $loads {
    set_load $load [all_outputs]

    # Clock to output and output slew
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set_output_delay 0 -clock $clock [all_outputs]
      foreach port $outputs {
        foreach edge {rise fall} {
          set latest [output_figure $port $name max $edge]
          keep $port $name max $edge $slew $load $latest
          keep $port $name min $edge $slew $load [output_figure $port $name min $edge]
          if {$latest ne "none"} {
            keep $port $name slew $edge $slew $load [get_property [get_ports $port] slew_max_$edge]
          }
        }
      }
      unset_output_delay -clock $clock [all_outputs]
    }

    # Combinational arcs from inputs to outputs
    set clock [lindex [all_clocks] 0]
    set_input_delay  0 -clock $clock $input_ports
    set_output_delay 0 -clock $clock [all_outputs]
    set pairs {}
    foreach end [find_timing_paths -from $input_ports -to [all_outputs] -path_delay min_max \
                   -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
      lappend pairs [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    foreach pair [lsort -unique $pairs] {
      lassign $pair from to
      foreach kind {max min} {
        foreach edge {rise fall} {
          set ends [find_timing_paths -from [get_ports $from] -${edge}_to [get_ports $to] -path_delay $kind]
          if {[llength $ends]} {
            keep $to $from through_$kind $edge $slew $load [get_property $ends arrival]
          }
        }
      }
    }
    unset_input_delay  -clock $clock $input_ports
    unset_output_delay -clock $clock [all_outputs]
  }
}

# ---- check arcs --------------------------------------------------------------
# The block takes every path exception of its constraints view, and the
# model must give the same checks from its arcs alone.
if {$step eq "block"} {
  set names {set_max_delay set_min_delay set_false_path set_multicycle_path}
  set handle [open $views/${level}_$mode.sdc]
  set command ""
  set applied 0
  foreach line [split [read $handle] \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[lindex [regexp -inline {^\s*(\S+)} $command] 1] in $names} {
      uplevel #0 $command
      incr applied
    }
    set command ""
  }
  close $handle
  puts "$applied exceptions of ${level}_$mode.sdc applied to the block"

  # Setup uncertainty of the view, for the least period
  set handle [open $views/${level}_$mode.sdc]
  set uncertainty [dict create]
  foreach {- value clock} [regexp -all -inline -line {^set_clock_uncertainty -setup (\S+) (\S+)$} [read $handle]] {
    dict set uncertainty $clock $value
  }
  close $handle
}

foreach slew $slews {
  set_input_transition $slew [all_inputs]

  # Setup and hold of every input against every clock
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set_input_delay 0 -clock $clock $input_ports
    foreach port $inputs {
      foreach arc {setup hold} {
        foreach edge {rise fall} {
          keep $port $name $arc $edge $slew - [input_figure $port $name $arc $edge]
        }
      }
    }
    unset_input_delay -clock $clock $input_ports
  }

  # Pulse widths
  dict for {clock levels} [pulse_widths] {
    dict for {level width} $levels {
      keep $clock $clock pulse $level $slew - $width
    }
  }

  # Least period. The model's holds the block's setup uncertainty, because
  # the chip cannot add its own to the paths inside the block.
  set periods [least_periods]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$step eq "block"} {
      set_clock_uncertainty -setup [dict get $uncertainty $name] $clock
      if {![regexp "$name period_min = (\\S+)" [report_text report_clock_min_period -clocks $clock] -> least]} {
        error "no least period of $name"
      }
      set_clock_uncertainty -setup 0 $clock
      if {![dict exists $periods $name] || $least > [dict get $periods $name]} {
        dict set periods $name $least
      }
    }
    if {[dict exists $periods $name]} {
      keep $name $name period - $slew - [dict get $periods $name]
    }
  }
}

# ---- block -------------------------------------------------------------------
if {$step eq "block"} {

  # Model wrapper with block ports
  set buses [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      set top [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index) : $index}]
      dict set buses $base [list $direction $top]
    } else {
      dict set buses $name [list $direction -1]
    }
  }
  set handle [open $work/rxc_wrapper.v w]
  puts $handle "module rxc_wrapper ([join [dict keys $buses] {, }]);"
  dict for {name info} $buses {
    lassign $info direction top
    puts $handle "  $direction [expr {$top < 0 ? "" : "\[$top:0\] "}]$name;"
  }
  puts $handle "  rxc u_model ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle

  set handle [open $figures w]
  puts $handle $found
  close $handle
  puts "block figures of [dict size $found] arcs written to $figures"
  exit 0
}

# ---- model -------------------------------------------------------------------
# Arcs that the model file holds, by the groups of each pin
set held [dict create]
set handle [open $model]
foreach line [split [read $handle] \n] {
  if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {^      timing\(\) \{} $line]} {
    set related $pin
    set type ""
    set early 0
    set tables {}
    continue
  }
  regexp {^        related_pin : "([^"]+)";} $line -> related
  regexp {^        timing_type : (\w+);} $line -> type
  if {[regexp {^        sdf_cond } $line]} {
    set early 1
  }
  if {[regexp {^        (\w+)\(} $line -> table]} {
    lappend tables $table
  }
  if {![regexp {^      \}$} $line]} continue

  # Group closed
  switch $type {
    setup_rising        { set arcs {setup {rise_constraint rise fall_constraint fall}} }
    hold_rising         { set arcs {hold {rise_constraint rise fall_constraint fall}} }
    min_clock_tree_path { set arcs {tree_min {cell_rise rise cell_fall fall}} }
    max_clock_tree_path { set arcs {tree_max {cell_rise rise cell_fall fall}} }
    min_pulse_width     { set arcs {pulse {rise_constraint high fall_constraint low}} }
    minimum_period      { set arcs {period {rise_constraint -}} }
    rising_edge {
      set arcs [expr {$early ? {min {cell_rise rise cell_fall fall}}
                             : {max {cell_rise rise cell_fall fall} slew {rise_transition rise fall_transition fall}}}]
    }
    combinational {
      set arcs [list through_[expr {$early ? "min" : "max"}] {cell_rise rise cell_fall fall}]
    }
    default             { set arcs [list $type {- -}] }
  }
  foreach {arc edges} $arcs {
    foreach {table edge} $edges {
      if {$table eq "-" || $table in $tables} {
        dict set held [list $pin $related $arc $edge] 1
      }
    }
  }
  set type ""
}
close $handle

# Block figures
set handle [open $figures]
set block [read $handle]
close $handle

# Every arc that either side holds, at every slew and load that either timed
set keys [lsort -unique [concat [dict keys $block] [dict keys $found] [dict keys $held]]]
set rows {}
set failures 0
set compared 0
foreach key $keys {
  set conditions {}
  foreach side [list $block $found] {
    if {[dict exists $side $key]} {
      lappend conditions {*}[dict keys [dict get $side $key]]
    }
  }
  if {![llength $conditions]} {
    set conditions {{- -}}
  }
  foreach condition [lsort -unique $conditions] {
    set values {}
    foreach side [list $block $found] {
      lappend values [expr {[dict exists $side $key $condition] ? [dict get $side $key $condition] : "none"}]
    }
    lassign $values block_value model_value
    if {$block_value eq "none" && $model_value eq "none"} {
      set status FAIL
      set diff "timed on neither side"
    } elseif {$block_value eq "none"} {
      set status FAIL
      set diff "held by the model only"
    } elseif {$model_value eq "none"} {
      set status FAIL
      set diff [expr {[dict exists $held $key] ? "not timed from the model" : "missing from the model"}]
    } else {
      set diff [format %+.1f [expr {$model_value - $block_value}]]
      set status [expr {abs($model_value - $block_value) <= $tolerance ? "PASS" : "FAIL"}]
    }
    incr compared
    if {$status eq "FAIL"} {
      incr failures
    }
    lassign $key port clock arc edge
    lassign $condition slew load
    lappend rows [list $status $port $clock $arc $edge $slew $load $block_value $model_value $diff]
  }
}

# Full table
proc show {value} {
  expr {[string is double -strict $value] ? [format %.1f $value] : $value}
}
set format "%-8s %-5s %-18s %-10s %-10s %-4s %5s %5s %10s %10s  %s"
set handle [open $work/model_${mode}_$corner.rpt w]
puts $handle [format $format "" mode port clock arc edge slew load block model diff]
foreach row $rows {
  lassign $row status port clock arc edge slew load block_value model_value diff
  puts $handle [format $format $status $mode $port $clock $arc $edge $slew $load [show $block_value] [show $model_value] $diff]
}
close $handle

# Failing rows, the first 40
puts [format $format "" mode port clock arc edge slew load block model diff]
set shown 0
foreach row $rows {
  lassign $row status port clock arc edge slew load block_value model_value diff
  if {$status eq "FAIL" && [incr shown] <= 40} {
    puts [format $format $status $mode $port $clock $arc $edge $slew $load [show $block_value] [show $model_value] $diff]
  }
}
if {$shown > 40} {
  puts "... [expr {$shown - 40}] more FAIL rows in $work/model_${mode}_$corner.rpt"
}

# Summary by arc, with the largest difference
set summary [dict create]
foreach row $rows {
  lassign $row status port clock arc edge slew load block_value model_value diff
  dict lappend summary $arc $row
}
dict for {arc arc_rows} $summary {
  set worst ""
  set failed 0
  foreach row $arc_rows {
    lassign $row status port clock - edge slew load - - diff
    if {$status eq "FAIL"} {
      incr failed
    }
    if {[string is double -strict $diff] && ($worst eq "" || abs($diff) > abs([lindex $worst 0]))} {
      set worst [list $diff "$port $clock $edge, $slew ps, $load fF"]
    }
  }
  set arc_count [llength [lsort -unique [lmap row $arc_rows {lrange $row 1 2}]]]
  puts [format "%-8s %-5s %-10s %4d arcs %5d figures, %4d failed, largest difference %s" \
          [expr {$failed ? "FAIL" : "PASS"}] $mode $arc $arc_count [llength $arc_rows] $failed \
          [expr {$worst eq "" ? "none" : "[lindex $worst 0] ps ([lindex $worst 1])"}]]
}

# Overall verdict
if {!$compared} {
  puts "FAIL  no compared arc in $figures"
  exit 1
}
if {$failures} {
  puts "check_model: $failures of $compared figures differ by more than $tolerance ps or are held on one side only, at $corner in $mode"
  exit 1
}
puts "check_model: $compared figures within $tolerance ps at $corner in $mode, slews $slews ps, loads $loads fF"
