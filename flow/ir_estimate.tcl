# ==============================================================================
# ir_estimate.tcl : static IR drop of the placed or routed grid
# ==============================================================================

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
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw / 1000.0}]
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
    } else {
      set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    }
  }
  if {[llength $taps] == 0} {
    utl::error FLW 985 "no well taps to carry the logic's power"
  }
  set logic_mw $::env(FLOW_LOGIC_MW)
  foreach tap $taps {
    set_pdnsim_inst_power -inst [$tap getName] -power [expr {$logic_mw / 1000.0 / [llength $taps]}]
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
set spread 0
if {!([info exists ::env(FLOW_TREE)] && $::env(FLOW_TREE))} {
  set corner [sta::cmd_corner]
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
    lassign [sta::instance_power $gate $corner] internal switching leakage total
    set sinks {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]] {
      if {[get_property $pin direction] eq "input"} {
        lappend sinks [get_cells -of_objects $pin]
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set_pdnsim_inst_power -inst [get_full_name $gate] -power [expr {$internal + $leakage}]
    set share [expr {$switching / [llength $sinks]}]
    foreach sink $sinks {
      set_pdnsim_inst_power -inst [get_full_name $sink] \
        -power [expr {[lindex [sta::instance_power $sink $corner] 3] + $share}]
    }
    incr spread
  }
}

}

# Power report
report_power > $work/ir_power.rpt

# ---- sources -----------------------------------------------------------------
source [file join [file dirname [info script]] supply_sources.tcl]

# ---- analysis ----------------------------------------------------------------
set lines {}
set worst 0.0
foreach {net volts} [list VDD $supply VSS 0.0] {
  set sources [rxc_sources $net $volts $work/ir_$net.vsrc]
  analyze_power_grid -net $net -vsrc $work/ir_$net.vsrc \
    -voltage_file $work/ir_$net.csv -error_file $work/ir_$net.err

  # Worst node voltage
  set extreme [expr {$net eq "VDD" ? $supply : 0.0}]
  set points  0
  set handle [open $work/ir_$net.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    set volts_at [lindex [split $line ,] end]
    if {![string is double -strict $volts_at]} {
      utl::error FLW 981 "unread line in $work/ir_$net.csv: $line"
    }
    incr points
    set extreme [expr {$net eq "VDD" ? min($extreme, $volts_at) : max($extreme, $volts_at)}]
  }
  close $handle
  if {$points == 0} {
    utl::error FLW 982 "no node voltages in $work/ir_$net.csv"
  }

  # Drop against the supply
  set drop [expr {abs($extreme - ($net eq "VDD" ? $supply : 0.0))}]
  set worst [expr {max($worst, $drop)}]
  lappend lines [format "%-4s sources %3d  worst drop %6.2f mV  %5.2f%% of %.2f V" \
    $net $sources [expr {$drop * 1000}] [expr {100 * $drop / $supply}] $supply]
}

# Report and verdict
set handle [open $report w]
puts $handle "static IR estimate, typical corner, $macros macros at $macro_mw mW,\
  logic at [expr {$floorplan ? $activity : "the workload's activity from [file tail $activity]"}]$gone,\
  $spread clock gates' nets shared out"
foreach line $lines {
  puts $handle $line
}
set verdict [expr {100 * $worst / $supply <= $limit_pct ? "within" : "over"}]
puts $handle [format "worst %.2f mV, %s the %.0f%% limit (%.1f mV)" \
  [expr {$worst * 1000}] $verdict $limit_pct [expr {$limit_pct * $supply * 10}]]
close $handle
puts [exec cat $report]
if {$verdict eq "over"} {
  exit 1
}
