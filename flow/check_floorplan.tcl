# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

read_db $::env(FLOW_ODB)
if {[info exists ::env(FLOW_EDITS)] && $::env(FLOW_EDITS) ne ""} {
  source $::env(FLOW_EDITS)
}

# Design handles
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Result line and unit helpers
set failures 0
proc rxc_result {name ok figure} {
  upvar failures failures
  puts [format "%-4s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
  if {!$ok} {
    incr failures
  }
}
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ---- flow settings -----------------------------------------------------------
# Plain export lines only
set settings [dict create]
set handle [open $::env(FLOW_CONFIG)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(?:override\s+)?export\s+([A-Z_0-9]+)\s*:?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle
proc setting {key} {
  upvar settings settings
  return [expr {[dict exists $settings $key] ? [dict get $settings $key] : "(unset)"}]
}

# ---- outline -----------------------------------------------------------------
set width  [um [$die dx]]
set height [um [$die dy]]
rxc_result "die width multiple of 12 um" [expr {[$die dx] % (12 * $dbu) == 0}] \
  [format "%.3f um" $width]
rxc_result "aspect ratio 4.5:1" [expr {abs($width / $height - 4.5) < 0.01}] \
  [format "%.3f x %.3f um, %.3f" $width $height [expr {$width / $height}]]

# ---- utilization -------------------------------------------------------------
# Without fill and decap
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target      [setting RXC_UTILIZATION]
set figure      [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]

# The target holds at placement. An ECO level's final layout, with its tree
# and repair, has no placement of its own, so its figure is only shown.
if {[info exists ::env(FLOW_FINAL)] && $::env(FLOW_FINAL)} {
  puts [format "%-4s  %-28s %s" INFO "utilization, final layout" "$figure, not judged against the $target% placement target"]
} else {
  rxc_result "utilization at most $target%" [expr {$utilization <= $target}] $figure
}

# ---- macros ------------------------------------------------------------------
# Expected macro names
set bank_pattern   {g_engine\\?\[([0-9]+)\\?\][./]u_engine[./]u_bank([01])[./]u_macro$}
set action_pattern {u_lookup[./]u_action([01])[./]u_macro$}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set bad_orient {}
set loose      {}
set off_grid   {}
set outside    {}
set row_bases  {}

# Orientation, status and position
foreach inst $macros {
  set name [$inst getName]
  if {[regexp $bank_pattern $name -> engine half]} {
    set want [expr {$half == 0 ? "MY" : "R0"}]
  } elseif {[regexp $action_pattern $name]} {
    set want R0
  } else {
    set want "none"
  }
  if {[$inst getOrient] ne $want} {
    lappend bad_orient "$name [$inst getOrient] (want $want)"
  }
  if {![$inst isFixed]} {
    lappend loose $name
  }
  set box [$inst getBBox]
  if {([$box yMin] - [$core yMin]) % $row_height != 0 || ([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend off_grid [format "%s at (%.3f, %.3f)" $name [um [$box xMin]] [um [$box yMin]]]
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || \
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend outside [format "%s at (%.3f, %.3f) to (%.3f, %.3f)" $name \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  lappend row_bases [$box yMin]
}

# Overlaps between macros
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMax] > [$second xMin] && [$first xMin] < [$second xMax] && \
        [$first yMax] > [$second yMin] && [$first yMin] < [$second yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    }
  }
}
rxc_result "macro orientation" [expr {[llength $bad_orient] == 0}] \
  [expr {[llength $bad_orient] ? [join $bad_orient "; "] : "[llength $macros] macros: bank 0 MY, bank 1 R0, action R0"}]
rxc_result "macros fixed" [expr {[llength $loose] == 0}] \
  [expr {[llength $loose] ? [join $loose ", "] : "all"}]
rxc_result "macros on rows and sites" [expr {[llength $off_grid] == 0}] \
  [expr {[llength $off_grid] ? [join $off_grid "; "] : "all"}]
rxc_result "macros inside the core" [expr {[llength $outside] == 0}] \
  [expr {[llength $outside] ? [join $outside "; "] : "all"}]
rxc_result "macros apart" [expr {[llength $overlaps] == 0}] \
  [expr {[llength $overlaps] ? [join $overlaps "; "] : "no overlap"}]
rxc_result "macros in one row" [expr {[llength [lsort -unique $row_bases]] == 1}] \
  "base [join [lmap y [lsort -unique $row_bases] {format %.2f [um $y]}] {, }] um"

# ---- keep-outs ---------------------------------------------------------------
# Cells inside a halo
set halo_x [expr {round([lindex [setting MACRO_ROWS_HALO_X] 0] * $dbu)}]
set halo_y [expr {round([lindex [setting MACRO_ROWS_HALO_Y] 0] * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x && \
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      lappend intruders [$inst getName]
    }
  }
}
rxc_result "no cell in a macro halo" [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, such as [lindex $intruders 0]" : "halo [um $halo_x] um"}]

# Obstructions over macros
set open_macros {}
foreach macro $macros {
  set box    [$macro getBBox]
  set closed {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    set layer [[$shape getTechLayer] getName]
    if {$layer in {M1 M2 M3 M4} && [$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && \
        [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin] && \
        [$shape dx] * [$shape dy] > 0.9 * [$box dx] * [$box dy]} {
      lappend closed $layer
    }
  }
  if {[llength [lsort -unique $closed]] != 4} {
    lappend open_macros [$macro getName]
  }
}
rxc_result "M1 to M4 closed over macros" [expr {[llength $open_macros] == 0}] \
  [expr {[llength $open_macros] ? [join $open_macros ", "] : "[llength $macros] macros"}]

# ---- pins --------------------------------------------------------------------
# Edge and layer per pin
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set misplaced {}
array set span {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    s_axis_* {set want_edge north; set want_layer M5}
    m_axis_* {set want_edge south; set want_layer M5}
    default  {set want_edge west;  set want_layer M4}
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } else {
        set edge east
      }
      if {$edge ne $want_edge || $layer ne $want_layer} {
        lappend misplaced "$name on $edge $layer"
      }
      if {$edge in {north south}} {
        lappend span($edge) [expr {([$box xMin] + [$box xMax]) / 2.0}]
      }
    }
  }
}
rxc_result "pin edges and layers" [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins, such as [lindex $misplaced 0]" : "north and south M5, west M4, east none"}]

# Centring of the buses
foreach edge {north south} {
  if {![info exists span($edge)]} {
    rxc_result "$edge pins centred" 0 "no pins"
    continue
  }
  set low  [tcl::mathfunc::min {*}$span($edge)]
  set high [tcl::mathfunc::max {*}$span($edge)]
  set offset [um [expr {($low + $high) / 2.0 - $centre}]]
  rxc_result "$edge pins centred" [expr {abs($offset) < 10.0}] \
    [format "%.1f to %.1f um, %.1f um off centre" [um $low] [um $high] $offset]
}

# ---- supplies ----------------------------------------------------------------
# Supply pins on their nets
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set net  [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
rxc_result "supply pins on VDD and VSS" [expr {[llength $open_pins] == 0}] \
  [expr {[llength $open_pins] ? "[llength $open_pins] pins, such as [lindex $open_pins 0]" : "all"}]

# check_power_grid follows the grid's own shapes only. A cell whose rail is
# missing still passes it, so every supply pin shape is also looked up under
# its net's M1 rails (cells) or the vias of the macro grid (macros).
set rail_layer [$tech findLayer M1]
set unfed {}
foreach net_name {VDD VSS} {
  set rails [dict create]
  set vias  {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box getTechLayer] eq $rail_layer} {
        dict lappend rails [expr {[$box yMin] + [$box yMax]}] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set type [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set macro [expr {[[$inst getMaster] getType] eq "BLOCK"}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne $type} {
        continue
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        set fed 0
        if {$macro} {
          foreach via $vias {
            lassign $via x0 y0 x1 y1
            if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
              set fed 1
              break
            }
          }
        } elseif {$layer eq $rail_layer} {
          set key [expr {[$rect yMin] + [$rect yMax]}]
          if {[dict exists $rails $key]} {
            foreach piece [dict get $rails $key] {
              if {[lindex $piece 0] < [$rect xMax] && [lindex $piece 1] > [$rect xMin]} {
                set fed 1
                break
              }
            }
          }
        } else {
          continue
        }
        if {!$fed} {
          lappend unfed [format "%s/%s at (%.3f, %.3f)" [$inst getName] [[$iterm getMTerm] getName] \
            [um [$rect xMin]] [um [$rect yMin]]]
        }
      }
    }
  }
}
rxc_result "supply pins under the grid" [expr {[llength $unfed] == 0}] \
  [expr {[llength $unfed] ? "[llength $unfed] pin shapes, such as [lindex $unfed 0]" : "every cell on its rails, every macro bar on a via"}]

# Grid connectivity
set report_dir [expr {[info exists ::env(FLOW_REPORT_DIR)] ? $::env(FLOW_REPORT_DIR) : [file dirname $::env(FLOW_ODB)]}]
foreach net_name {VDD VSS} {
  set error_file [file join $report_dir check_grid_$net_name.rpt]
  file delete -force $error_file
  set status [catch {check_power_grid -net $net_name -error_file $error_file} result]
  set connected [expr {$status == 0 && $result eq "1" && ![file exists $error_file]}]
  rxc_result "$net_name grid connected" $connected \
    [expr {$connected ? "all shapes joined" : "check_power_grid: [string range [string map {\n " "} $result] 0 120], faults in $error_file"}]
}

# ---- routing layers ----------------------------------------------------------
set extra {}
foreach layer {M8 M9 V7 V8} {
  if {[$tech findLayer $layer] ne "NULL"} {
    lappend extra $layer
  }
}
rxc_result "no M8, M9, V7, V8 in the stack" [expr {[llength $extra] == 0}] \
  [expr {[llength $extra] ? [join $extra ", "] : "top layer [[$tech findRoutingLayer [$tech getRoutingLayerCount]] getName]"}]

# Routing and pin layers
rxc_result "signal layers M2 to M7" \
  [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] \
  "[setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
rxc_result "pin layers" [expr {[setting IO_PLACER_H] eq "M4" && [setting IO_PLACER_V] eq "M5"}] \
  "horizontal [setting IO_PLACER_H], vertical [setting IO_PLACER_V], [setting PLACE_PINS_ARGS]"

# ---- grid track share --------------------------------------------------------
# The share is the track length that straps take, with their spacing, over
# all track length of the layer. Via landings and short pieces do not count.
foreach {layer_name vertical} {M6 0 M7 1} {
  set layer   [$tech findLayer $layer_name]
  set pitch   [$layer getPitch]
  set spacing [$layer getSpacing]
  set across  [expr {$vertical ? [$die dx] : [$die dy]}]
  set along   [expr {$vertical ? [$die dy] : [$die dx]}]
  set taken   0.0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set long [expr {$vertical ? [$box dy] : [$box dx]}]
        set wide [expr {$vertical ? [$box dx] : [$box dy]}]
        if {$long < 5 * $dbu} {
          continue
        }
        set tracks [expr {($wide + 2 * $spacing) / double($pitch)}]
        set taken  [expr {$taken + $tracks * $long}]
      }
    }
  }
  set share [expr {100.0 * $taken / (($across / double($pitch)) * $along)}]
  rxc_result "$layer_name grid under 25% of tracks" [expr {$share < 25.0}] [format "%.1f%%" $share]
}

