# ==============================================================================
# spares.tcl : spare cell groups placed beside the logic they serve
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ---- mix of each group -------------------------------------------------------
# Kind, cell and count. Plain flops, since the chains are stitched already.
set mix {
  dff   DFFHQNx1_ASAP7_75t_L 2
  nand2 NAND2x1_ASAP7_75t_L  4
  nor2  NOR2x1_ASAP7_75t_L   4
  aoi22 AOI22x1_ASAP7_75t_L  2
  oai22 OAI22x1_ASAP7_75t_L  2
  xor2  XOR2x1_ASAP7_75t_L   2
  inv   INVx1_ASAP7_75t_L    4
  buf   BUFx2_ASAP7_75t_L    2
  tiehi TIEHIx1_ASAP7_75t_L  1
  tielo TIELOx1_ASAP7_75t_L  1
}

# NAND2 and AOI22 inputs sit high and all others low, so every output rests
# at a known level.
set tied_high {nand2 aoi22}

# ---- macros ------------------------------------------------------------------
set bank_pattern {g_engine\\?\[([0-9]+)\\?\][./]u_engine[./]u_bank([01])[./]u_macro$}
array set bank {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[regexp $bank_pattern [$inst getName] -> engine half]} {
    set bank($engine,$half) $inst
  }
}
set engines [expr {[array size bank] / 2}]
if {$engines == 0 || [array size bank] != 2 * $engines} {
  utl::error FLW 950 "spares: found [array size bank] engine banks"
}

# Row and band edges with the halo
set halo_y   [expr {round($::env(RXC_MACRO_HALO_Y) * $dbu)}]
set halo_x   $halo_y
set row_low  [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]]
set row_high [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 3}]]
set south_top    [expr {$row_low - $halo_y}]
set north_bottom [expr {$row_high + $halo_y}]

# ---- targets -----------------------------------------------------------------
# Each target is a list of x, y and the widest cluster row, in database units.
set targets [dict create]

# Engine gates sit at the centre of the read-data pins of both banks, which
# face the channel. The flops go to the middle of the south band below the
# channel, because the worst drop node of the 1000 MHz grade lies in a
# channel at mid-height and the supplies are fed at the north and south edges.
set channel_row [expr {round(4.32 * $dbu)}]
for {set engine 0} {$engine < $engines} {incr engine} {
  set west [$bank($engine,0) getBBox]
  set east [$bank($engine,1) getBBox]
  set channel_x [expr {([$west xMax] + [$east xMin]) / 2}]
  set pin_y {}
  foreach half {0 1} {
    foreach iterm [$bank($engine,$half) getITerms] {
      if {[string match rd_out* [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set read_y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$pin_y]] / [llength $pin_y])}]
  dict set targets engine$engine gates [list $channel_x $read_y $channel_row]
  dict set targets engine$engine flops [list $channel_x [expr {([$core yMin] + $south_top) / 2}] $channel_row]
}

# Unit groups sit at the centre of their unit's registers. The lookup group
# also serves the result output, which leaves from the lookup's registers.
set unit_row [expr {round(6.48 * $dbu)}]
foreach {group unit} {dispatch u_dispatch aligner u_aligner rob u_rob lookup u_lookup
                      bridge u_bridge ahb u_ahb} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      incr count
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {$count == 0} {
    utl::error FLW 951 "spares: no registers under $unit"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]

  # Gates over a macro, and flops anywhere in the height of the macro row,
  # move to the nearer band edge. Flops stay in the bands to keep their
  # clock leaves away from the mid-height drop.
  set band_y [expr {$y - $row_low < $row_high - $y ? $south_top - 4 * $row_height : $north_bottom + 4 * $row_height}]
  set gate_y $y
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $halo_x && $x < $x1 + $halo_x && $y > $y0 - $halo_y && $y < $y1 + $halo_y} {
      set gate_y $band_y
    }
  }
  set flop_y [expr {$y > $south_top && $y < $north_bottom ? $band_y : $y}]
  dict set targets $group gates [list $x $gate_y $unit_row]
  dict set targets $group flops [list $x $flop_y $unit_row]
}

