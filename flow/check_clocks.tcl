# ==============================================================================
# check_clocks.tcl : clock insertion and skew at one corner
# ==============================================================================

# Inputs and report
set corner   $::env(CLOCKS_CORNER)
set platform $::env(CLOCKS_PLATFORM)
set report   $::env(CLOCKS_REPORT)
file mkdir [file dirname $report]
file delete -force $report

# ---- corner libraries --------------------------------------------------------
# Libraries of this corner only
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib

# Routed design and parasitics
read_db $::env(CLOCKS_ODB)
if {[info exists ::env(CLOCKS_EDITS)] && $::env(CLOCKS_EDITS) ne ""} {
  source $::env(CLOCKS_EDITS)
}
read_spef $::env(CLOCKS_SPEF)

# Functional constraints with the tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CLOCKS_SDC)

# The figures are the tree's own, so the 5% variation derates come off.
unset_timing_derate

# ---- parasitics on the clock nets --------------------------------------------
set annotation [file rootname $report]_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set bare {}
set handle [open $annotation]
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "FAIL  unread line in $annotation: $line"
    exit 1
  }
  if {[get_property $pin clocks] ne ""} {
    lappend bare $name
  }
}
close $handle

# ---- clock pins --------------------------------------------------------------
# Registers and SRAMs are reported apart, because each SRAM hangs on a buffer
# of its own beside a register leaf buffer. Spare flip-flops (spare_*) are
# reported apart too, because they drive nothing and sit away from the
# registers whose skew the chip reads. They still need an arrival.
set block    [ord::get_db_block]
set expected {}
set macros   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend expected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# Arrivals by clock and kind
array set arrivals {}
set unclocked {}
set found     {}
foreach pin [all_registers -clock_pins] {
  set name   [get_full_name $pin]
  set cell   [get_property [get_cells -of_objects $pin] ref_name]
  set kind   [expr {$cell in $macros ? "SRAM" : "registers"}]
  if {[string match spare_* [string map {\\ {}} $name]]} {
    set kind spares
  }
  if {$kind eq "SRAM"} {
    lappend found [string map {\\ {}} $name]
  }
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked $name
    continue
  }
  lappend arrivals([get_name $clocks],$kind) $arrival
}

# Macro pins never reached
foreach name $expected {
  if {[string map {\\ {}} $name] ni $found} {
    lappend unclocked $name
  }
}

# ---- table -------------------------------------------------------------------
set rows {}
foreach clock {core_clk hclk} {
  foreach kind {registers SRAM spares} {
    if {![info exists arrivals($clock,$kind)]} {
      if {$kind eq "registers"} {
        lappend unclocked "every $clock register"
      }
      continue
    }
    set values  $arrivals($clock,$kind)
    set least   [tcl::mathfunc::min {*}$values]
    set most    [tcl::mathfunc::max {*}$values]
    set mean    [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    lappend rows [format "%-6s %-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock $kind \
      [llength $values] $least $mean $most [expr {$most - $least}]]
  }
}

# Report file and log
set handle [open $report w]
puts $handle [join $rows \n]
close $handle
puts [format "%-6s %-9s %-9s %6s %8s %8s %8s %8s" corner clock sinks pins min_ps mean_ps max_ps skew_ps]
puts [join $rows \n]

# ---- verdict -----------------------------------------------------------------
# Missing figures fail. The skews are reported, and no bound is applied here.
set failures 0
if {[llength $bare] > 0} {
  puts "FAIL  [llength $bare] clock drivers without parasitics, such as [lindex $bare 0]"
  incr failures
}
if {[llength $unclocked] > 0} {
  puts "FAIL  [llength $unclocked] clock pins without an arrival, such as [lindex $unclocked 0]"
  incr failures
}
if {$failures > 0} {
  file delete -force $report
  exit 1
}
puts "PASS  every register and SRAM clock pin timed at $corner"
