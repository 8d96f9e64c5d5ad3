# ==============================================================================
# ir_estimate.tcl : static IR drop of the placed or routed grid
# ==============================================================================

set platform $::env(FLOW_PLATFORM)
set report   $::env(FLOW_REPORT)
set work     [file dirname $report]

# ---- typical corner ----------------------------------------------------------
# The limit is 3% of the typical supply per rail, with every macro at 3 mW.
set supply     0.70
set macro_mw   [expr {[info exists ::env(FLOW_MACRO_MW)] ? $::env(FLOW_MACRO_MW) : 3.0}]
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
# Logic power from the default activity of 0.1 on inputs and registers, or
# each instance's power from a sign-off power table (FLOW_POWER).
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
set logic_source "logic at activity 0.1"

# The table must be of this very layout. Every instance of the database
# takes its own row, and a row or an instance left over stops the check.
if {[info exists ::env(FLOW_POWER)] && $::env(FLOW_POWER) ne ""} {
  set table [open $::env(FLOW_POWER)]
  gets $table header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    utl::error FLW 960 "$::env(FLOW_POWER) is not a power table by instance"
  }
  set power [dict create]
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {![string is double -strict $total]} {
      utl::error FLW 961 "unread power table line: $line"
    }
    dict set power $name [list $cell $total]
  }
  close $table

  set logic_w   0.0
  set unmatched {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $power $name]} {
      lappend unmatched $name
      continue
    }
    lassign [dict get $power $name] cell total
    dict unset power $name
    if {$cell ne [[$inst getMaster] getName]} {
      lappend unmatched "$name ($cell in the table)"
      continue
    }
    if {[[$inst getMaster] getType] eq "BLOCK" || [string match {FILLER*} $cell] || \
        [string match {DECAP*} $cell] || [string match {TAPCELL*} $cell]} {
      continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $total
    set logic_w [expr {$logic_w + $total}]
  }
  if {[llength $unmatched] > 0 || [dict size $power] > 0} {
    utl::error FLW 962 "power table does not match the layout: [llength $unmatched] instances without a row\
      (such as [lindex $unmatched 0]), [dict size $power] rows without an instance"
  }
  set logic_source [format "logic at %.2f mW from %s" [expr {$logic_w * 1000}] $::env(FLOW_POWER)]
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
puts $handle "static IR estimate, typical corner, $macros macros at $macro_mw mW, $logic_source"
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
