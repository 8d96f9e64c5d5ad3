# ==============================================================================
# pdn.tcl : M1 and M2 rails with M6 and M7 straps
# ==============================================================================

# ---- supply nets -------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Single voltage domain
set_voltage_domain -name CORE -power VDD -ground VSS

# Handles and core edge
set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set dbu      [$block getDbUnitsPerMicron]
set core_llx [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# ---- core grid ---------------------------------------------------------------
# M7 carries each net as a pair of 0.572 um wires every 12 um, counted from
# the die's west edge so that the pattern continues across abutting blocks.
# Offsets give the centre of a wire, counted from the core's west edge.
# A single wire per net drops about 36 mV at the macro row, over the 21 mV
# limit. The wires run to the die edge, where the supply is fed.
#
# Nearly all of the drop is along these wires, so both grades widen them
# from 0.544 um (releases 1.0 and 1.1) on the same centre lines, for the
# 1000 MHz grade's current (SG-1), as far as the 25% share of the M7 tracks
# allows. Counted on the track grid, where a track within the spacing table's
# 0.072 um of a wide wire is lost, 0.572 um is the widest wire on these centre
# lines within 25% (ir-03): it takes 24.5% of the tracks, where the 0.608 um
# wires of the first 1.2 build took 25.6% (ir-05). By width and minimum
# spacing the grid takes 21.2%.
set strap_pitch $::env(RXC_M7_PITCH)
set strap_width 0.572
set pair_pitch  0.80
set vdd_x       $::env(RXC_M7_VDD_X)
set vss_x       $::env(RXC_M7_VSS_X)

define_pdn_grid -name core -voltage_domains CORE -pins M7

# M2 doubles the rails, as in the kit's own grid. M1 alone dropped up to
# 30 mV along a rail between two M7 pairs under busy cells.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M7 wire pairs
foreach {net x} [list VDD $vdd_x VDD [expr {$vdd_x + $pair_pitch}] \
                      VSS $vss_x VSS [expr {$vss_x + $pair_pitch}]] {
  add_pdn_stripe -grid core -layer M7 -nets $net -width $strap_width \
    -pitch $strap_pitch -offset [expr {$x - $core_llx}] \
    -extend_to_boundary
}

# ---- row gap stripes ---------------------------------------------------------
# Rows between two macros of the row are cut off from the bands, and an M7
# pair of each net need not cross them. A VDD and VSS stripe on M5 runs down
# the full core height for every 6 um of such rows, so that no cell there
# lies more than about 3 um of rail from a stripe.
set halo [lindex $::env(MACRO_ROWS_HALO_X) 0]

# Macro boxes west to east
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macro_boxes [$inst getBBox]
  }
}
set macro_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $macro_boxes]

# Stripe pairs in each gap
set gap_width  0.504
set gap_space  0.504
set gap_pair   [expr {$gap_width + $gap_space}]
set gap_pitch  6.0
set gap_count  0
for {set i 1} {$i < [llength $macro_boxes]} {incr i} {
  set left  [expr {[[lindex $macro_boxes [expr {$i - 1}]] xMax] / double($dbu)}]
  set right [expr {[[lindex $macro_boxes $i] xMin] / double($dbu)}]
  set rows  [expr {$right - $left - 2 * $halo}]
  if {$rows < 1.0} {
    continue
  }
  set pairs [expr {int(ceil($rows / $gap_pitch))}]
  set step  [expr {($right - $left) / $pairs}]
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set middle [expr {$left + ($pair + 0.5) * $step}]
    set first  [expr {$middle - $gap_pair / 2}]
    add_pdn_stripe -grid core -layer M5 -width $gap_width -spacing $gap_space \
      -pitch [expr {2 * $gap_pair}] -offset [expr {$first - $core_llx}] \
      -number_of_straps 1 -starts_with POWER
    incr gap_count
  }
}
utl::info FLW 950 "power grid: $gap_count M5 stripe pairs between macros"

# The default cut arrays of the stacks from the rails to M7 put the V6 cuts
# 34 nm apart, under the 45 nm that the kit's deck asks (route-07), so their
# cuts stand on a 78 nm pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M2 M5}

# ---- macro row straps --------------------------------------------------------
# Horizontal M6 straps cross the macro row from the first macro to the last,
# seven of each net at the SRAMs' 6 um pitch, and join every M7 wire over the
# row and the M5 stripes over and between the macros, so the action pair and
# each engine's channel also draw on their neighbours' M7 pairs. They stop at
# the row's ends, because an M6 strap over a cell row cuts the stacked vias
# from M7 to the rails. pdngen draws straps only over the whole core, so these
# are drawn here and joined to the grid as existing wires.

# Each strap is centred midway between two rails, which clears the via stacks
# on the next rails by 0.106 um. M6 needs 0.072 um beside a wide wire, and a
# strap at the plain 6 um pitch came within 0.061 um of them (route-01).
set row_llx    [[lindex $macro_boxes 0] xMin]
set row_urx    [[lindex $macro_boxes end] xMax]
set row_lly    [[lindex $macro_boxes 0] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m6         [$tech findLayer M6]
set m6_width   0.544
set half       [expr {round($m6_width * $dbu / 2)}]
foreach {net offset} {VSS 1.5 VDD 4.5} {
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  for {set strap 0} {$strap < 7} {incr strap} {
    set rails [expr {int(($offset + 6.0 * $strap) * $dbu / $row_height)}]
    set y     [expr {$row_lly + round(($rails + 0.5) * $row_height)}]
    odb::dbSBox_create $wire $m6 $row_llx [expr {$y - $half}] $row_urx [expr {$y + $half}] STRIPE
  }
}

# Straps joined as existing
define_pdn_grid -existing -name row_straps
add_pdn_connect -grid row_straps -layers {M5 M6}
add_pdn_connect -grid row_straps -layers {M6 M7} -cut_pitch {0.078 0.078}

# ---- macro grid --------------------------------------------------------------
# The SRAMs' supply pins are horizontal M4 bars. M5 stripes over each macro
# join them to the row straps.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x34} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}

# M5 over each macro
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.4 -offset 0.6

# Bars to stripes to straps
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
