# ==============================================================================
# scan_trace_open.tcl : bad case, one SI pin left open
# ==============================================================================

# The SI pin of the first scan flop found is taken off its net.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    puts "SI opened: [$inst getName]"
    break
  }
}
