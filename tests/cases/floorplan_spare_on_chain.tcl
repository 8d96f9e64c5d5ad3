# ==============================================================================
# floorplan_spare_on_chain.tcl : bad case, one spare flop on a chain
# ==============================================================================

# A copy of the chain file lists engine 3's first spare flop at the end of
# chain 3, and the check reads the copy.
set source_handle [open $::env(FLOW_CHAINS)]
set lines [split [string trimright [read $source_handle] \n] \n]
close $source_handle
set last 0
foreach line $lines {
  lassign [split $line " "] chain position
  if {$chain eq "3"} {
    set last [expr {max($last, $position)}]
  }
}
set copy [file join $::env(FLOW_REPORT_DIR) scan_chains_spare_on_chain.txt]
set copy_handle [open $copy w]
foreach line $lines {
  puts $copy_handle $line
  lassign [split $line " "] chain position
  if {$chain eq "3" && $position == $last} {
    puts $copy_handle "3 [expr {$last + 1}] core_clk spare_engine3_dff_0"
  }
}
close $copy_handle
set ::env(FLOW_CHAINS) $copy