# The same share as the router sees it: a track is taken along a strap
# wherever a wire of the layer's minimum width on that track would come
# closer to the strap than the spacing table asks beside a wire of the
# strap's width (0.072 um on M6 and M7 beside any wire wider than 0.033 um).
# Spans taken on one track by several straps are merged.
foreach {layer_name vertical} {M6 0 M7 1} {
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set label "$layer_name tracks taken on the track grid"
  if {$grid eq "NULL"} {
    rxc_result $label 0 "no track grid on $layer_name"
    continue
  }
  set tracks [lsort -integer [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
  set minimum [$layer getWidth]
  set along   [expr {$vertical ? [$die dy] : [$die dx]}]
  array unset track_spans
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set long [expr {$vertical ? [$box dy] : [$box dx]}]
        if {$long < 5 * $dbu} {
          continue
        }
        set low   [expr {$vertical ? [$box xMin] : [$box yMin]}]
        set high  [expr {$vertical ? [$box xMax] : [$box yMax]}]
        set start [expr {$vertical ? [$box yMin] : [$box xMin]}]
        set space [$layer getSpacing [expr {$high - $low}] $long]
        foreach track $tracks {
          if {$track + $minimum / 2.0 + $space > $low && $track - $minimum / 2.0 - $space < $high} {
            lappend track_spans($track) [list $start [expr {$start + $long}]]
          }
        }
      }
    }
  }
  set taken 0
  foreach track [array names track_spans] {
    set end -1
    foreach piece [lsort -integer -index 0 $track_spans($track)] {
      lassign $piece from to
      if {$from > $end} {
        set taken [expr {$taken + $to - $from}]
        set end $to
      } elseif {$to > $end} {
        set taken [expr {$taken + $to - $end}]
        set end $to
      }
    }
  }
  set share [expr {100.0 * $taken / ([llength $tracks] * double($along))}]
  rxc_result $label [expr {$share <= 25.0}] \
    [format "%.1f%% (%d of %d tracks touched)" $share [array size track_spans] [llength $tracks]]
}

