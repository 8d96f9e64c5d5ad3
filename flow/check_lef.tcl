# ==============================================================================
# check_lef.tcl : abstract pins and layers on the trimmed stack
# ==============================================================================

source [file join [file dirname [info script]] pin_plan.tcl]

# Abstract and removed layers
set abstract $::env(LEF_ABSTRACT)
set removed  {M8 M9 V7 V8}
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# Trimmed technology
read_lef $::env(LEF_TECH)
set tech   [[ord::get_db] getTech]
set layers [lmap layer [$tech getLayers] {$layer getName}]

# ---- layers named in the file ------------------------------------------------
# Read as text first, because a layer that the trimmed technology lacks
# would not reach the database.
if {![file isfile $abstract]} {
  puts "FAIL  $abstract is missing"
  exit 1
}
set handle [open $abstract]
set text [read $handle]
close $handle
set named {}
foreach {line name} [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*;} $text] {
  lappend named $name
}
set named [lsort -unique $named]

# Removed layers absent
foreach layer $removed {
  verdict [expr {$layer ni $named}] "no shape on $layer"
}

# Layers the stack lacks
set unknown {}
foreach layer $named {
  if {$layer ni $layers} {
    lappend unknown $layer
  }
}
verdict [expr {![llength $unknown]}] "every layer is in the trimmed technology ([join $named {, }])"
if {$failures} {
  puts "check_lef: $failures checks failed"
  exit 1
}

# Abstract as a library
read_lef -library $abstract
set master [[ord::get_db] findMaster rxc]
if {$master eq "NULL" || $master eq ""} {
  puts "FAIL  the abstract holds no macro rxc"
  exit 1
}
set width  [$master getWidth]
set height [$master getHeight]
set micron [$tech getDbUnitsPerMicron]
puts [format "outline %.3f x %.3f um" [expr {double($width) / $micron}] [expr {double($height) / $micron}]]

# ---- signal pins -------------------------------------------------------------
# Edge, layer and pin count of each interface. A pin belongs to the first
# interface whose pattern it matches.
set interfaces {
  header {s_axis_*}                        north M5 315
  result {m_axis_*}                        south M5 66
  clocks {core_clk core_rst_n hclk hrst_n} west  M4 4
  ahb    {ahb_*}                           west  M4 90
  scan   {scan_*}                          west  M4 34
}

# Edges a shape touches
proc edges_of {box} {
  global width height
  set edges {}
  if {[$box yMax] == $height} { lappend edges north }
  if {[$box yMin] == 0}       { lappend edges south }
  if {[$box xMin] == 0}       { lappend edges west }
  if {[$box xMax] == $width}  { lappend edges east }
  return $edges
}

# Expected edge and layer
set expected [dict create]
foreach {label patterns edge layer count} $interfaces {
  dict set expected $label "$edge $layer"
}

