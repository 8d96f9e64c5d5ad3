# ==============================================================================
# eco_endpoints.tcl : slack of every endpoint in one mode and corner
# ==============================================================================

# Inputs and table
set corner   $::env(ENDPOINTS_CORNER)
set platform $::env(ENDPOINTS_PLATFORM)
set table    $::env(ENDPOINTS_TABLE)
file mkdir [file dirname $table]
file delete -force $table

# ---- corner libraries --------------------------------------------------------
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib

# Routed design, parasitics and the mode's constraints with the tree
read_db $::env(ENDPOINTS_ODB)
read_spef $::env(ENDPOINTS_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(ENDPOINTS_MODE)
read_sdc $::env(ENDPOINTS_SDC)

# Unannotated nets would be timed on estimates, so none may be left.
set annotation [file rootname $table]_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation

# ---- endpoint slack ----------------------------------------------------------
# Setup at SS, hold at FF, in ps
set check [expr {$corner eq "SS" ? "max" : "min"}]
set out [open $table.new w]
foreach pin [sta::endpoints] {
  puts $out [format "%s\t%.1f" [get_full_name $pin] [sta::endpoint_slack $pin "" $check]]
}
close $out
file rename -force $table.new $table
