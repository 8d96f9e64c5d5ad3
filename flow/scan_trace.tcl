# ==============================================================================
# scan_trace.tcl : scan chain view traced from the database
# ==============================================================================

set view_path $::env(SCAN_TRACE_VIEW)
file delete $view_path

read_db $::env(SCAN_TRACE_ODB)
if {[info exists ::env(SCAN_TRACE_EDITS)] && $::env(SCAN_TRACE_EDITS) ne ""} {
  source $::env(SCAN_TRACE_EDITS)
}
set block [ord::get_db_block]

# ---- faults ------------------------------------------------------------------
# Every fault is kept, and the first few of each kind are printed.
set faults [dict create]
proc rxc_fault {kind text} {
  upvar #0 faults faults
  dict lappend faults $kind $text
}

# View names carry no escapes, as in the Verilog netlist.
proc rxc_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# ---- backward walk -----------------------------------------------------------
# Source of a net through buffers and inverters, and through clock gates
# when asked. Returns the kind (port, pin, open, drivers), the port name or
# driving pin, and the number of inversions on the way.
proc rxc_source {net {through_gates 0}} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list open "" $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] == 0} {
      return [list open "" $inversions]
    }
    if {[llength $drivers] > 1} {
      return [list drivers $drivers $inversions]
    }
    set driver [lindex $drivers 0]
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $master -> kind]} {
      if {$kind in {INV CKINV}} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } elseif {$through_gates && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list pin $driver $inversions]
    }
  }
  return [list open "" $inversions]
}

# Driver in words
proc rxc_describe {kind object} {
  switch $kind {
    port    { return "port $object" }
    open    { return "nothing" }
    drivers {
      set pins {}
      foreach iterm $object {
        lappend pins "[rxc_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
      }
      return "[llength $object] drivers ([join $pins {, }])"
    }
    pin {
      set inst [$object getInst]
      return "[rxc_name $inst]/[[$object getMTerm] getName] ([[$inst getMaster] getName])"
    }
  }
}

# ---- scan flops and ports ----------------------------------------------------
# Spare flops (spare_*) are plain flops off the chains, so SDF* leaves them out.
set flops {}
set inst_of [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set inst_of [rxc_name $inst] $inst
  }
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  if {[$block findBTerm "scan_out\[$chain_count\]"] eq "NULL"} {
    rxc_fault "dangling" "scan_in\[$chain_count\] has no scan_out\[$chain_count\]"
  }
  incr chain_count
}
if {$chain_count == 0 || [llength $flops] == 0} {
  puts "FAIL  no chain: [llength $flops] scan flops, $chain_count scan_in ports in $::env(SCAN_TRACE_ODB)"
  exit 1
}

# ---- links -------------------------------------------------------------------
# Each SI pin and scan_out port is walked back to the QN pin or scan_in port
# that feeds it. A stage is named by its flop or as in:K.
set next_of [dict create]
set link_inversions [dict create]
foreach inst $flops {
  set name [rxc_name $inst]
  lassign [rxc_source [[$inst findITerm SI] getNet]] kind object inversions
  if {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $object -> chain]} {
    set stage in:$chain
  } elseif {$kind eq "pin" && [string match SDF* [[[$object getInst] getMaster] getName]]
            && [[$object getMTerm] getName] eq "QN"} {
    set stage [rxc_name [$object getInst]]
  } elseif {$kind eq "drivers"} {
    rxc_fault "reached twice" "$name is reached from [rxc_describe $kind $object] on its SI"
    continue
  } else {
    rxc_fault "dangling" "SI of $name is driven by [rxc_describe $kind $object]"
    continue
  }
  dict lappend next_of $stage $name
  dict set link_inversions $name $inversions
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    continue
  }
  lassign [rxc_source [$port getNet]] kind object inversions
  if {$kind eq "pin" && [string match SDF* [[[$object getInst] getMaster] getName]]
      && [[$object getMTerm] getName] eq "QN"} {
    dict lappend next_of [rxc_name [$object getInst]] out:$chain
    dict set link_inversions out:$chain $inversions
  } else {
    rxc_fault "dangling" "scan_out\[$chain\] is driven by [rxc_describe $kind $object]"
  }
}

# Branches
dict for {stage targets} $next_of {
  if {[llength $targets] > 1} {
    rxc_fault "branch" "$stage drives [llength $targets] scan inputs: [join [lrange $targets 0 3] {, }]"
  }
}

# ---- chains ------------------------------------------------------------------
# inv is 1 where a flop holds, or scan_out shows, the complement of the bit
# entered at scan_in. QN inverts at every stage.
set chain_of [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stage  in:$chain
  set inv    0
  set order  {}
  set ending ""
  while {[llength $order] <= [llength $flops]} {
    if {![dict exists $next_of $stage]} {
      rxc_fault "dangling" "chain $chain stops at $stage, which reaches no SI or scan_out"
      break
    }
    set targets [dict get $next_of $stage]
    if {[llength $targets] > 1} {
      break
    }
    set target [lindex $targets 0]
    if {[string match out:* $target]} {
      if {$target ne "out:$chain"} {
        rxc_fault "dangling" "chain $chain ends at scan_out\[[string range $target 4 end]\]"
        break
      }
      set ending [expr {$inv ^ 1 ^ ([dict get $link_inversions $target] % 2)}]
      break
    }
    set inv [expr {($stage eq "in:$chain" ? 0 : $inv ^ 1) ^ ([dict get $link_inversions $target] % 2)}]
    lappend order [list $target $inv]
    dict set chain_of $target $chain
    set stage $target
  }
  set chain_order($chain) $order
  set chain_ending($chain) $ending
}

