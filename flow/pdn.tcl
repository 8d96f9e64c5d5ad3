# ==============================================================================
# pdn.tcl : M1 rails with M6 and M7 straps
# ==============================================================================

# ---- supply nets -------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core_llx [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# ---- core grid ---------------------------------------------------------------
# M7 carries each net as a pair of 0.544 um wires every 12 um, counted from
# the die's west edge so that the pattern continues across abutting blocks.
# Offsets give the centre of a wire, counted from the core's west edge.
# A single wire per net drops about 36 mV at the macro row, over the 21 mV
# limit. The wires run to the die edge, where the supply is fed.
set strap_pitch $::env(RXC_M7_PITCH)
set strap_width 0.544
set pair_pitch  0.80
set vdd_x       $::env(RXC_M7_VDD_X)
set vss_x       $::env(RXC_M7_VSS_X)

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins

foreach {net x} [list VDD $vdd_x VDD [expr {$vdd_x + $pair_pitch}] \
                      VSS $vss_x VSS [expr {$vss_x + $pair_pitch}]] {
  add_pdn_stripe -grid core -layer M7 -nets $net -width $strap_width \
    -pitch $strap_pitch -offset [expr {$x - $core_llx}] \
    -extend_to_boundary
}

# ---- channel stripes ---------------------------------------------------------
# Rows in a channel between two macros are cut off from the rest, and a
# channel under 12 um wide can miss the M7 pair of one net. A VDD and VSS
# stripe on M5 runs down the middle of each such channel instead.
set halo [lindex $::env(MACRO_ROWS_HALO_X) 0]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box xMax]]
  }
}
set macro_boxes [lsort -integer -index 0 $macro_boxes]

set channel_width 0.504
set channel_space 0.504
set channels 0
for {set i 1} {$i < [llength $macro_boxes]} {incr i} {
  set left  [expr {[lindex $macro_boxes [expr {$i - 1}] 1] / double($dbu)}]
  set right [expr {[lindex $macro_boxes $i 0] / double($dbu)}]
  set rows  [expr {$right - $left - 2 * $halo}]
  if {$rows < 1.0 || $rows >= $strap_pitch} {
    continue
  }
  set middle [expr {($left + $right) / 2.0}]
  set first  [expr {$middle - ($channel_space + $channel_width) / 2}]
  add_pdn_stripe -grid core -layer M5 -width $channel_width \
    -spacing $channel_space -pitch [expr {2 * ($channel_width + $channel_space)}] \
    -offset [expr {$first - $core_llx}] -number_of_straps 1 -starts_with POWER
  incr channels
}
utl::info FLW 950 "power grid: M5 stripes in $channels macro channels"

add_pdn_connect -grid core -layers {M1 M7}
add_pdn_connect -grid core -layers {M1 M5}

# ---- macro grid --------------------------------------------------------------
# The SRAMs' supply pins are horizontal M4 bars. M5 stripes over each macro
# join them to M6 straps, which the M7 pairs cross. M6 stays off the cell
# rows, where a strap would shadow the rails below it from M7.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x34} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width $strap_width -pitch 6.0 -offset 1.5

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
