# ==============================================================================
# report_final.tcl : routed timing per corner and cell figures
# ==============================================================================

set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]

# ---- parasitics per corner ---------------------------------------------------
# The final report reads the extracted SPEF once, which leaves the fast
# corner's hold a few ps off. Each corner reads it again here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# ---- timing ------------------------------------------------------------------
set summary $reports/6_timing_corners.rpt
report_tns > $summary
report_tns -min >> $summary
foreach corner {slow fast} {
  foreach {kind delay} {setup max hold min} {
    set handle [open $summary a]
    puts $handle "---- $corner $kind"
    close $handle
    report_checks -corner $corner -path_delay $delay -group_path_count 1 -endpoint_count 1 \
      -format end >> $summary
  }

  # Worst paths
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/6_setup_paths_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 \
    -format full_clock_expanded > $reports/6_hold_paths_$corner.rpt
}

# Skew and electrical checks
report_clock_skew > $reports/6_clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt

# ---- cells -------------------------------------------------------------------
# Utilization counts cells, taps and macros over the core, without fill and
# decap, as the floorplan check does. Cell figures leave the taps out too.
# Spare cells (spare_*) are counted, since they take area and sites.
set dbu        [$block getDbUnitsPerMicron]
set area       0.0
set tap_area   0.0
set macro_area 0.0
set count      0
set slvt       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set size   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $size}]
  } elseif {![regexp {^(FILLER|DECAP)} $name]} {
    set area [expr {$area + $size}]
    incr count
    incr slvt [string match *_SL $name]
  }
}

# Core area
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# Cell report
set handle [open $reports/6_cells.rpt w]
puts $handle [format "cells        %d" $count]
puts $handle [format "cell_area    %.1f um2" $area]
puts $handle [format "macro_area   %.1f um2" $macro_area]
puts $handle [format "utilization  %.1f %%" [expr {100 * ($area + $tap_area + $macro_area) / $core_area}]]
puts $handle [format "slvt_share   %.1f %%" [expr {100.0 * $slvt / $count}]]
close $handle
