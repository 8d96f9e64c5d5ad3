# ==============================================================================
# eco.tcl : one timing repair round on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc

# Handles and output name
set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set output  $::env(ECO_OUTPUT)

# ---- constraints and parasitics ----------------------------------------------
# Sign-off's own parasitics are used where a sign-off run has left them,
# one file a corner. Otherwise the routed wires are extracted here.
set ::clock_tree_built 1
source $::env(RXC_SDC_FILE)

set spef_read 0
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  foreach {corner kit_corner} {slow SS fast FF} {
    set spef [file join $::env(ECO_SPEF_DIR) $kit_corner.spef]
    if {![file exists $spef]} {
      utl::error FLW 970 "ECO_SPEF_DIR has no $kit_corner.spef"
    }
    read_spef -corner $corner $spef
  }
  set spef_read 1
}

# An extraction reaches the timer only through a SPEF file, read once for
# each corner.
proc rxc_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Own extraction as fallback
define_process_corner -ext_model_index 0 X
if {!$spef_read} {
  rxc_extract $::env(RESULTS_DIR)/${output}_in.spef
}

# Figures before repair
report_worst_slack -max > $reports/${output}_before.rpt
report_tns >> $reports/${output}_before.rpt
report_worst_slack -min >> $reports/${output}_before.rpt

# ---- repair ------------------------------------------------------------------
# Cell positions before repair
set placed [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set placed [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

# Repair on incremental routes
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper

# Cells that repair left alone are locked, so that only new and resized
# cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ---- reroute -----------------------------------------------------------------
# Nets of changed cells
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] $x $y]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}

# Detailed wires removed
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 971 "ECO: $changed cells new, resized or moved; [dict size $nets] nets rerouted"

# Incremental route and fill
global_route -end_incremental
detailed_route -output_drc $reports/${output}_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ---- results -----------------------------------------------------------------
write_db $::env(RESULTS_DIR)/$output.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$output.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/$output.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/$output.v

# Figures after repair
rxc_extract $::env(RESULTS_DIR)/$output.spef
report_worst_slack -max > $reports/${output}_after.rpt
report_tns >> $reports/${output}_after.rpt
report_worst_slack -min >> $reports/${output}_after.rpt
