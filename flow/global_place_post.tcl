# ==============================================================================
# global_place_post.tcl : port buffers kept, then the spare cells
# ==============================================================================

# ---- port buffers ------------------------------------------------------------
# Timing repair removes buffers and inverters that gain it nothing, and those
# on a port net among them. In rxc_1000 of run signoff-17 it left
# s_axis_tvalid on logic with no buffer between, which sign-off's electrical
# check refuses. Global placement may already have replaced a port buffer by
# an inverter, so the one buffer or inverter on each port net is kept
# dont_touch, whatever its name.
set block [ord::get_db_block]
set kept  0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept == 0} {
  utl::error FLW 955 "no port buffer found to keep"
}
utl::info FLW 956 "$kept port buffers and inverters set dont_touch"

# ---- spare cells -------------------------------------------------------------
source [file join [file dirname [info script]] spares.tcl]