# ---- spare cells -------------------------------------------------------------
# Groups and mix. Names are spare_<group>_<kind>_<index>.
set spare_mix {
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
set spare_kinds [dict create]
foreach {kind cell count} $spare_mix {
  dict set spare_kinds $kind $cell
}
array set read_pins {}
foreach inst $macros {
  if {[regexp $bank_pattern [$inst getName] -> engine half]} {
    foreach iterm [$inst getITerms] {
      if {[string match rd_out* [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        lappend read_pins($engine) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set bank_box($engine,$half) $inst
  }
}
set spare_units [dict create dispatch u_dispatch aligner u_aligner rob u_rob lookup u_lookup \
                             bridge u_bridge ahb u_ahb]
set spare_groups [concat [lmap engine [lsort -integer [array names read_pins]] {string cat engine $engine}] \
                         [dict keys $spare_units]]

# Spares by group and kind
array set spare_count {}
set spares      {}
set spare_area  0.0
set mix_faults  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  lappend spares $inst
  set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> group kind index] || \
      $group ni $spare_groups || ![dict exists $spare_kinds $kind]} {
    lappend mix_faults "$name unknown"
    continue
  }
  lappend spare_count($group,$kind) $inst
  set want_cell [dict get $spare_kinds $kind]
  if {[[$inst getMaster] getName] ne $want_cell} {
    lappend mix_faults "$name is [[$inst getMaster] getName]"
  }

  # The tree builder stops at a dont_touch flop, so only the flops are free.
  if {[$inst isDoNotTouch] != ($kind ne "dff")} {
    lappend mix_faults "$name dont_touch [$inst isDoNotTouch]"
  }
}
foreach group $spare_groups {
  foreach {kind cell count} $spare_mix {
    set found [expr {[info exists spare_count($group,$kind)] ? [llength $spare_count($group,$kind)] : 0}]
    if {$found != $count} {
      lappend mix_faults "$group has $found $kind"
    }
  }
}
rxc_result "spare groups and mix" [expr {[llength $mix_faults] == 0 && [llength $spare_groups] == 14}] \
  [expr {[llength $mix_faults] ? "[llength $mix_faults] faults, such as [lindex $mix_faults 0]" : \
    [format "%d groups, %d cells, %.2f um2" [llength $spare_groups] [llength $spares] $spare_area]}]

# Inputs on the group's own tie cells, outputs on no net
set tie_faults {}
foreach inst $spares {
  if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_} [$inst getName] -> group kind]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $kind in {tiehi tielo}} {
      if {$net eq "NULL"} {
        lappend tie_faults "[$inst getName]/$pin drives nothing"
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![string match "spare_${group}_*" [[$load getInst] getName]]} {
          lappend tie_faults "[$inst getName] drives [[$load getInst] getName]"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend tie_faults "[$inst getName] drives a port"
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        lappend tie_faults "[$inst getName]/$pin on [$net getName]"
      }
    } elseif {[$iterm isInputSignal] && !($kind eq "dff" && $pin eq "CLK")} {
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[$other getInst] getName]
          }
        }
      }
      if {$driver ni [list spare_${group}_tiehi_0 spare_${group}_tielo_0]} {
        lappend tie_faults "[$inst getName]/$pin from '$driver'"
      }
    }
  }
}
rxc_result "spare inputs tied and outputs open" [expr {[llength $spares] > 0 && [llength $tie_faults] == 0}] \
  [expr {[llength $tie_faults] ? "[llength $tie_faults] faults, such as [lindex $tie_faults 0]" : "every input on its group's tie cells, every output on no net"}]

