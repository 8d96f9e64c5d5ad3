# ==============================================================================
# route_eco.tcl : hold repair on the routed wires, after detailed routing
# ==============================================================================
# Hold is repaired at the tree and at global routing on estimated wires. The
# routed wires can take a few ps of that margin, most on the scan-enable
# paths into the gated engine registers, whose capture clock passes an
# engine's clock gate. This stage extracts the routed wires, and where hold
# at either corner is under RXC_ROUTE_HOLD_MARGIN it repairs hold alone, with
# setup kept, places the new cells beside their loads without moving any
# other cell, and routes the nets that changed. With no such miss the
# database is left as routed.

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set margin  $::env(RXC_ROUTE_HOLD_MARGIN)
set summary $reports/5_route_eco.rpt

# The routed database before any change
write_db $results/5_2_route_drt.odb

# ---- constraints and parasitics ----------------------------------------------
set ::clock_tree_built 1
source $::env(RXC_SDC_FILE)
define_process_corner -ext_model_index 0 X

# scan_mode is static: it is set before a test and never switches while the
# clocks run, and sign-off holds it by case analysis in both modes, so no
# hold path starts at it there. The flow's merged mode leaves it free, and at
# 1000 MHz counts its delay from the core_clk edge before each hclk edge,
# which puts its paths about 0.5 ns under hold in no real mode. This stage
# leaves them out, so that it repairs only misses that a mode has.
set_false_path -hold -from [get_ports scan_mode]

# An extraction reaches the timer through a SPEF file, read for each corner.
proc rxc_route_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Worst hold slack in ps over both corners
proc rxc_worst_hold {} {
  set worst {}
  foreach corner {slow fast} {
    set slack [worst_slack -corner [sta::find_corner $corner] -min]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

rxc_route_extract $results/5_2_route_eco_in.spef
set before_hold [rxc_worst_hold]
set before_setup [worst_slack -max]
set handle [open $summary w]
puts $handle "routed, before repair: worst setup [format %.2f $before_setup] ps, worst hold [format %.2f $before_hold] ps, margin $margin ps"
close $handle
report_checks -path_delay min -group_path_count 10 -format end > $reports/5_route_eco_before.rpt

if {$before_hold >= $margin} {
  set handle [open $summary a]
  puts $handle "no hold under the margin: the database is left as routed"
  close $handle
  utl::info FLW 980 "route ECO: worst hold [format %.2f $before_hold] ps is within the margin; nothing changed"
  return
}

# ---- repair ------------------------------------------------------------------
# Cells and positions before repair
set placed [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set placed [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

# Hold alone, on the routed guides
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose

# Every cell that repair left alone is locked, so legalization moves only the
# new and resized cells.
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
# Nets of new, resized or moved cells lose their wires and are routed again.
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
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/5_route_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
global_connect
check_placement

# ---- figures after repair ----------------------------------------------------
rxc_route_extract $results/5_2_route_eco_out.spef
set after_hold [rxc_worst_hold]
set after_setup [worst_slack -max]
set handle [open $summary a]
puts $handle "repaired: $changed cells new, resized or moved, [dict size $nets] nets routed again"
puts $handle "routed, after repair: worst setup [format %.2f $after_setup] ps, worst hold [format %.2f $after_hold] ps"
close $handle
report_checks -path_delay min -group_path_count 10 -format end > $reports/5_route_eco_after.rpt
utl::info FLW 981 "route ECO: $changed cells changed; hold [format %.2f $before_hold] -> [format %.2f $after_hold] ps, setup [format %.2f $before_setup] -> [format %.2f $after_setup] ps"
