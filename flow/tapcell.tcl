# ==============================================================================
# tapcell.tcl : well taps, also in short rows by macros
# ==============================================================================

set distance $::env(RXC_TAP_DISTANCE)
set tap_name $::env(TAP_CELL_NAME)

tapcell \
  -distance       $distance \
  -tapcell_master $tap_name \
  -endcap_master  $tap_name \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)

# ---- short rows --------------------------------------------------------------
# Row pieces beside macros can come out without a tap or endcap. Each such
# piece gets one at its west end, and the taps of the rows above and below
# share its wells elsewhere.
set block [ord::get_db_block]
set tap   [[ord::get_db] findMaster $tap_name]

# Taps by row
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}

# Rows without a tap
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y   [$box yMin]
  set found 0
  if {[dict exists $taps_by_row $y]} {
    foreach x [dict get $taps_by_row $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found && [$box dx] >= [$tap getWidth]} {
    set inst [odb::dbInst_create $block $tap "TAP_rxc_[incr added]"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] $y
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 930 "taps added in short rows: $added"
