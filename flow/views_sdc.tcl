# ==============================================================================
# views_sdc.tcl : constraints of one mode written from the routed block
# ==============================================================================

set platform $::env(VIEWS_PLATFORM)
set mode     $::env(VIEWS_MODE)

# Slow libraries, layout, parasitics
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The file needs none of the procedures that the source constraints call,
# and its port delays count from the reference pins that those procedures
# chose on this layout. Each run holds one mode, because the modes' clocks
# share their names.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(VIEWS_SDC)
write_sdc $::env(VIEWS_DIR)/$::env(VIEWS_NAME)_$mode.sdc
