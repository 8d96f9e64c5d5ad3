# ==============================================================================
# clocks_sram_off_tree.tcl : bad case, one SRAM clock pin left open
# ==============================================================================

# The first action table's clock pin is taken off its tree net.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {u_lookup[./]u_action0[./]u_macro$} [$inst getName]]} {
    [$inst findITerm clk] disconnect
  }
}
