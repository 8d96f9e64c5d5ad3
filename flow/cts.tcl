# ==============================================================================
# cts.tcl : clock tree preparation
# ==============================================================================

# ---- wire model --------------------------------------------------------------
# The tree routes on M4 to M7 (MIN_CLK_ROUTING_LAYER). The platform's clock
# estimate of about 51 ohm/um lies above every one of those layers (M5 has
# 19 ohm/um), which overbuilds the tree.
set_wire_rc -clock -layer M5

# ---- macro clock pins --------------------------------------------------------
# The tree builder balances SRAMs on a tree of their own, which clocks them
# well ahead of the registers beside them and costs hold buffers at every
# SRAM input. Their clock pins leave the net here and are hung on the leaf
# nets of the register tree after the tree is built (cts_post.tcl).
set ::rxc_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 960 "macro [$inst getName] has no clock net"
  }
  lappend ::rxc_macro_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 961 "clock pins of [expr {[llength $::rxc_macro_clocks] / 2}] macros taken off the clock nets"
