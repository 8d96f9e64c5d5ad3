# ==============================================================================
# ir_estimate.tcl : power of each instance for the static IR estimate
# ==============================================================================

# The estimate runs in two sessions. This one reads the layout and the
# workload's activity and writes the layout as DEF with the power of each
# instance; flow/ir_solve.tcl then solves the grid and gives the verdict. The
# grid is solved in OpenROAD, whose solver sign-off also uses, because the
# place-and-route tool's own solver reads up to 1.8 mV higher than it at the
# rail ends beside the macros with the same layout, power, resistances and
# feeds (tools/README.rst, runs/ir-04.rst).

# Inputs and work folder
set platform $::env(FLOW_PLATFORM)
set report   $::env(FLOW_REPORT)
set work     [file dirname $report]
file mkdir $work

# ---- typical corner ----------------------------------------------------------
# The limit is 3% of the typical supply per rail, with every macro at 3 mW in
# all, as the specification states its power.
set supply     0.70
set macro_mw   [expr {[info exists ::env(FLOW_MACRO_MW)] ? $::env(FLOW_MACRO_MW) : 3.0}]
set limit_pct  3.0

# Typical libraries and layout
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_db $::env(FLOW_ODB)

# Propagated clocks after the tree
if {[info exists ::env(FLOW_TREE)] && $::env(FLOW_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# ---- power -------------------------------------------------------------------
# Logic power comes from the workload's switching activity over sign-off's
# traffic window, written by a simulation of the placed netlist. Nets that the
# activity file does not name, such as the clock tree's, take the activity
# that the timer propagates from the clocks and the annotated nets.
set block [ord::get_db_block]
set ::rxc_corner [sta::cmd_corner]

# inst_watts INST gives the timer's power of one instance at the workload's
# activity, in watts.
proc inst_watts {inst} {
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "" || $cell eq "NULL"} {
    utl::error FLW 986 "the timer has no instance [$inst getName]"
  }
  lindex [sta::instance_power $cell $::rxc_corner] 3
}

# Power of each instance in watts, by database instance; macros draw the
# grade's full-rate figure.
array unset watts
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set watts($inst) [expr {$macro_mw / 1000.0}]
    incr macros
  }
}

# At the floorplan no cell is placed yet. The logic's power, a figure of the
# grade's budget, is then drawn evenly through the well taps, which stand in
# every row at a fixed spacing, and the unplaced cells draw nothing.
set floorplan [expr {[info exists ::env(FLOW_FLOORPLAN)] && $::env(FLOW_FLOORPLAN)}]
if {$floorplan} {
  set taps {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    if {[string match TAPCELL* [$master getName]]} {
      lappend taps $inst
    }
  }
  if {[llength $taps] == 0} {
    utl::error FLW 985 "no well taps to carry the logic's power"
  }
  set logic_mw $::env(FLOW_LOGIC_MW)
  foreach tap $taps {
    set watts($tap) [expr {$logic_mw / 1000.0 / [llength $taps]}]
  }
  set activity "a logic budget of $logic_mw mW over [llength $taps] well taps"
  set gone ""
  set spread 0
} else {

# The simulator writes the activity of nets, while the timer's SAIF reader
# matches only pins, so each net's toggle count and time high are given to
# every pin on the net here. Nets of the macros' own models are skipped.
set activity $::env(FLOW_ACTIVITY)
if {![file exists $activity]} {
  utl::error FLW 980 "no activity file $activity"
}

# Activity file read
set period   [get_property [get_clocks core_clk] period]
set duration 0
set stack    {}
set nets     0
set missing  {}
set handle [open $activity]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(DURATION ([0-9]+)\)$} $line -> duration]} {
    continue
  }
  if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
    lappend stack $name
    continue
  }
  if {$line in {(NET (PORT}} {
    lappend stack {}
    continue
  }
  if {$line eq ")"} {
    set stack [lrange $stack 0 end-1]
    continue
  }
  if {![regexp {^\(([^ ()]+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)\)$} \
         $line -> name low high unknown toggles]} {
    continue
  }

  # Nets of this scope only
  if {[join [lsearch -all -inline -not $stack {}] /] ne $::env(FLOW_ACTIVITY_SCOPE)} {
    continue
  }
  set name  [string map {\\[ [ \\] ] \\. . \\/ /} $name]
  set query [string map {[ \\[ ] \\]} $name]
  set net   [get_nets -quiet $query]
  if {[llength $net] != 1} {
    lappend missing $name
    continue
  }

  # Duty and toggle rate
  set duty [expr {($high + 0.5 * $unknown) / double($duration)}]
  set rate [expr {$toggles * $period / double($duration)}]
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -activity $rate -duty $duty -clock core_clk
  }
  set port [get_ports -quiet $query]
  if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -activity $rate -duty $duty -clock core_clk
  }
  incr nets
}
close $handle
if {$duration == 0 || $nets == 0} {
  utl::error FLW 983 "$activity holds no duration or no net of $::env(FLOW_ACTIVITY_SCOPE)"
}