# Flop clocks traced through buffers and inverters only, so a clock gate
# or any other cell on the way is a fault.
proc rxc_ungated_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
        return "$master [[$iterm getInst] getName]"
      }
      set next [[[$iterm getInst] findITerm A] getNet]
    }
    set net $next
  }
  return "no port"
}
set clock_faults {}
set spare_flops  {}
foreach inst $spares {
  if {![regexp {^spare_([a-z0-9]+)_dff_} [$inst getName] -> group]} {
    continue
  }
  lappend spare_flops $inst
  set want [expr {$group eq "ahb" ? "hclk" : "core_clk"}]
  set clock [$inst findITerm CLK]
  set root  [expr {$clock eq "NULL" ? "no CLK pin" : [rxc_ungated_root [$clock getNet]]}]
  if {$root ne $want} {
    lappend clock_faults "[$inst getName] from $root, not $want"
  }
}
rxc_result "spare flop clocks" [expr {[llength $spare_flops] > 0 && [llength $clock_faults] == 0}] \
  [expr {[llength $clock_faults] ? "[llength $clock_faults] faults, such as [lindex $clock_faults 0]" : "[llength $spare_flops] flops on ungated core_clk, ahb on hclk"}]

# Off the chains in the chain file, and without scan pins
set chain_faults {}
set handle [open $::env(FLOW_CHAINS)]
foreach line [split [read $handle] \n] {
  set name [lindex [split [string trim $line] " "] 3]
  if {![string match {#*} $line] && [string match spare_* $name]} {
    lappend chain_faults "$name on chain [lindex [split [string trim $line] " "] 0]"
  }
}
close $handle
foreach inst $spare_flops {
  foreach pin {SI SE} {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend chain_faults "[$inst getName] has $pin"
    }
  }
}
rxc_result "spares off the scan chains" [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "no spare in the chain file, no scan pins"}]

