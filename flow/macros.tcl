# ==============================================================================
# macros.tcl : macro row along the strip
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set tech  [ord::get_db_tech]

# Row and site size
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ---- find the macros ---------------------------------------------------------
# Flat names may keep escapes (g_engine\[3\].u_engine...), so match loosely.
set bank_pattern   {g_engine\\?\[([0-9]+)\\?\][./]u_engine[./]u_bank([01])[./]u_macro$}
set action_pattern {u_lookup[./]u_action([01])[./]u_macro$}

# Banks and action macros
array set bank {}
array set action {}
set engines 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "fakeram_256x64" && [regexp $bank_pattern $name -> engine half]} {
    set bank($engine,$half) $inst
    set engines [expr {max($engines, $engine + 1)}]
  } elseif {$master eq "fakeram7_256x34" && [regexp $action_pattern $name -> half]} {
    set action($half) $inst
  } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
    utl::error FLW 910 "macro $name ($master) has no place in the row"
  }
}

# Every macro found
if {[array size bank] != 2 * $engines || [array size action] != 2} {
  utl::error FLW 911 "found [array size bank] banks for $engines engines and [array size action] action macros"
}

# ---- row geometry ------------------------------------------------------------
# Each engine is bank 0 (pins east), the state-loop channel, bank 1 (pins
# west). The action pair sits at the centre, each with a pin channel to its
# west. Engines stand a double halo apart, which leaves no rows between them.
set bank_width   [expr {[[$bank(0,0) getMaster] getWidth] / double($dbu)}]
set action_width [expr {[[$action(0) getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$bank(0,0) getMaster] getHeight] / double($dbu)}]

# Halo and channels
lassign $::env(MACRO_ROWS_HALO_X) halo
set channel        $::env(RXC_ENGINE_CHANNEL)
set action_channel $::env(RXC_ACTION_CHANNEL)
set engine_gap     [expr {2 * $halo}]
set engine_width   [expr {2 * $bank_width + $channel}]
set action_block   [expr {2 * ($action_channel + $action_width)}]

# Core edges and centre
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set centre   [expr {($core_llx + $core_urx) / 2.0}]

# Row extent
set west_count [expr {$engines / 2}]
set east_count [expr {$engines - $west_count}]
set row_left   [expr {$centre - $action_block / 2.0 - $west_count * ($engine_width + $engine_gap)}]
set row_right  [expr {$centre + $action_block / 2.0 + $east_count * ($engine_width + $engine_gap)}]
set west_slot  [expr {$row_left - $core_llx}]
if {$west_slot < 15.0 || $row_right > $core_urx} {
  utl::error FLW 912 [format "macro row %.1f to %.1f um leaves %.1f um at the west end" \
    $row_left $row_right $west_slot]
}

# Macro bottoms sit on a row boundary that is also on the M4 track grid
# (2.16 um), so the side pins land on tracks. The south band is about 20 um.
set grid_y   [expr {round(2.16 * $dbu)}]
set row_y    [expr {$core_lly + 20.0}]
set row_y_db [expr {(round($row_y * $dbu) + $grid_y - 1) / $grid_y * $grid_y}]
if {$row_y_db % $row_height != 0} {
  utl::error FLW 913 "macro row base is off the cell rows"
}

# Hooks run inside a procedure, so the place is passed in whole.
proc rxc_place {inst x y_db orient} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set x_min [[$block getCoreArea] xMin]
  set site  [[[lindex [$block getRows] 0] getSite] getWidth]
  set x_db  [expr {$x_min + (round($x * $dbu) - $x_min) / $site * $site}]
  $inst setOrient $orient
  $inst setLocation $x_db $y_db
  $inst setPlacementStatus FIRM
}

# ---- west engines, action pair, east engines ---------------------------------
set x [expr {$row_left}]
for {set k 0} {$k < $west_count} {incr k} {
  rxc_place $bank($k,0) $x $row_y_db MY
  rxc_place $bank($k,1) [expr {$x + $bank_width + $channel}] $row_y_db R0
  set x [expr {$x + $engine_width + $engine_gap}]
}

# Each action macro is narrow enough to miss one net's M7 pair, so both are
# set where a VDD and a VSS pair cross them, a whole strap pitch apart.
set pitch     $::env(RXC_M7_PITCH)
set pair_low  [expr {$::env(RXC_M7_VDD_X) - 0.4}]
set pair_high [expr {$::env(RXC_M7_VSS_X) + 1.2}]
set x [expr {$centre - $action_block / 2.0 + $action_channel}]
set x [expr {$x + fmod($pair_low - 0.5 - $x + 10 * $pitch, $pitch)}]
if {$x + $action_width < $x - fmod($x, $pitch) + $pair_high + 0.5} {
  utl::error FLW 915 "action macros are too narrow to span both M7 pairs"
}
set action_step [expr {$pitch * ceil(($action_width + $action_channel) / $pitch)}]
rxc_place $action(0) $x $row_y_db R0
rxc_place $action(1) [expr {$x + $action_step}] $row_y_db R0

# East engines
set x [expr {$x + $action_step + $action_width + $engine_gap}]
for {set k $west_count} {$k < $engines} {incr k} {
  rxc_place $bank($k,0) $x $row_y_db MY
  rxc_place $bank($k,1) [expr {$x + $bank_width + $channel}] $row_y_db R0
  set x [expr {$x + $engine_width + $engine_gap}]
}

# Row end check
if {$x - $engine_gap > $core_urx} {
  utl::error FLW 916 "east engines run past the core"
}
set row_right [expr {$x - $engine_gap}]

# ---- keep-outs ---------------------------------------------------------------
# M1 to M4 stay closed over the macros, so the window broadcast keeps to the
# north band. The cut stops short of the pin edge to leave the pins reachable.
set inset [expr {round(0.2 * $dbu)}]
foreach key [concat [array names bank] [array names action]] {
  set inst [expr {[info exists bank($key)] ? $bank($key) : $action($key)}]
  set box  [$inst getBBox]
  foreach name {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# Row summary
utl::info FLW 914 [format "macro row: %d engines, base %.2f um, west slot %.1f um, east end %.1f um" \
  $engines [expr {$row_y_db / double($dbu)}] $west_slot [expr {$core_urx - $row_right}]]
