# ==============================================================================
# path_classes.tcl : setup slack by path class, and the state loop of each engine
# ==============================================================================
# Reads a layout database at one corner in func, with the SPEF when one is
# given and placement estimates otherwise, and writes the worst setup slack
# and the count of failing endpoints for each class of path, then the state
# loop of each engine from each bank's clock pin to the address and enable
# pins of both banks. A path that fits no class, a missing input or an empty
# class of the state loop fails the script.

# Inputs
set platform $::env(PATHS_PLATFORM)
set corner   $::env(PATHS_CORNER)
set report   $::env(PATHS_REPORT)
set spef     [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : ""}]
file mkdir [file dirname $report]
file delete -force $report

foreach file [concat [list $::env(PATHS_ODB)] $::env(PATHS_SDC) $spef] {
  if {![file exists $file]} {
    puts "FAIL  path_classes: $file is missing"
    exit 1
  }
}

# ---- design ------------------------------------------------------------------
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_db $::env(PATHS_ODB)

# Constraints in func, with the tree once it is built
set ::env(SIGNOFF_MODE) func
set ::SIGNOFF_MODE func
set ::clock_tree_built [expr {$spef ne "" || [info exists ::env(PATHS_TREE)]}]
foreach sdc $::env(PATHS_SDC) {
  read_sdc $sdc
}

# Parasitics
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ---- classes -----------------------------------------------------------------
# Each class is a list of start and end patterns; the first class whose
# patterns both match takes the path. Names are the flat netlist's.
set classes {
  state_loop  {g_engine*u_bank*u_macro*}       {g_engine*u_bank*u_macro/*}
  engine      {g_engine*}                      {g_engine*}
  port_in     {s_axis_* m_axis_tready core_rst_n} {*}
  port_out    {*}                              {s_axis_tready m_axis_*}
  ahb_in      {ahb_* hrst_n}                   {*}
  ahb_out     {*}                              {ahb_*}
  scan_in     {scan_*}                         {*}
  scan_out    {*}                              {scan_out*}
  bridge      {*}                              {u_bridge*}
  aligner     {*}                              {u_aligner*}
  broadcast   {u_dispatch* u_aligner*}         {g_engine*}
  dispatch    {*}                              {u_dispatch*}
  reorder     {*}                              {u_rob*}
  lookup      {*}                              {u_lookup*}
  ingress     {*}                              {u_ingress*}
  ahb         {*}                              {u_ahb*}
  engine_in   {*}                              {g_engine*}
  other       {*}                              {*}
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# One path to each endpoint, worst first
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
array set worst {}
array set failing {}
array set count {}
array set example {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set class ""
  foreach {name starts ends} $classes {
    if {[matches $start $starts] && [matches $end $ends]} {
      set class $name
      break
    }
  }
  if {$class eq ""} {
    puts "FAIL  path_classes: no class for $start -> $end"
    exit 1
  }
  incr count($class)
  if {![info exists worst($class)] || $slack < $worst($class)} {
    set worst($class) $slack
    set example($class) "$start -> $end"
  }
  if {$slack < 0} {
    incr failing($class)
  }
}

set out [open $report w]
puts $out "# setup at $corner in func, [expr {$spef ne "" ? "with $spef" : "with placement estimates"}]"
puts $out [format "%-12s %10s %9s %9s  %s" class worst_ps endpoints failing "worst path"]
foreach {name starts ends} $classes {
  if {![info exists count($name)]} {
    continue
  }
  set fails [expr {[info exists failing($name)] ? $failing($name) : 0}]
  puts $out [format "%-12s %+10.1f %9d %9d  %s" $name $worst($name) $count($name) $fails $example($name)]
}

# ---- state loop by engine ----------------------------------------------------
# From each bank's clock pin to the address and enable pins of the same bank
# and of the other bank.
puts $out ""
puts $out [format "%-8s %-6s %-6s %10s %10s  %s" engine from to slack_ps data_ps "worst endpoint"]
set loop_worst 1e9
for {set engine 0} {$engine < 8} {incr engine} {
  foreach from {0 1} {
    foreach to {0 1} {
      set clock_pin [get_pins -quiet "g_engine\[$engine\].u_engine.u_bank$from.u_macro/clk"]
      set ends [get_pins -quiet "g_engine\[$engine\].u_engine.u_bank$to.u_macro/addr_in* g_engine\[$engine\].u_engine.u_bank$to.u_macro/ce_in"]
      if {$clock_pin eq "" || $ends eq ""} {
        puts "FAIL  path_classes: no bank pins in engine $engine"
        exit 1
      }
      set path [find_timing_paths -path_delay max -from $clock_pin -to $ends -group_path_count 1]
      if {$path eq ""} {
        puts "FAIL  path_classes: no path from bank $from to bank $to in engine $engine"
        exit 1
      }
      set slack [get_property $path slack]
      set arrival [get_property $path arrival]
      set loop_worst [expr {min($loop_worst, $slack)}]
      puts $out [format "%-8d %-6s %-6s %+10.1f %10.1f  %s" $engine bank$from bank$to $slack $arrival \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
puts $out [format "state loop worst %+.1f ps" $loop_worst]

# ---- lowest match ID ---------------------------------------------------------
# The compare of revision 4 ends at first_id and result_first of each engine.
puts $out ""
puts $out [format "%-8s %-13s %10s  %s" engine register slack_ps "worst path"]
set lowest_ends {}
for {set engine 0} {$engine < 8} {incr engine} {
  foreach register {first_id result_first} {
    set ends [get_pins -quiet "g_engine\[$engine\].u_engine.${register}\[*\]*/D"]
    if {$ends eq ""} {
      puts "FAIL  path_classes: no $register registers in engine $engine"
      exit 1
    }
    lappend lowest_ends {*}$ends
    set path [find_timing_paths -path_delay max -to $ends -group_path_count 1]
    puts $out [format "%-8d %-13s %+10.1f  %s -> %s" $engine $register [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $out
report_checks -to $lowest_ends -path_delay max -group_path_count 2 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file rootname $report]_lowest.rpt

# Worst state-loop path in full
set worst_loop [find_timing_paths -path_delay max -from [get_pins -quiet g_engine*.u_engine.u_bank*.u_macro/clk] \
  -to [get_pins -quiet {g_engine*.u_engine.u_bank*.u_macro/addr_in* g_engine*.u_engine.u_bank*.u_macro/ce_in}] -group_path_count 1]
set handle [open [file rootname $report]_loop.rpt w]
close $handle
report_checks -from [get_pins -quiet g_engine*.u_engine.u_bank*.u_macro/clk] \
  -to [get_pins -quiet {g_engine*.u_engine.u_bank*.u_macro/addr_in* g_engine*.u_engine.u_bank*.u_macro/ce_in}] \
  -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file rootname $report]_loop.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > [file rootname $report]_worst.rpt
puts "path_classes: [file normalize $report]"
