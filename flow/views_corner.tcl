# ==============================================================================
# views_corner.tcl : parasitics and timing model at one corner
# ==============================================================================

# Run settings
set corner   $::env(VIEWS_CORNER)
set mode     $::env(VIEWS_MODE)
set platform $::env(VIEWS_PLATFORM)
set views    $::env(VIEWS_DIR)
set work     $::env(VIEWS_WORK)
set level    $::env(VIEWS_NAME)

# Each run holds one corner, because with two loaded the fast model takes
# the slow clock-to-output.
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_db $::env(VIEWS_ODB)

# ---- parasitics --------------------------------------------------------------
# The trimmed rules hold one model, so both corners get the same RC. The
# first mode of a corner extracts, and the others read its file.
if {$::env(VIEWS_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${level}_$corner.spef
}
read_spef $views/${level}_$corner.spef

# ---- timing model ------------------------------------------------------------
# The constraints come without set_driving_cell, which the model would
# otherwise add to every arc from the clock port.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(VIEWS_MODEL_SDC)
write_timing_model -library_name ${level}_${mode}_$corner -cell_name rxc $work/${level}_${mode}_$corner.written.lib

# ---- input checks ------------------------------------------------------------
# The model writer leaves out exceptions given with -to or -through, counts
# the clock insertion delay on a bound given with -ignore_clock_latency,
# gives setup too little rise with the data slew on long input nets, and
# states pulse widths without clock reconvergence pessimism removal. The
# setup, hold and pulse width arcs are therefore timed here under the
# block's own constraints at the points of Liberty tables, and
# flow/model_checks.py puts them into the model in place of the writer's.
source [file join [file dirname [info script]] pulse_widths.tcl]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}

# Port arcs carry no uncertainty and no port delay but the one measured.
# Paths from inputs to outputs are combinational arcs, which the writer
# keeps, and paths between the clocks belong to no port arc.
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold  0 $clock
  unset_input_delay  -clock $clock $inputs
  unset_output_delay -clock $clock [all_outputs]
  foreach other [all_clocks] {
    if {$other ne $clock} {
      set_false_path -from $clock -to $other
    }
  }
}

# slack_figure PORT CLOCK KIND EDGE reads a setup or hold figure from the
# port's own slack, which then holds only the paths to that clock's
# registers. The model check takes the same figure from the port's paths,
# which is ten times slower.
proc slack_figure {port clock kind edge} {
  set slack [get_property [get_ports $port] slack_[expr {$kind eq "setup" ? "max" : "min"}]_$edge]
  if {abs($slack) > 1e20} {
    return none
  }
  expr {$kind eq "setup" ? [get_property [get_clocks $clock] period] - $slack : -$slack}
}

# Clock slew by row, data slew by column
set slews [list 0 5 10 20 40 80 160 320]
array unset table
foreach clock [all_clocks] {
  set name [get_name $clock]
  set_input_delay 0 -clock $clock $inputs
  foreach clock_slew $slews {
    set_input_transition $clock_slew [get_property $clock sources]
    foreach data_slew $slews {
      set_input_transition $data_slew $inputs
      foreach port $inputs {
        set port [get_full_name $port]
        foreach kind {setup hold} {
          foreach edge {rise fall} {
            lappend table([list $port $name $kind $edge]) [slack_figure $port $name $kind $edge]
          }
        }
      }
    }
  }
  unset_input_delay -clock $clock $inputs
}

# Pulse widths by clock slew
foreach clock_slew $slews {
  set_input_transition $clock_slew [get_ports $clock_ports]
  set widths [pulse_widths]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach level {high low} {
      if {![dict exists $widths $name $level]} {
        error "no $level pulse width check on the pins of $name"
      }
      lappend table([list $name $name pulse $level]) [dict get $widths $name $level]
    }
  }
}

# Figures for the model
set handle [open $work/checks_${mode}_$corner.txt w]
puts $handle [join [list index {*}$slews]]
foreach key [lsort [array names table]] {
  puts $handle [join [concat $key $table($key)]]
}
close $handle
