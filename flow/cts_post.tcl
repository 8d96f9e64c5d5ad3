# ==============================================================================
# cts_post.tcl : macro clocks, trunk rule and repair after the tree
# ==============================================================================

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# ---- clock network walk ------------------------------------------------------
# Returns {net inversions sinks cells gates} for every net below root, through
# buffers and inverters. sinks counts the other loads (cells counts the buffers
# and inverters), clock gates (gates) among them. Clock gates are followed only
# when asked, so that a macro on the free-running clock is never hung behind
# an engine's gate.
proc rxc_clock_nets {root through_gates} {
  # Breadth-first walk
  set found {}
  set queue [list $root 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inversions]
    set sinks 0
    set cells 0
    set gates 0

    # Loads of this net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master -> kind]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out [expr {$inversions + ($kind ne "BUF")}]
        }
        incr cells
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set out [[$inst findITerm GCLK] getNet]
        if {$through_gates && $out ne "NULL"} {
          lappend queue $out $inversions
        }
        incr sinks
        incr gates
      } else {
        incr sinks
      }
    }
    lappend found [list $net $inversions $sinks $cells $gates]
  }
  return $found
}

# ---- tree buffers out of the channels ----------------------------------------
# An engine's registers lie in the bands north and south of its banks and in
# the channel between them, so the tree builder sets the branch buffers of its
# clock in that channel at mid-height. The channel draws its supply from its
# ends, and in rxc_1000 of run signoff-17 such buffers were the worst nodes of
# the drop estimate after the tree (21.11 mV at the core_clk leaf in engine
# 3's channel). Every buffer and inverter of both trees that stands in a gap
# of the macro row therefore moves to the first row outside the row's halo on
# the nearer side, at the same x, and repair and legalization follow below.
set row_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend row_boxes [$inst getBBox]
  }
}
set row_low  [tcl::mathfunc::min {*}[lmap box $row_boxes {$box yMin}]]
set row_high [tcl::mathfunc::max {*}[lmap box $row_boxes {$box yMax}]]
set row_west [tcl::mathfunc::min {*}[lmap box $row_boxes {$box xMin}]]
set row_east [tcl::mathfunc::max {*}[lmap box $row_boxes {$box xMax}]]
set halo_y   [expr {round($::env(RXC_MACRO_HALO_Y) * [$block getDbUnitsPerMicron])}]
set south_y  ""
set north_y  ""
foreach row [$block getRows] {
  set row_y   [lindex [$row getOrigin] 1]
  set row_top [expr {$row_y + [[$row getSite] getHeight]}]
  if {$row_top <= $row_low - $halo_y && ($south_y eq "" || $row_y > $south_y)} {
    set south_y $row_y
  }
  if {$row_y >= $row_high + $halo_y && ($north_y eq "" || $row_y < $north_y)} {
    set north_y $row_y
  }
}
if {$south_y eq "" || $north_y eq ""} {
  utl::error FLW 966 "no row beside the macro row for the tree buffers"
}

set moved 0
foreach clock_port {core_clk hclk} {
  foreach entry [rxc_clock_nets [[$block findBTerm $clock_port] getNet] 1] {
    set net [lindex $entry 0]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      set box [$inst getBBox]
      set x   [expr {([$box xMin] + [$box xMax]) / 2}]
      set y   [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x <= $row_west || $x >= $row_east || $y <= $row_low || $y >= $row_high} {
        continue
      }
      $inst setLocation [$box xMin] [expr {$y - $row_low < $row_high - $y ? $south_y : $north_y}]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
}
utl::info FLW 967 "$moved tree buffers moved out of the macro row's gaps"

# ---- macro clock pins --------------------------------------------------------
# Each SRAM gets a buffer of its own, driven from the input of the nearest leaf
# buffer of the tree on its former net, so its clock arrives with the
# registers' clock. The SRAM clock pin is 25 fF, and two of them hung straight
# on a leaf net gave its small driver a 380 ps edge (route-05). Only a leaf
# buffer that drives registers alone serves, because a buffer higher up that
# also drove a few registers clocked an action macro 128 ps early (signoff-02).
# The buffer stands in the first row above the macro row, beside the clock
# pin on the macro's north edge. Placed halfway to the leaf, in the channel
# between an engine's banks at mid-height, it was the worst node of the
# 1000 MHz grade's drop (20.8 mV at engine 4, signoff-13), since that channel
# draws its supply from its ends.
set sram_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set hung 0
foreach {name net_name} $::rxc_macro_clocks {
  set inst  [$block findInst $name]
  set pin   [$inst findITerm clk]
  set root  [$block findNet $net_name]
  set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
  set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]

  # Nearest register leaf buffer
  set best  ""
  set best_distance 0
  foreach entry [rxc_clock_nets $root 0] {
    lassign $entry net inversions sinks cells gates
    if {$sinks == 0 || $cells != 0 || $gates != 0 || $inversions % 2 != 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 962 "no register leaf buffer below $net_name for $name"
  }

  # Own buffer by the clock pin
  set buffer [odb::dbInst_create $block $sram_buffer "${name}_clock_buf"]
  set net    [odb::dbNet_create $block "${name}_clock"]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$pin_x - [$sram_buffer getWidth] / 2}] $north_y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr hung
}
utl::info FLW 963 "clock pins of $hung macros hung on the register tree, a buffer each"
global_connect

# ---- trunk rule --------------------------------------------------------------
# Nets of the tree that drive only its buffers and inverters are the trunk.
# They are routed at twice the spacing, against coupling on the long runs from
# the west edge. The kit's width tables allow only the minimum width or five
# times it, and a trunk at twice the width was routed at the minimum width
# without the extra spacing, so the rule keeps the minimum width.
create_ndr -name rxc_clock_trunk -spacing {M4:M7 *2}
set trunk 0

# Trunk nets of both clocks
foreach clock_port {core_clk hclk} {
  foreach entry [rxc_clock_nets [[$block findBTerm $clock_port] getNet] 1] {
    lassign $entry net inversions sinks
    if {$sinks == 0} {
      assign_ndr -ndr rxc_clock_trunk -net [$net getName]
      incr trunk
    }
  }
}
utl::info FLW 964 "trunk rule on $trunk clock nets"

# ---- constraints with the tree -----------------------------------------------
# Port budgets count from the mean clock arrival at the port registers, which
# exists only now. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
source $::env(RXC_SDC_FILE)
estimate_parasitics -placement

# Skew and pre-repair endpoints
report_clock_skew > $reports/4_clock_skew.rpt
report_clock_min_period >> $reports/4_clock_skew.rpt
report_checks -path_delay max -format end -group_path_count 50 > $reports/4_pre_repair_ends.rpt

# ---- repair at both corners --------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---- reports -----------------------------------------------------------------
# Worst slack and TNS
report_worst_slack -max > $reports/4_timing_summary.rpt
report_tns >> $reports/4_timing_summary.rpt
report_worst_slack -min >> $reports/4_timing_summary.rpt

# Paths at each corner
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/4_setup_paths_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 \
    -format full_clock_expanded > $reports/4_hold_paths_$corner.rpt
}
report_clock_skew >> $reports/4_clock_skew.rpt
