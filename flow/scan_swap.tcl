# ==============================================================================
# scan_swap.tcl : every flop to its scan twin
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ---- twins -------------------------------------------------------------------
# DFFHQN and DFFLQN have scan twins with the same QN output. A flop with Q
# gets the twin and an inverter behind it. Any other flop has no twin and is
# listed as left off the chains.
# Swap counters
set swapped  0
set inverted 0
set skipped  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![regexp {^DFF([HL])(QN?)x([0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> edge output drive suffix]} {
    if {[regexp {^DFF} $name]} {
      lappend skipped [$inst getName]
    }
    continue
  }

  # Scan twin at most x4
  set twin [$db findMaster "SDF${edge}x[expr {min($drive, 4)}]$suffix"]
  if {$twin eq "NULL"} {
    utl::error FLW 920 "no scan twin for $name"
  }

  # Replace under the same name
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net  [[$inst findITerm D] getNet]
  set out_net   [[$inst findITerm $output] getNet]
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} [list CLK $clock_net D $data_net] {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }

  # Output, inverted for Q
  if {$output eq "QN" && $out_net ne "NULL"} {
    [$scan findITerm QN] connect $out_net
  } elseif {$out_net ne "NULL"} {
    set inverter [$db findMaster "INVx2$suffix"]
    set inner    [odb::dbNet_create $block "${inst_name}_qn"]
    set restore  [odb::dbInst_create $block $inverter "${inst_name}_qinv"]
    [$scan findITerm QN] connect $inner
    [$restore findITerm A] connect $inner
    [$restore findITerm Y] connect $out_net
    incr inverted
  }
  incr swapped
}

# ---- scan inputs -------------------------------------------------------------
# SE and SI stay open until the chains are stitched after global placement.
utl::info FLW 921 "scan swap: $swapped flops, $inverted with an output inverter, [llength $skipped] left as they are"
foreach name $skipped {
  utl::info FLW 922 "  not on a chain: $name"
}

# ---- constraints -------------------------------------------------------------
# The swapped flops are new objects under the old names, and exceptions that
# named only old ones would be left out of the stage's SDC. Reading the
# constraints again binds them to the scan flops.
read_sdc $::env(RXC_SDC_FILE)