# ---- clusters ----------------------------------------------------------------
# Cells are set in rows of at most the target's width around the target,
# on sites and rows. Detailed placement legalizes them against the logic.
proc rxc_spare_cluster {insts target} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site  [[[lindex [$block getRows] 0] getSite] getWidth]
  set pitch [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign $target x y widest

  # Rows of the cluster
  set lines {}
  set line  {}
  set width 0
  foreach inst $insts {
    set step [[$inst getMaster] getWidth]
    if {$width > 0 && $width + $step > $widest} {
      lappend lines [list $width $line]
      set line  {}
      set width 0
    }
    lappend line $inst
    incr width $step
  }
  lappend lines [list $width $line]

  # Rows from the bottom, orientation from the cell row
  set base [expr {[$core yMin] + (($y - [$core yMin]) / $pitch - [llength $lines] / 2) * $pitch}]
  foreach entry $lines {
    lassign $entry width line
    set row_orient R0
    foreach row [$block getRows] {
      if {[lindex [$row getOrigin] 1] == $base} {
        set row_orient [$row getOrient]
      }
    }
    set left [expr {[$core xMin] + (($x - $width / 2) - [$core xMin]) / $site * $site}]
    foreach inst $line {
      $inst setOrient $row_orient
      $inst setLocation $left $base
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
    incr base $pitch
  }
}

# ---- groups ------------------------------------------------------------------
set groups {}
for {set engine 0} {$engine < $engines} {incr engine} {
  lappend groups engine$engine
}
lappend groups dispatch aligner rob lookup bridge ahb
set core_clock [[$block findBTerm core_clk] getNet]
set bus_clock  [[$block findBTerm hclk] getNet]
set total_area  0
set total_cells 0

foreach group $groups {
  # Tie nets
  set level_net(high) [odb::dbNet_create $block spare_${group}_tiehi]
  set level_net(low)  [odb::dbNet_create $block spare_${group}_tielo]

  # Cells
  set gates {}
  set flops {}
  foreach {kind cell count} $mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 952 "spares: no cell $cell"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
      set total_area [expr {$total_area + [$master getWidth] * [$master getHeight]}]
      incr total_cells
      set level [expr {$kind in $tied_high ? "high" : "low"}]
      switch -- $kind {
        tiehi {
          [$inst findITerm H] connect $level_net(high)
        }
        tielo {
          [$inst findITerm L] connect $level_net(low)
        }
        dff {
          [$inst findITerm D] connect $level_net(low)
          [$inst findITerm CLK] connect [expr {$group eq "ahb" ? $bus_clock : $core_clock}]
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $level_net($level)
            }
          }
        }
      }

      # The tree builder stops at a dont_touch flop, so flops stay free.
      if {$kind eq "dff"} {
        lappend flops $inst
      } else {
        $inst setDoNotTouch 1
        lappend gates $inst
      }
    }
  }

  # Repair must not buffer the tie nets, which a later fix reuses.
  $level_net(high) setDoNotTouch 1
  $level_net(low)  setDoNotTouch 1

  # Placement
  set gate_target [dict get $targets $group gates]
  set flop_target [dict get $targets $group flops]
  if {$gate_target eq $flop_target} {
    rxc_spare_cluster [concat $gates $flops] $gate_target
  } else {
    rxc_spare_cluster $gates $gate_target
    rxc_spare_cluster $flops $flop_target
  }

  # Group summary
  foreach {part members target} [list gates $gates $gate_target flops $flops $flop_target] {
    set x0 [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] yMax}]]
    utl::info FLW 953 [format "spares %-8s %-5s target (%.2f, %.2f), cluster (%.2f, %.2f) to (%.2f, %.2f)" \
      $group $part [expr {[lindex $target 0] / double($dbu)}] [expr {[lindex $target 1] / double($dbu)}] \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
}

# Supply pins of the new cells
global_connect

utl::info FLW 954 [format "spares: %d groups, %d cells, %.2f um2" \
  [llength $groups] $total_cells [expr {$total_area / double($dbu * $dbu)}]]
