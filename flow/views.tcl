# ==============================================================================
# views.tcl : abstract and netlist of the routed block
# ==============================================================================

set platform $::env(VIEWS_PLATFORM)
set views    $::env(VIEWS_DIR)

# Slow libraries and layout
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_db $::env(VIEWS_ODB)

# ---- LEF abstract ------------------------------------------------------------
# Each layer that the block uses is blocked over the whole die outside its
# pins, so the chip routes nothing through the block below M8.
write_abstract_lef -bloat_occupied_layers $views/$::env(VIEWS_NAME).lef

# ---- netlist -----------------------------------------------------------------
# Physical-only cells left out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$::env(VIEWS_NAME).v
