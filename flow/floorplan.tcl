# ==============================================================================
# floorplan.tcl : strip outline check, rows and routing tracks
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Outline in microns
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# ---- outline -----------------------------------------------------------------
# The chip's M7 strap pattern continues across abutting instances, so the
# width must be a whole number of 12 um pitches.
if {[expr {[$die dx] % (12 * $dbu)}] != 0} {
  utl::error FLW 901 "die width $die_width um is not a multiple of 12 um"
}

# Aspect ratio
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - 4.5) > 0.01} {
  utl::error FLW 902 "die aspect ratio [format %.3f $aspect] is not 4.5:1"
}

# ---- rows --------------------------------------------------------------------
set site_height 0
set row_count   0
foreach row [$block getRows] {
  set site_height [[$row getSite] getHeight]
  incr row_count
}

# Core on the row grid
if {[$core yMin] % $site_height != 0} {
  utl::error FLW 903 "core origin is off the row grid"
}
utl::info FLW 904 [format "outline %.2f x %.2f um, aspect %.2f, %d rows" \
  $die_width $die_height $aspect $row_count]

# ---- tracks ------------------------------------------------------------------
# M2 carries the cell pins, so it follows the 7.5-track row pattern.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

# M3 to M7 uniform
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# ---- stack -------------------------------------------------------------------
foreach layer {M8 M9 V7 V8} {
  if {[[ord::get_db_tech] findLayer $layer] != "NULL"} {
    utl::error FLW 905 "technology still has $layer; use the trimmed platform"
  }
}
