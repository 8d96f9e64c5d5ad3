# ==============================================================================
# floorplan_supply_pin_open.tcl : bad case, one VDD pin off its net
# ==============================================================================

# The VDD pin of the first flip-flop found is taken off the VDD net.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "supply pin removed: [$inst getName]/VDD"
    break
  }
}