# Pins by interface
set counts   [dict create]
set supplies {}
set east     0
set along    [dict create north {} south {} west {}]
foreach term [$master getMTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies $term
    continue
  }
  set interface ""
  foreach {label patterns edge layer count} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set interface $label
        break
      }
    }
    if {$interface ne ""} break
  }
  if {$interface eq ""} {
    verdict 0 "$name belongs to no interface"
    continue
  }
  set found {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend found "[join [edges_of $box] +] [[$box getTechLayer] getName]"
    }
  }
  set found [lsort -unique $found]
  if {[lsearch -glob $found *east*] >= 0} {
    incr east
  }
  if {$found ne [list [dict get $expected $interface]]} {
    verdict 0 "$name on [join $found {, }], expected [dict get $expected $interface]"
    continue
  }
  dict incr counts $interface

  # Centre along the edge, x on the north and south edges, y on the west
  set box    [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
  set edge   [lindex [dict get $expected $interface] 0]
  set centre [expr {$edge eq "west" ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
  dict lappend along $edge [list $name [expr {$centre / $micron}]]
}

# Pin counts
foreach {label patterns edge layer count} $interfaces {
  set placed [expr {[dict exists $counts $label] ? [dict get $counts $label] : 0}]
  verdict [expr {$placed == $count}] "$label ([join $patterns { }]): $placed of $count pins on the $edge edge, $layer"
}

# East edge empty
verdict [expr {$east == 0}] "$east signal pins on the east edge"

# ---- pin order ---------------------------------------------------------------
# North and south pins run from west to east in bus order. West pins run from
# south to north in the planned order, each at its planned height.
set names [lmap item [dict get $along west] {lindex $item 0}]
set plan  [rxc_west_plan $names]
foreach edge {north south west} {
  set placed [lmap item [lsort -real -index 1 [dict get $along $edge]] {lindex $item 0}]
  if {$edge eq "west"} {
    set wanted [lmap item $plan {lindex $item 0}]
  } else {
    set wanted [lsort -command rxc_bit_order $placed]
  }
  set first -1
  for {set index 0} {$index < max([llength $placed], [llength $wanted])} {incr index} {
    if {[lindex $placed $index] ne [lindex $wanted $index]} {
      set first $index
      break
    }
  }
  verdict [expr {$first < 0}] [expr {$first < 0 ? "$edge order: [llength $placed] pins in the planned order" \
    : "$edge order: [lindex $placed $first] is pin [expr {$first + 1}], expected [lindex $wanted $first]"}]
}

# Planned heights
set moved {}
foreach item $plan {
  lassign $item name group y
  set found [lindex [lsearch -exact -inline -index 0 [dict get $along west] $name] 1]
  if {abs($found - $y) > 0.0005} {
    lappend moved [format "%s at %.3f um, planned %.3f um" $name $found $y]
  }
}
verdict [expr {![llength $moved]}] [expr {[llength $moved] ? "west heights: [llength $moved] pins off the plan, such as [lindex $moved 0]" \
  : "west heights: [llength $plan] pins at their planned heights"}]

# Planned positions on the north and south edges
set edge_names [concat [lmap item [dict get $along north] {lindex $item 0}] [lmap item [dict get $along south] {lindex $item 0}]]
set edge_plan  [rxc_edge_plan $edge_names]
set moved {}
foreach item $edge_plan {
  lassign $item name edge x
  set found [lindex [lsearch -exact -inline -index 0 [dict get $along $edge] $name] 1]
  if {$found eq "" || abs($found - $x) > 0.0005} {
    lappend moved [format "%s at %s um, planned %.3f um" $name [expr {$found eq "" ? "none" : [format %.3f $found]}] $x]
  }
}
verdict [expr {[llength $edge_plan] == [llength $edge_names] && ![llength $moved]}] \
  [expr {[llength $moved] ? "north and south positions: [llength $moved] pins off the plan, such as [lindex $moved 0]" \
  : "north and south positions: [llength $edge_plan] pins at their planned positions"}]

# ---- supply pins -------------------------------------------------------------
# The M7 straps run the full height, so each shape reaches both the north
# and the south edge, or ends on one of them.
foreach term $supplies {
  set straps 0
  set stray  {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "M7" || ![llength [edges_of $box]] || "east" in [edges_of $box] || "west" in [edges_of $box]} {
        lappend stray "$layer [edges_of $box]"
      } elseif {[$box yMin] == 0 && [$box yMax] == $height} {
        incr straps
      }
    }
  }
  verdict [expr {![llength $stray] && $straps > 0}] \
    "[$term getName]: $straps straps on M7 from the south to the north edge[expr {[llength $stray] ? ", also on [join [lsort -unique $stray] {, }]" : ""}]"
}
verdict [expr {[llength $supplies] == 2}] "[llength $supplies] supply pins"

# ---- obstructions ------------------------------------------------------------
set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts "obstructions on [join $blocked {, }]"

if {$failures} {
  puts "check_lef: $failures checks failed"
  exit 1
}
puts "check_lef: all checks passed"
