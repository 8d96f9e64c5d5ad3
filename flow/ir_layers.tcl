# ==============================================================================
# ir_layers.tcl : share of each grid layer in the static drop
# ==============================================================================

# Each instance takes its power from a sign-off power table of this layout,
# and the drop is solved once as drawn and once with each layer group made
# free of resistance. The drop that a group's removal takes away is its share.
set platform $::env(FLOW_PLATFORM)
set work     $::env(FLOW_REPORT_DIR)
file mkdir $work

# Typical libraries and layout
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---- power by instance -------------------------------------------------------
set table [open $::env(FLOW_POWER)]
gets $table header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  utl::error FLW 990 "$::env(FLOW_POWER) is not a power table by instance"
}
set power [dict create]
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {![string is double -strict $total]} {
    utl::error FLW 991 "unread power table line: $line"
  }
  dict set power $name $total
}
close $table

# Instance powers
set given 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $power $name]} {
    utl::error FLW 992 "no power for $name in $::env(FLOW_POWER)"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $power $name]
  incr given
}

# ---- sheet and cut resistance ------------------------------------------------
# Sign-off's resistances of the trimmed stack, in ohms a square or a cut
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487
          V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401}

# Layer groups freed in turn
set groups [list \
  {as drawn}          {} \
  {M7 straps}         {M7} \
  {M6 straps}         {M6} \
  {M5 stripes}        {M5} \
  {vias V1 to V6}     {V1 V2 V3 V4 V5 V6} \
  {M1 and M2 rails}   {M1 M2} \
  {M3 and M4 pads}    {M3 M4}]

source [file join [file dirname [info script]] supply_sources.tcl]

# ---- analysis ----------------------------------------------------------------
set results [open $work/ir_layers.rpt w]
puts $results [format "%-18s %10s %10s" group VDD_mV VSS_mV]
foreach {label free} $groups {
  # Resistances for this group
  dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance [expr {$layer in $free ? 1e-6 : $value}]
  }
  set row [format "%-18s" $label]

  # Worst drop per net
  foreach {net volts} {VDD 0.70 VSS 0.0} {
    rxc_sources $net $volts $work/$net.vsrc
    analyze_power_grid -net $net -vsrc $work/$net.vsrc -voltage_file $work/$net.csv
    set extreme $volts
    set handle [open $work/$net.csv]
    gets $handle
    while {[gets $handle line] >= 0} {
      set value [lindex [split $line ,] end]
      if {![string is double -strict $value]} {
        utl::error FLW 993 "unread line in $work/$net.csv: $line"
      }
      set extreme [expr {$net eq "VDD" ? min($extreme, $value) : max($extreme, $value)}]
    }
    close $handle
    append row [format " %10.2f" [expr {1000 * abs($extreme - $volts)}]]
  }
  puts $results $row
  flush $results
}
close $results
puts [exec cat $work/ir_layers.rpt]
