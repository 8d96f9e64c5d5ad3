# ==============================================================================
# eco_functional.tcl : functional patch on a routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# Handles and folders
set reports $::env(REPORTS_DIR)/eco
set results $::env(RESULTS_DIR)
file mkdir $reports

# ------------------------------------------------------------------------------
# Start database in the functional mode
# ------------------------------------------------------------------------------
# The flow's own constraints leave the scan controls free, which times paths
# from scan_mode that sign-off does not, so the patch is timed in func.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_base.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(RXC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Released wires keep sign-off's parasitics, and the router's estimate
# stands in on each net that the patch changes.
foreach {corner file} {slow SS.spef fast FF.spef} {
  set spef [file join $::env(ECO_SPEF_DIR) $file]
  if {![file exists $spef]} {
    utl::error FLW 980 "no sign-off parasitics $spef"
  }
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
# Connectivity of the released layout, for the patch writer
set dump [open $reports/layout.tsv w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $dump "port\t[$bterm getName]\t[$bterm getIoType]\t[expr {$net eq "NULL" ? "" : [$net getName]}]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  puts $dump "inst\t[$inst getName]\t[$master getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      puts $dump "pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]"
    }
  }
}
close $dump

# Cones of the changed registers from the patched netlist
exec python3 $::env(ECO_CONES) \
  --released $::env(ECO_RELEASED_NETLIST) --patched $::env(ECO_PATCHED_NETLIST) \
  --layout $reports/layout.tsv --lef {*}$::env(ECO_LEFS) --sinks {*}$::env(ECO_SINKS) \
  --prefix $::env(ECO_PREFIX) --tcl $reports/patch.tcl --changes $reports/cones.txt >@ stdout 2>@ stderr
source $reports/patch.tcl

# Net of a patch reference: a new net, a layout net, a pin's net or a port's
proc patch_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    new - net {
      set net [$block findNet [lindex $args 0]]
    }
    pin {
      set iterm [[$block findInst [lindex $args 0]] findITerm [lindex $args 1]]
      set net [$iterm getNet]
    }
    port {
      set net [[$block findBTerm [lindex $args 0]] getNet]
    }
  }
  if {$net eq "NULL" || $net eq ""} {
    utl::error FLW 981 "patch reference $kind $args has no net"
  }
  return $net
}

# Place of every released cell, to prove after the patch that none moved.
# Filler cells alone give way to new cells, and decap cells stay.
set released [dict create]
set fillers {}
foreach inst [$block getInsts] {
  if {[regexp {^FILLER} [[$inst getMaster] getName]]} {
    lappend fillers $inst
  } else {
    dict set released [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  }
}

# Edits on incremental routes
foreach inst $fillers {
  odb::dbInst_destroy $inst
}
global_route -start_incremental

# New cells and nets. Synthesis left the cones at the smallest drive, for
# short wires, while the new cells fit in the gaps between released cells
# and drive longer wires, so each logic cell of drive 1 starts at drive 2
# where the library has it. Repair then adds fewer buffers.
set added {}
foreach item $eco_cells {
  lassign $item name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 982 "no master $master_name"
  }
  if {![regexp {^DFF} $master_name] && [regsub {x1_ASAP7} $master_name {x2_ASAP7} stronger] \
      && [$db findMaster $stronger] ne "NULL"} {
    set master [$db findMaster $stronger]
  }
  lappend added [odb::dbInst_create $block $master $name]
}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach item $eco_pins {
  lassign $item cell pin kind
  [[$block findInst $cell] findITerm $pin] connect [patch_net $kind {*}[lrange $item 3 end]]
}

