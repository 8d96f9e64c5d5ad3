# ==============================================================================
# views_spares.tcl : spare-cell list of the routed block
# ==============================================================================

read_db $::env(VIEWS_ODB)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ---- spare cells -------------------------------------------------------------
# A spare is named spare_GROUP_KIND_INDEX. Its place is the lower-left
# corner of its cell, so an unplaced spare stops the view.
set rows {}
set unplaced {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_([a-z]+[0-9]*)_[a-z0-9]+_[0-9]+$} $name -> group]} {
    puts "FAIL  spare $name is not named spare_GROUP_KIND_INDEX"
    exit 1
  }
  if {![$inst isPlaced]} {
    lappend unplaced $name
    continue
  }
  set box [$inst getBBox]
  lappend rows [list $name [[$inst getMaster] getName] $group \
    [format %.3f [expr {double([$box xMin]) / $micron}]] \
    [format %.3f [expr {double([$box yMin]) / $micron}]]]
}
if {[llength $unplaced] > 0} {
  puts "FAIL  [llength $unplaced] spares unplaced, such as [join [lrange $unplaced 0 2] {, }]"
  exit 1
}

# ---- view --------------------------------------------------------------------
set view_path $::env(VIEWS_DIR)/$::env(VIEWS_NAME)_spares.txt
set view [open $view_path w]
puts $view "# [file tail $view_path] : spare cells of [$block getName]"
puts $view "# Written by flow/views_spares.tcl from [file tail $::env(VIEWS_ODB)]. x and y are"
puts $view "# the lower-left corner of the cell in um."
puts $view "#"
puts $view [format "# %-28s %-22s %-9s %10s %10s" name cell group x_um y_um]
foreach row [lsort -index 0 $rows] {
  puts $view [format "  %-28s %-22s %-9s %10s %10s" {*}$row]
}
close $view
puts "views_spares: [llength $rows] spare cells written to $view_path"
