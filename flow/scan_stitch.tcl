# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ==============================================================================

# Handles and chain count
set block  [ord::get_db_block]
set db     [ord::get_db]
set chains $::env(RXC_SCAN_CHAINS)
set hclk_chain [expr {$chains - 1}]

# ---- net tracing -------------------------------------------------------------
# Driver of a net
proc rxc_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {}
}

# Sole input of a cell
proc rxc_single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# Clock port behind a pin
proc rxc_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [rxc_driver $net] kind object
    if {$kind eq "port"} {
      return $object
    }
    if {$kind ne "inst"} {
      return ""
    }
    set master [[$object getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$object findITerm CLK] getNet]
    } elseif {[set input [rxc_single_input $object]] ne ""} {
      set net [$input getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ---- flops by clock ----------------------------------------------------------
set flops [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [rxc_clock_root [[$inst findITerm CLK] getNet]]
  if {$root ne "core_clk" && $root ne "hclk"} {
    utl::error FLW 940 "scan flop [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $inst $x $y]
  dict set clock_of [$inst getName] $root
}

# A synchronizer's first stage takes D from a flop of the other clock, or
# from a reset port. It must not end a chain, or the last shift edge samples
# a crossing.
proc rxc_first_stage {inst clock_of} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    lassign [rxc_driver $net] kind object
    if {$kind eq "port"} {
      return [expr {$object in {core_rst_n hrst_n}}]
    }
    if {$kind ne "inst"} {
      return 0
    }
    set name [$object getName]
    if {[dict exists $clock_of $name]} {
      return [expr {[dict get $clock_of $name] ne [dict get $clock_of [$inst getName]]}]
    }
    set input [rxc_single_input $object]
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# ---- order -------------------------------------------------------------------
# Core flops are cut into equal bands by height. Each chain runs east along
# the lower half of its band and back west along the upper half, so both of
# its ends lie at the west edge beside the scan ports.
proc rxc_band_order {members} {
  set members [lsort -integer -index 2 $members]
  set half    [expr {[llength $members] / 2}]
  set lower   [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set upper   [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  return [concat $lower $upper]
}

# Core bands and hclk chain
set order [dict create]
set core  [lsort -integer -index 2 [dict get $flops core_clk]]
set count [llength $core]
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
  set first [expr {$chain * $count / $hclk_chain}]
  set last  [expr {($chain + 1) * $count / $hclk_chain - 1}]
  dict set order $chain [rxc_band_order [lrange $core $first $last]]
}
dict set order $hclk_chain [rxc_band_order [dict get $flops hclk]]

# ---- chain ends --------------------------------------------------------------
# Synchronizers off chain ends
dict for {chain members} $order {
  set end [expr {[llength $members] - 1}]
  for {set index $end} {$index >= 0} {incr index -1} {
    if {![rxc_first_stage [lindex $members $index 0] $clock_of]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 941 "chain $chain has only synchronizer first stages"
  }
  if {$index != $end} {
    set keeper  [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $keeper]]
    dict set order $chain $members
  }
}

# ---- scan outputs ------------------------------------------------------------
# Buffers of the flops' flavour
regexp {_ASAP7_75t_[A-Z]+$} [[[lindex [dict get $flops core_clk] 0 0] getMaster] getName] suffix
set leaf_buffer [$db findMaster BUFx2$suffix]
set tree_buffer [$db findMaster BUFx4$suffix]

# Port net, made if missing
proc rxc_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 942 "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The netlist drives scan_out from constants until now. Those drivers go, and
# a buffer from the chain's last QN takes their place.
proc rxc_drop_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach pin [$input getITerms] {
        if {[$pin isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$input getBTerms]] == 0} {
        foreach pin [$input getITerms] {
          odb::dbInst_destroy [$pin getInst]
        }
        odb::dbNet_destroy $input
      }
    }
  }
}

# QN net, made if missing
proc rxc_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# ---- stitch ------------------------------------------------------------------
# ASAP7 scan flops have QN only, so the data inverts at every stage.
set enable_net [rxc_port_net scan_en]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position clock instance"
set leaf_size 24

dict for {chain members} $order {
  # SI from the previous stage
  set previous [rxc_port_net "scan_in\[$chain\]"]
  set position 0
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set previous [rxc_output_net $inst]
    puts $chain_file "$chain $position [dict get $clock_of [$inst getName]] [$inst getName]"
    incr position
  }

  # Output buffer at the end
  set out_net [rxc_port_net "scan_out\[$chain\]"]
  rxc_drop_driver $out_net
  set out_buffer [odb::dbInst_create $block $tree_buffer "scan_out_buf_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  lassign [lrange [lindex $members end] 1 2] x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED
  $out_buffer setDoNotTouch 1

  # scan_en reaches the chain through one trunk buffer and a leaf buffer for
  # every run of flops along the chain. The buffers are marked do-not-touch,
  # or timing-driven placement strips them with the synthesis buffers. Buffer
  # names end in _buf, because a netlist reader refuses a cell that has the
  # name of a net.
  set trunk     [odb::dbInst_create $block $tree_buffer "scan_en_trunk_buf_$chain"]
  set trunk_net [odb::dbNet_create $block "scan_en_trunk_$chain"]
  [$trunk findITerm A] connect $enable_net
  [$trunk findITerm Y] connect $trunk_net
  set sum_x 0
  set sum_y 0
  for {set start 0} {$start < [llength $members]} {incr start $leaf_size} {
    set run  [lrange $members $start [expr {$start + $leaf_size - 1}]]
    set leaf [odb::dbInst_create $block $leaf_buffer "scan_en_leaf_buf_${chain}_$start"]
    set net  [odb::dbNet_create $block "scan_en_leaf_${chain}_$start"]
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm Y] connect $net
    set run_x 0
    set run_y 0
    foreach member $run {
      lassign $member inst x y
      [$inst findITerm SE] connect $net
      incr run_x $x
      incr run_y $y
    }
    $leaf setLocation [expr {$run_x / [llength $run]}] [expr {$run_y / [llength $run]}]
    $leaf setPlacementStatus PLACED
    $leaf setDoNotTouch 1
    incr sum_x $run_x
    incr sum_y $run_y
  }
  $trunk setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $trunk setPlacementStatus PLACED
  $trunk setDoNotTouch 1
}
close $chain_file

# ---- balance -----------------------------------------------------------------
set lengths {}
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
  lappend lengths [llength [dict get $order $chain]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
utl::info FLW 943 "scan: core_clk chains 0 to [expr {$hclk_chain - 1}] hold $shortest to $longest flops, hclk chain $hclk_chain holds [llength [dict get $order $hclk_chain]]"
if {$longest > 1.1 * $shortest} {
  utl::error FLW 944 "core_clk chains are not balanced within 10%"
}
