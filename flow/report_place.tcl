# ==============================================================================
# report_place.tcl : placed design DEF and timing summary
# ==============================================================================

set reports $::env(REPORTS_DIR)

# Buffers from scan, port buffering and repair still have open supply pins.
global_connect
write_def $::env(RESULTS_DIR)/3_place.def

# Equivalence netlist without taps
set taps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend taps [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $taps] $::env(RESULTS_DIR)/3_place.v

# ---- constraints -------------------------------------------------------------
check_setup -verbose > $reports/3_check_setup.rpt
report_checks -unconstrained -format end -group_path_count 20 > $reports/3_unconstrained.rpt

# ---- timing ------------------------------------------------------------------
report_worst_slack -max > $reports/3_timing_summary.rpt
report_tns >> $reports/3_timing_summary.rpt
report_worst_slack -min >> $reports/3_timing_summary.rpt

# Worst paths and endpoints
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/3_setup_paths.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/3_setup_ends.rpt
report_checks -path_delay min -group_path_count 5 > $reports/3_hold_paths.rpt
report_design_area > $reports/3_area.rpt