# ---- spare distances ---------------------------------------------------------
# Wire delay of a distance d is the distributed line's Elmore delay
# 0.5 r c d^2, with r and c of the placement's signal wire model. The model
# has one RC for all corners, so the same figure holds at SS.
set wire_r ""
set wire_c ""
set rc_file [file join $::env(FLOW_PLATFORM) setRC.tcl]
if {[file readable $rc_file]} {
  set handle [open $rc_file]
  regexp -line {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} [read $handle] -> wire_r wire_c
  close $handle
}
set have_rc [expr {[string is double -strict $wire_r] && [string is double -strict $wire_c]}]
rxc_result "spare wire model" $have_rc \
  [expr {$have_rc ? "r $wire_r kohm/um, c $wire_c fF/um from $rc_file, delay 0.5 r c d^2" : "no set_wire_rc -signal line in $rc_file"}]
proc rxc_wire_ps {distance} {
  upvar #0 wire_r r wire_c c
  return [expr {[string is double -strict $r] ? 0.5 * $r * $c * $distance * $distance : -1}]
}

# Manhattan distance from a cell's centre to the nearest of a list of points
proc rxc_nearest {inst points} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach point $points {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return [um $best]
}

# Bounds in um, from the first placed layout with spares (rxc_1000) and
# about half as much again in hand: engine gates lay within 4.1 um of a read
# pin and engine flops within 14.8 um. Unit groups lay within 8.6 um of their
# register centre, except the lookup group at 20.4 um, whose centre falls on
# a bank and moves to the band edge.
set gate_bound 10.0
set flop_bound 25.0
set unit_bound 30.0
set band_low  [expr {[um [lindex [lsort -integer $row_bases] 0]] - [um $halo_y]}]
set band_high [expr {$band_low + [um $halo_y] + [um [[[lindex $macros 0] getMaster] getHeight]] + [um $halo_y]}]