# Changed registers take their new input, and the old one is kept for the sweep
set dropped {}
foreach item $eco_sinks {
  lassign $item inst pin kind
  set iterm [[$block findInst $inst] findITerm $pin]
  lappend dropped [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [patch_net $kind {*}[lrange $item 3 end]]
}

# New registers on a leaf of the clock tree that a register they feed uses
foreach item $eco_clocks {
  lassign $item register candidates
  set clock_net [[[$block findInst [lindex $candidates 0]] findITerm CLK] getNet]
  [[$block findInst $register] findITerm CLK] connect $clock_net
}

# ---- sweep -------------------------------------------------------------------
# Cells left without loads are removed, back through their inputs.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set touched_nets {}
while {[llength $dropped] > 0} {
  set net [$block findNet [lindex $dropped 0]]
  set dropped [lrange $dropped 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[has_loads $net]} {
    lappend touched_nets [$net getName]
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set master [expr {$driver eq "" ? "" : [$driver getMaster]}]
  if {$driver eq "" || [$master isBlock] || [$master isSequential] || [regexp {^(ICG|DFF|SDF)} [$master getName]]} {
    lappend touched_nets [$net getName]
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
      lappend dropped [$input getName]
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set touched_nets [lsort -unique $touched_nets]

# ---- placement ---------------------------------------------------------------
# Each new cell starts at the mean of the released cells on its nets, and
# cells that meet only new cells at the mean of their neighbours.
proc cell_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && ($output || [$other isOutputSignal])} {
        lappend found $other
      }
    }
  }
  return $found
}

set position [dict create]
set new_names [lmap inst $added {$inst getName}]

# A new cell that drives a changed register's input sits beside it.
set anchors [dict create]
foreach item $eco_sinks {
  lassign $item inst pin
  set net [[[$block findInst $inst] findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set anchors [[$iterm getInst] getName] [[$block findInst $inst] getLocation]
    }
  }
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other_pin [cell_neighbours $inst] {
      set other [$other_pin getInst]
      set name [$other getName]
      if {[lsearch -exact $new_names $name] < 0} {
        lassign [$other_pin getAvgXY] found x y
        if {!$found} {
          lassign [$other getLocation] x y
        }
      } elseif {[dict exists $position $name]} {
        lassign [dict get $position $name] x y
      } else {
        continue
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {[dict exists $anchors [$inst getName]]} {
      dict set position [$inst getName] [dict get $anchors [$inst getName]]
    } elseif {$count > 0} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $position [$inst getName]]} {
    utl::error FLW 983 "new cell [$inst getName] has no placed neighbour"
  }
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The drop is worst in the channels between the macros, whose rails are
# farthest from the supply feeds at the north and south edges, and the
# 1000 MHz grade keeps little of its limit in hand. New cells are therefore
# kept out of the macro row's band while they are placed and repaired.
set dbu [$block getDbUnitsPerMicron]
set macro_low  1e12
set macro_high -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_low  [expr {min($macro_low, [$box yMin])}]
    set macro_high [expr {max($macro_high, [$box yMax])}]
  }
}
set core [$block getCoreArea]
set band [odb::dbBlockage_create $block [$core xMin] $macro_low [$core xMax] $macro_high]

# Released cells, and the named new ones, are fixed while the other new
# cells are legalized into free sites.
proc legalize_new {keep} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([dict exists $::released $name] || [lsearch -exact $keep $name] >= 0) \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
}
legalize_new {}

# New cells on the macros' read data stay beside the macro pins, in the band,
# because a long wire from a macro pin would need buffers. They are small
# and few, and are legalized alone with every other cell fixed.
set macro_side {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] isBlock]} {
        lappend macro_side [$inst getName]
      }
    }
  }
}
set macro_side [lsort -unique $macro_side]
odb::dbBlockage_destroy $band
foreach name $macro_side {
  lassign [dict get $position $name] x y
  [$block findInst $name] setLocation $x $y
}
set others [lmap inst $added {expr {[lsearch -exact -sorted $macro_side [$inst getName]] < 0 ? [$inst getName] : [continue]}}]
legalize_new $others
utl::info FLW 991 "[llength $macro_side] new cells beside the macro pins"
set band [odb::dbBlockage_create $block [$core xMin] $macro_low [$core xMax] $macro_high]

# Each new register takes the clock leaf of its gated tree whose buffer is
# nearest, with at most two new sinks a leaf, so that no leaf net grows
# long and the released flops on it keep their clock arrival.
proc tree_leaves {net} {
  set leaves {}
  set work [list $net]
  while {[llength $work] > 0} {
    set current [lindex $work 0]
    set work [lrange $work 1 end]
    set buffered 0
    foreach iterm [$current getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend work [$output getNet]
          }
        }
        set buffered 1
      }
    }
    if {!$buffered} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
}