# After the tree, the repairs have removed some nets of the placed netlist.
# Their former pins take the activity that the timer propagates.
set gone ""
if {[llength $missing] > 0} {
  if {!([info exists ::env(FLOW_TREE)] && $::env(FLOW_TREE))} {
    utl::error FLW 984 "[llength $missing] nets of $activity are not in the design, such as [lindex $missing 0]"
  }
  set gone ", [llength $missing] of [expr {$nets + [llength $missing]}] nets gone since placement"
}
puts "activity of $nets nets over [expr {$duration / 1000.0}] ns from $activity"

# Before the tree, each clock gate drives all its registers' clock pins, so
# the switching power of that whole net would be drawn from one cell. The tree
# puts it into leaf buffers beside the registers, so here it is shared out
# evenly over the gate's sinks.
# Every other instance draws the timer's power.
foreach inst [$block getInsts] {
  if {![info exists watts($inst)]} {
    set watts($inst) [inst_watts $inst]
  }
}

set spread 0
if {!([info exists ::env(FLOW_TREE)] && $::env(FLOW_TREE))} {
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
    lassign [sta::instance_power $gate $::rxc_corner] internal switching leakage total
    set sinks {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]] {
      if {[get_property $pin direction] eq "input"} {
        lappend sinks [get_cells -of_objects $pin]
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set watts([sta::sta_to_db_inst $gate]) [expr {$internal + $leakage}]
    set share [expr {$switching / [llength $sinks]}]
    foreach sink $sinks {
      set sink_inst [sta::sta_to_db_inst $sink]
      set watts($sink_inst) [expr {$watts($sink_inst) + $share}]
    }
    incr spread
  }
}

}

# Power report
report_power > $work/ir_power.rpt

# ---- hand-over to the grid solve ------------------------------------------------
# The layout as DEF, one line of power for each instance that draws any, with
# the name as the database holds it less its escapes, and the report's first
# line.
write_def $work/ir_layout.def
set handle [open $work/ir_power.txt w]
set total 0.0
set count 0
foreach inst [$block getInsts] {
  if {[info exists watts($inst)] && $watts($inst) > 0} {
    puts $handle "[string map {\\ {}} [$inst getName]] $watts($inst)"
    set total [expr {$total + $watts($inst)}]
    incr count
  }
}
close $handle
if {$count == 0} {
  utl::error FLW 987 "no instance draws power"
}
set handle [open $work/ir_header.txt w]
puts $handle "static IR estimate, typical corner, $macros macros at $macro_mw mW,\
  logic at [expr {$floorplan ? $activity : "the workload's activity from [file tail $activity]"}]$gone,\
  $spread clock gates' nets shared out, [format %.2f [expr {$total * 1000}]] mW over $count instances"
close $handle
puts "power of $count instances, [format %.2f [expr {$total * 1000}]] mW, written to $work/ir_power.txt"