# Worst group of each rule
array set worst {}
foreach rule {gates flops units band} {
  set worst($rule) [list 0.0 none]
}
proc rxc_worst {rule distance group} {
  upvar worst worst
  if {$distance > [lindex $worst($rule) 0]} {
    set worst($rule) [list $distance $group]
  }
}

# Engine groups: gates to the banks' read-data pins, flops in a band
foreach group $spare_groups {
  set members {}
  foreach inst $spares {
    if {[string match "spare_${group}_*" [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[regexp {^engine([0-9]+)$} $group -> engine]} {
    set gate_distance 0.0
    set flop_distance 0.0
    foreach inst $members {
      set distance [rxc_nearest $inst $read_pins($engine)]
      if {[string match *_dff_* [$inst getName]]} {
        set flop_distance [expr {max($flop_distance, $distance)}]
      } else {
        set gate_distance [expr {max($gate_distance, $distance)}]
      }
    }
    rxc_worst gates $gate_distance $group
    rxc_worst flops $flop_distance $group
    puts [format "INFO  spare %-8s gates %5.1f um from read pins (%5.1f ps), flops %5.1f um (%5.1f ps)" \
      $group $gate_distance [rxc_wire_ps $gate_distance] $flop_distance [rxc_wire_ps $flop_distance]]
  } else {
    set unit [dict get $spare_units $group]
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
    set distance 1e9
    if {$count > 0} {
      set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      set distance 0.0
      foreach inst $members {
        set distance [expr {max($distance, [rxc_nearest $inst [list $centre]])}]
      }
    }
    rxc_worst units $distance $group
    puts [format "INFO  spare %-8s cells %5.1f um from the centre of %d %s registers (%5.1f ps)" \
      $group $distance $count $unit [rxc_wire_ps $distance]]
  }

  # Flops in the north or south band
  foreach inst $members {
    set box [$inst getBBox]
    if {[string match *_dff_* [$inst getName]] && [um [$box yMax]] > $band_low && [um [$box yMin]] < $band_high} {
      rxc_worst band [expr {min([um [$box yMax]] - $band_low, $band_high - [um [$box yMin]])}] $group
    }
  }
}
rxc_result "spare engine gates at read pins" [expr {[lindex $worst(gates) 0] <= $gate_bound}] \
  [format "worst %s %.1f um, bound %.1f um" [lindex $worst(gates) 1] [lindex $worst(gates) 0] $gate_bound]
rxc_result "spare engine flops near read pins" [expr {[lindex $worst(flops) 0] <= $flop_bound}] \
  [format "worst %s %.1f um from a read pin, bound %.1f um" [lindex $worst(flops) 1] [lindex $worst(flops) 0] $flop_bound]
rxc_result "spare flops in the bands" [expr {[lindex $worst(band) 1] eq "none"}] \
  [expr {[lindex $worst(band) 1] eq "none" ? [format "every flop outside %.2f to %.2f um" $band_low $band_high] : \
    [format "%s has a flop %.2f um into the macro row" [lindex $worst(band) 1] [lindex $worst(band) 0]]}]
rxc_result "spare unit groups at their registers" [expr {[lindex $worst(units) 0] <= $unit_bound}] \
  [format "worst %s %.1f um, bound %.1f um" [lindex $worst(units) 1] [lindex $worst(units) 0] $unit_bound]

# ---- scan chains -------------------------------------------------------------
# Clock root of a net
proc rxc_clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# Buffers and inverter pairs from repair and port buffering may sit between
# two chain stages. An odd number of inverters is a fault.
proc rxc_same_signal {net expect} {
  set inversions 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {$net eq $expect} {
      return [expr {$inversions % 2 == 0}]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB[0-9]|INV|CKINV)} $master -> kind]} {
        set next [[[$iterm getInst] findITerm A] getNet]
        incr inversions [expr {$kind in {INV CKINV}}]
      }
    }
    set net $next
  }
  return 0
}