set leaf_sinks [dict create]
foreach item $eco_clocks {
  lassign $item register candidates
  set inst [$block findInst $register]
  lassign [$inst getLocation] x y
  set root [tree_root [[[$block findInst [lindex $candidates 0]] findITerm CLK] getNet]]
  set best ""
  set best_distance 1e18
  foreach leaf [tree_leaves $root] {
    set count [expr {[dict exists $leaf_sinks [$leaf getName]] ? [dict get $leaf_sinks [$leaf getName]] : 0}]
    if {$count >= 2} {
      continue
    }
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] bx by
        if {$by >= $macro_low && $by <= $macro_high} {
          continue
        }
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 987 "no clock leaf for $register"
  }
  dict incr leaf_sinks [$best getName]
  set clock_iterm [$inst findITerm CLK]
  if {[$clock_iterm getNet] ne $best} {
    $clock_iterm disconnect
    $clock_iterm connect $best
  }

  # The register moves beside its leaf buffer, so that the leaf's wire and
  # slew stay as the tree built them.
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] bx by
      $inst setLocation $bx $by
    }
  }
}
utl::info FLW 988 "new registers on [dict size $leaf_sinks] clock leaves"

# New registers legalized again beside their leaf buffers
legalize_new $macro_side

# ---- repair ------------------------------------------------------------------
# Released cells keep their masters, so repair sizes new cells and adds
# buffers only. Then the new cells are legalized again.
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] || [lsearch -exact -sorted $macro_side [$inst getName]] >= 0} {
    $inst setDoNotTouch 1
  }
}
report_worst_slack -max
repair_design
repair_timing -setup -setup_margin 40

report_worst_slack -max
report_worst_slack -min
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Hold: one delay cell before each load pin left negative, round by round,
# since the repair's own hold pass spends many buffers on a few endpoints
for {set round 0} {$round < 3} {incr round} {
  set short {}
  foreach pin [sta::endpoints] {
    if {[sta::endpoint_slack $pin "" min] < 0} {
      lappend short $pin
    }
  }
  if {[llength $short] == 0} {
    break
  }
  utl::info FLW 989 "hold round $round: [llength $short] endpoints short"
  foreach pin $short {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [list $pin] \
      -buffer_name $::env(ECO_PREFIX)_hold -net_name $::env(ECO_PREFIX)_hold_net
  }
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    lappend added $inst
  }
}
legalize_new $macro_side
odb::dbBlockage_destroy $band
check_placement -verbose

# No released cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] && [concat [$inst getLocation] [$inst getOrient]] ne [dict get $released $name]} {
    incr moved
    utl::warn FLW 984 "released cell $name moved"
  }
}
if {$moved > 0} {
  utl::error FLW 985 "$moved released cells moved"
}

# ---- routing -----------------------------------------------------------------
# Nets of new cells, and nets that lost a load, are routed again.
set nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}

dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

# ---- repair on the routed wires -----------------------------------------------
# The estimates before routing miss some of the wires' delay and slew, so
# the new cells are repaired once more on the extracted wires, by sizing for
# timing, and the nets of every changed cell are routed again.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/routed.spef
}
report_worst_slack -max

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [concat [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $released [$inst getName]] || [lsearch -exact -sorted $macro_side [$inst getName]] >= 0} {
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20 -skip_buffering -skip_gate_cloning -skip_pin_swap
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

set band [odb::dbBlockage_create $block [$core xMin] $macro_low [$core xMax] $macro_high]
legalize_new $macro_side
odb::dbBlockage_destroy $band

set resized 0
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] \
      && [dict get $masters [$inst getName]] ne [concat [[$inst getMaster] getName] [$inst getLocation]]} {
    incr resized
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
utl::info FLW 990 "$resized new cells resized or moved on the routed wires"
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

# Antenna repair, rerouting the repaired nets
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas
  detailed_route -output_drc $reports/route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_db $results/6_final.odb
write_sdc -no_timestamp $results/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $results/6_final.v

# Own extraction, for the clock check
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef

# Change list
set out [open $reports/changes.txt w]
puts $out "cells added [llength $added]"
foreach inst $added {
  puts $out "  added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts $out "cells removed [llength $removed]"
foreach item $removed {
  puts $out "  removed [join $item]"
}
puts $out "nets routed again [dict size $nets]"
foreach name [lsort [dict keys $nets]] {
  puts $out "  net $name"
}
close $out
utl::info FLW 986 "ECO: [llength $added] cells added, [llength $removed] removed, [dict size $nets] nets routed again"
