# ==============================================================================
# ir_estimate.tcl : static IR drop on the placed floorplan
# ==============================================================================

set platform $::env(FLOW_PLATFORM)
set report   $::env(FLOW_REPORT)
set work     [file dirname $report]

# ---- typical corner ----------------------------------------------------------
# The limit is 3% of the typical supply per rail, with every macro at 3 mW.
set supply     0.70
set macro_mw   3.0
set limit_pct  3.0

foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_db $::env(FLOW_ODB)

# After the tree, the constraints propagate the clocks.
if {[info exists ::env(FLOW_TREE)] && $::env(FLOW_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# ---- power -------------------------------------------------------------------
# Logic power from the default activity of 0.1 on inputs and registers.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set_power_activity -input -activity 0.1
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw / 1000.0}]
    incr macros
  }
}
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

  set extreme [expr {$net eq "VDD" ? $supply : 0.0}]
  set handle [open $work/ir_$net.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    set volts_at [lindex [split $line ,] end]
    if {![string is double -strict $volts_at]} {
      continue
    }
    set extreme [expr {$net eq "VDD" ? min($extreme, $volts_at) : max($extreme, $volts_at)}]
  }
  close $handle
  set drop [expr {abs($extreme - ($net eq "VDD" ? $supply : 0.0))}]
  set worst [expr {max($worst, $drop)}]
  lappend lines [format "%-4s sources %3d  worst drop %6.2f mV  %5.2f%% of %.2f V" \
    $net $sources [expr {$drop * 1000}] [expr {100 * $drop / $supply}] $supply]
}

set handle [open $report w]
puts $handle "static IR estimate, typical corner, $macros macros at $macro_mw mW, logic at activity 0.1"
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