# Chain file walk
set chain_count [setting RXC_SCAN_CHAINS]
set chain_of [dict create]
array set length {}
array set clocks {}
set order_faults {}
set handle [open $::env(FLOW_CHAINS)]
set previous_chain -1
foreach line [split [read $handle] \n] {
  if {[string match {#*} $line] || [string trim $line] eq ""} {
    continue
  }

  # Names keep their escapes, so the line is split, not read as a list.
  lassign [split $line " "] chain position clock name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend order_faults "$name missing"
    continue
  }
  dict set chain_of $name $chain
  incr length($chain)
  set root [rxc_clock_root [[$inst findITerm CLK] getNet]]
  set clocks($chain,$root) 1
  if {[$inst findITerm SI] eq "NULL"} {
    lappend order_faults "$name has no scan pins"
    continue
  }
  set si [[$inst findITerm SI] getNet]
  if {$chain != $previous_chain} {
    if {$previous_chain >= 0} {
      set out [[$block findBTerm "scan_out\[$previous_chain\]"] getNet]
      if {![rxc_same_signal $out $expect]} {
        lappend order_faults "scan_out\[$previous_chain\]"
      }
    }
    set expect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  }
  if {![rxc_same_signal $si $expect]} {
    lappend order_faults "$name SI"
  }
  if {[[$inst findITerm SE] getNet] eq "NULL"} {
    lappend order_faults "$name SE open"
  }
  set expect [[$inst findITerm QN] getNet]
  set previous_chain $chain
}
close $handle

# Last chain output
if {$previous_chain >= 0} {
  set out [[$block findBTerm "scan_out\[$previous_chain\]"] getNet]
  if {![rxc_same_signal $out $expect]} {
    lappend order_faults "scan_out\[$previous_chain\]"
  }
}

# Unchained flops, lengths, clocks. Spare flops (spare_*) drive nothing and
# stay off the chains, so they are never counted here.
set unchained 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chain_of [$inst getName]]} {
    incr unchained
  }
}
set core_lengths {}
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
  lappend core_lengths [expr {[info exists length($chain)] ? $length($chain) : 0}]
}
set mixed {}
foreach key [array names clocks] {
  lassign [split $key ,] chain root
  set want [expr {$chain == $chain_count - 1 ? "hclk" : "core_clk"}]
  if {$root ne $want} {
    lappend mixed "chain $chain has $root"
  }
}
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest  [tcl::mathfunc::max {*}$core_lengths]
rxc_result "$chain_count scan chains" \
  [expr {[llength [array names length]] == $chain_count && $chain_count == 16 && $unchained == 0}] \
  "[llength [array names length]] chains, [dict size $chain_of] flops, $unchained scan flops off the chains"
rxc_result "chains clock-pure" [expr {[llength $mixed] == 0}] \
  [expr {[llength $mixed] ? [join $mixed ", "] : "0 to [expr {$chain_count - 2}] core_clk, [expr {$chain_count - 1}] hclk"}]
rxc_result "core chains within 10%" [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] \
  "$shortest to $longest flops, hclk chain [expr {[info exists length([expr {$chain_count - 1}])] ? $length([expr {$chain_count - 1}]) : 0}]"
rxc_result "chains stitched in order" [expr {[llength $order_faults] == 0}] \
  [expr {[llength $order_faults] ? "[llength $order_faults] faults, such as [lindex $order_faults 0]" : "SI, SE and scan_in joined"}]

# ---- verdict -----------------------------------------------------------------
if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