# ---- flops on no chain -------------------------------------------------------
# A flop that no chain reaches either sits in a closed loop or hangs off a
# broken link.
set previous_of [dict create]
dict for {stage targets} $next_of {
  foreach target $targets {
    dict set previous_of $target $stage
  }
}
set looped [dict create]
set off_chain {}
foreach inst $flops {
  set name [rxc_name $inst]
  if {[dict exists $chain_of $name] || [dict exists $looped $name]} {
    continue
  }
  set path [list $name]
  set stage $name
  while {[dict exists $previous_of $stage] && [llength $path] <= [llength $flops]} {
    set stage [dict get $previous_of $stage]
    if {$stage eq $name} {
      foreach member $path {
        dict set looped $member 1
      }
      rxc_fault "loop" "$name closes a loop of length [llength $path] through SI and QN"
      break
    }
    lappend path $stage
  }
  if {![dict exists $looped $name]} {
    lappend off_chain $name
  }
}
if {[llength $off_chain] > 0} {
  rxc_fault "off chain" "[llength $off_chain] of [llength $flops] scan flops on no chain, such as [join [lrange $off_chain 0 2] {, }]"
}

# ---- clock and scan enable ---------------------------------------------------
# Walks are kept by net, since many flops share a leaf net.
set walk_of [dict create]
proc rxc_cached_source {net through_gates} {
  upvar #0 walk_of walk_of
  if {$net eq "NULL"} {
    return [list open "" 0]
  }
  set key "$through_gates [$net getName]"
  if {![dict exists $walk_of $key]} {
    dict set walk_of $key [rxc_source $net $through_gates]
  }
  return [dict get $walk_of $key]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clocks {}
  foreach member $chain_order($chain) {
    set name [lindex $member 0]
    set inst [dict get $inst_of $name]

    # Clock port
    lassign [rxc_cached_source [[$inst findITerm CLK] getNet] 1] kind object inversions
    if {$kind ne "port" || $inversions % 2} {
      rxc_fault "clock" "CLK of $name is driven by [rxc_describe $kind $object] through $inversions inverters"
    } elseif {$object ni $clocks} {
      lappend clocks $object
    }

    # Shift with scan_en high
    lassign [rxc_cached_source [[$inst findITerm SE] getNet] 0] kind object inversions
    if {$kind ne "port" || $object ne "scan_en" || $inversions % 2} {
      rxc_fault "scan enable" "SE of $name is driven by [rxc_describe $kind $object] through $inversions inverters"
    }
  }
  if {[llength $clocks] > 1} {
    rxc_fault "clock" "chain $chain mixes the clocks [join $clocks {, }]"
  }
  set chain_clock($chain) [lindex $clocks 0]
}

# ---- verdict -----------------------------------------------------------------
set total 0
dict for {kind texts} $faults {
  foreach text [lrange $texts 0 9] {
    puts "FAIL  $kind: $text"
  }
  if {[llength $texts] > 10} {
    puts "FAIL  $kind: [expr {[llength $texts] - 10}] more"
  }
  incr total [llength $texts]
}
if {$total > 0} {
  puts "scan_trace: $total faults in $::env(SCAN_TRACE_ODB), no view written"
  exit 1
}

# ---- view --------------------------------------------------------------------
set view [open $view_path w]
puts $view "# [file tail $view_path] : scan chains of [$block getName]"
puts $view "# Written by flow/scan_trace.tcl from [file tail $::env(SCAN_TRACE_ODB)]. Shift with scan_mode"
puts $view "# and scan_en at 1, one bit each rising clock edge. inv and out_inv are 1"
puts $view "# where the flop holds, or scan_out shows, the complement of the bit"
puts $view "# entered at scan_in."
puts $view "#"
puts $view [format "# %-6s %-5s %-13s %-13s %-9s %6s %7s" type chain scan_in scan_out clock length out_inv]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $view [format "  %-6s %-5d %-13s %-13s %-9s %6d %7d" chain $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
    $chain_clock($chain) [llength $chain_order($chain)] $chain_ending($chain)]
}
puts $view "#"
puts $view [format "# %-6s %-5s %8s %3s  %s" type chain position inv instance]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach member $chain_order($chain) {
    lassign $member name inv
    puts $view [format "  %-6s %-5d %8d %3d  %s" flop $chain $position $inv $name]
    incr position
  }
}
close $view
puts "scan_trace: $chain_count chains, [llength $flops] flops, written to $view_path"
