# ==============================================================================
# ir_solve.tcl : static IR drop of the grid from the estimate's power
# ==============================================================================

# Second session of the IR estimate, run in OpenROAD. It reads the layout and
# the power of each instance that flow/ir_estimate.tcl wrote, feeds each net
# at the ends of its M7 wires as the chip does, and gives the worst drop of
# each rail against 3% of the typical supply.

# Inputs and work folder
set platform $::env(FLOW_PLATFORM)
set report   $::env(FLOW_REPORT)
set work     [file dirname $report]
set supply    0.70
set limit_pct 3.0

# ---- layout ------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x64.lef fakeram7_256x34.lef} {
  read_lef $platform/lef/$lef
}
read_def $work/ir_layout.def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ---- resistances -------------------------------------------------------------
# The technology LEF holds none, so they come from the platform's RC settings:
# a metal's resistance per micron at its minimum width, in kilo-ohms, times
# that width gives ohms a square, and a via's figure is kilo-ohms a cut.
set handle [open $platform/setRC.tcl]
set layers 0
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm_um]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "setRC.tcl names a layer $name that the technology LEF does not have"
    }
    $layer setResistance [expr {$kohm_um * 1000.0 * [$layer getWidth] / double($dbu)}]
    incr layers
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "setRC.tcl names a via layer $name that the technology LEF does not have"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr layers
  }
}
close $handle

# Every layer that the grid uses must have a resistance.
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
  if {!([[$tech findLayer $name] getResistance] > 0)} {
    error "layer $name has no resistance after $platform/setRC.tcl ($layers lines read)"
  }
}

# ---- power -------------------------------------------------------------------
# Names in the power file are the database's less their escapes.
array unset by_name
foreach inst [$block getInsts] {
  set by_name([string map {\\ {}} [$inst getName]]) $inst
}
set handle [open $work/ir_power.txt]
set total 0.0
set count 0
while {[gets $handle line] >= 0} {
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    error "unread line in $work/ir_power.txt: $line"
  }
  lassign $line name watts
  if {![info exists by_name($name)]} {
    error "the layout has no instance $name of $work/ir_power.txt"
  }
  set_pdnsim_inst_power -inst [$by_name($name) getName] -power $watts
  set total [expr {$total + $watts}]
  incr count
}
close $handle
if {$count == 0} {
  error "no power in $work/ir_power.txt"
}
puts [format "power of %d instances, %.2f mW" $count [expr {$total * 1000}]]

# ---- feeds -------------------------------------------------------------------
# rxc_feed NET replaces the net's block pins by plain wires of the same shapes,
# so that the solver does not feed the net over them, and gives the net one pin
# with a square the width of the wire at each end of every full-height M7
# wire. Returns the count of squares.
proc rxc_feed {net_name} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set net   [$block findNet $net_name]
  set wires [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wires [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_feed]
  }
  set pin   [odb::dbBPin_create $port]
  set count 0
  foreach swire [$net getSWires] {
    if {$swire eq $wires} {
      continue
    }
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"
          || [$box yMax] - [$box yMin] < [$die dy]} {
        continue
      }
      set width [expr {[$box xMax] - [$box xMin]}]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $width}]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [expr {[$box yMax] - $width}] [$box xMax] [$box yMax]
      incr count 2
    }
  }
  $pin setPlacementStatus FIRM
  return $count
}

# ---- analysis ----------------------------------------------------------------
set lines {}
set worst 0.0
foreach {net volts} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set sources [rxc_feed $net]
  if {$sources == 0} {
    error "no full-height M7 wire of $net to feed"
  }
  file delete -force $work/ir_$net.csv
  analyze_power_grid -net $net -voltage_file $work/ir_$net.csv -error_file $work/ir_$net.err

  # Worst node voltage
  set extreme [expr {$net eq "VDD" ? $supply : 0.0}]
  set points  0
  set handle [open $work/ir_$net.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    set volts_at [lindex [split $line ,] end]
    if {![string is double -strict $volts_at]} {
      error "unread line in $work/ir_$net.csv: $line"
    }
    incr points
    set extreme [expr {$net eq "VDD" ? min($extreme, $volts_at) : max($extreme, $volts_at)}]
  }
  close $handle
  if {$points == 0} {
    error "no node voltages in $work/ir_$net.csv"
  }

  # Drop against the supply
  set drop [expr {abs($extreme - ($net eq "VDD" ? $supply : 0.0))}]
  set worst [expr {max($worst, $drop)}]
  lappend lines [format "%-4s sources %3d  worst drop %6.2f mV  %5.2f%% of %.2f V" \
    $net $sources [expr {$drop * 1000}] [expr {100 * $drop / $supply}] $supply]
}

# Report and verdict
set handle [open $work/ir_header.txt]
set header [string trim [read $handle]]
close $handle
set handle [open $report w]
puts $handle $header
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
