# ==============================================================================
# views_corner.tcl : parasitics and timing model at one corner
# ==============================================================================

# Run settings
set corner   $::env(VIEWS_CORNER)
set mode     $::env(VIEWS_MODE)
set platform $::env(VIEWS_PLATFORM)
set views    $::env(VIEWS_DIR)

# Each run holds one corner, because with two loaded the fast model takes
# the slow clock-to-output.
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_db $::env(VIEWS_ODB)

# ---- parasitics --------------------------------------------------------------
# The trimmed rules hold one model, so both corners get the same RC. The
# first mode of a corner extracts, and the others read its file.
if {$::env(VIEWS_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/rxc_$corner.spef
}
read_spef $views/rxc_$corner.spef

# ---- timing model ------------------------------------------------------------
# The constraints come without set_driving_cell, which the model would
# otherwise add to every arc from the clock port.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(VIEWS_MODEL_SDC)
write_timing_model -library_name rxc_${mode}_$corner -cell_name rxc $views/rxc_${mode}_$corner.lib
