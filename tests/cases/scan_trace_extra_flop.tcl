# ==============================================================================
# scan_trace_extra_flop.tcl : bad case, one scan flop outside every chain
# ==============================================================================

# A copy of the first scan flop found shares its clock and scan enable, and
# its SI pin is left open.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set extra [odb::dbInst_create $block [$inst getMaster] extra_scan_flop]
    foreach pin {CLK SE} {
      [$extra findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    puts "scan flop added: extra_scan_flop beside [$inst getName]"
    break
  }
}
