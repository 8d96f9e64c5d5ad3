# ==============================================================================
# check_model.tcl : Liberty model against the block's own timing
# ==============================================================================

# Run settings
set step      $::env(MODEL_STEP)
set corner    $::env(MODEL_CORNER)
set mode      $::env(MODEL_MODE)
set views     $::env(MODEL_VIEWS)
set work      $::env(MODEL_WORK)
set slew      $::env(MODEL_SLEW_PS)
set load      $::env(MODEL_LOAD_FF)
set tolerance $::env(MODEL_TOLERANCE_PS)
set figures   $work/block_${mode}_$corner.txt

# ---- compared arcs -----------------------------------------------------------
# Sampled ports per interface
set arcs(func) {
  s_axis_tdata[0]   core_clk  s_axis_tdata[255] core_clk  s_axis_tkeep[31]  core_clk
  s_axis_tuser[22]  core_clk  s_axis_tvalid     core_clk  s_axis_tlast      core_clk
  s_axis_tready     core_clk
  m_axis_tready     core_clk  m_axis_tvalid     core_clk  m_axis_tdata[0]   core_clk
  m_axis_tdata[63]  core_clk
  ahb_hsel          hclk      ahb_haddr[2]      hclk      ahb_htrans[1]     hclk
  ahb_hwdata[31]    hclk      ahb_hready        hclk      ahb_hreadyout     hclk
  ahb_hrdata[0]     hclk      ahb_hresp         hclk      hrst_n            hclk
}
set arcs(shift) {
  scan_in[3]        core_clk  scan_out[3]       core_clk  scan_in[15]       hclk
  scan_out[15]      hclk      scan_en           core_clk  scan_en           hclk
  core_rst_n        core_clk  hrst_n            hclk
}

# ---- design ------------------------------------------------------------------
if {$step eq "block"} {
  set platform $::env(MODEL_PLATFORM)
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
  read_verilog $views/rxc.v
  link_design rxc
  read_spef $views/rxc_$corner.spef
} else {
  set model $::env(MODEL_LIB)
  if {![file isfile $model] || ![file isfile $figures]} {
    puts "FAIL  model $model or block figures $figures missing"
    exit 1
  }
  read_liberty $model
  read_verilog $work/rxc_wrapper.v
  link_design rxc_wrapper
}

# ---- comparison constraints --------------------------------------------------
# The same in the block and model runs: the mode's clocks and case analysis,
# the block's derates, one slew at every input and one load at every output,
# no uncertainty and no port delay but the one that each measurement sets.
# The model carries the clock tree, so its clocks need no latency.
set shift [expr {$mode eq "shift"}]
create_clock -name core_clk -period [expr {$shift ? 10000 : 1250}] [get_ports core_clk]
create_clock -name hclk     -period [expr {$shift ? 10000 : 2500}] [get_ports hclk]
set_propagated_clock [all_clocks]
if {$shift} {
  set_case_analysis 1 [get_ports scan_mode]
} else {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Derates as in constraints/rxc.sdc. The model's checks already carry them,
# and its delay arcs take them as any cell's do.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
foreach macro {fakeram_256x64 fakeram7_256x34} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late  1.10 -cell_delay $cells
  }
}

# Port slew and load
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]

# measure PORT CLOCK KIND ?TO? gives the setup or hold of an input, or the
# latest (max) or earliest (min) clock-to-output of an output, in ps, or
# none where no path is timed.
proc measure {port clock kind {to ""}} {
  set pin   [get_ports $port]
  set clk   [get_clocks $clock]
  set delay [expr {$kind in {setup max} ? "max" : "min"}]
  if {[get_property $pin direction] eq "input"} {
    set_input_delay 0 -clock $clk $pin
    if {$to eq ""} {
      set ends [find_timing_paths -from $pin -to $clk -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends {}
      foreach end [find_timing_paths -from $pin -to $to -path_delay $delay -group_path_count 1000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[get_name [get_property $end endpoint_clock]] eq $clock} {
          lappend ends $end
        }
      }
    }
    unset_input_delay -clock $clk $pin
  } else {
    set_output_delay 0 -clock $clk $pin
    set ends [find_timing_paths -from [expr {$to eq "" ? $clk : $to}] -to $pin -path_delay $delay \
                -group_path_count 1 -endpoint_path_count 1]
    unset_output_delay -clock $clk $pin
  }
  if {![llength $ends]} {
    return none
  }
  set slacks   [lmap end $ends {get_property $end slack}]
  set arrivals [lmap end $ends {get_property $end arrival}]
  switch $kind {
    setup { return [expr {[get_property $clk period] - [tcl::mathfunc::min {*}$slacks]}] }
    hold  { return [expr {-[tcl::mathfunc::min {*}$slacks]}] }
    max   { return [tcl::mathfunc::max {*}$arrivals] }
    min   { return [tcl::mathfunc::min {*}$arrivals] }
  }
}

# Arc kinds of a port
proc kinds {port} {
  expr {[get_property [get_ports $port] direction] eq "input" ? {setup hold} : {max min}}
}

# Figure format
proc show {value} {
  expr {$value eq "none" ? "none" : [format %.1f $value]}
}

# ---- block -------------------------------------------------------------------
if {$step eq "block"} {

  # Model wrapper with block ports
  set buses [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      set top [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index) : $index}]
      dict set buses $base [list $direction $top]
    } else {
      dict set buses $name [list $direction -1]
    }
  }
  set handle [open $work/rxc_wrapper.v w]
  puts $handle "module rxc_wrapper ([join [dict keys $buses] {, }]);"
  dict for {name info} $buses {
    lassign $info direction top
    puts $handle "  $direction [expr {$top < 0 ? "" : "\[$top:0\] "}]$name;"
  }
  puts $handle "  rxc u_model ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle

  # Exceptions of the mode's constraints view, split into those that the
  # model writer keeps and those with -to or -through, which it leaves out.
  # Each command runs once with its objects found, and is only recorded.
  set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path}
  namespace eval ::recorded {}
  foreach name $exception_commands {
    proc ::recorded::$name {args} "lappend ::exceptions \[list $name \$args\]"
  }
  set ::exceptions {}
  set handle [open $views/rxc_$mode.sdc]
  set command ""
  foreach line [split [read $handle] \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[lindex [regexp -inline {^\s*(\S+)} $command] 1] in $exception_commands} {
      namespace eval ::recorded $command
    }
    set command ""
  }
  close $handle
  set kept {}
  set leftout {}
  foreach exception $::exceptions {
    lassign $exception name options
    if {"-to" in $options || "-through" in $options} {
      lappend leftout $exception
    } else {
      lappend kept $exception
    }
  }
  puts "exceptions in rxc_$mode.sdc: [llength $kept] kept by the model writer, [llength $leftout] left out"

  # A compared arc may go untimed in both views only where a kept exception
  # from its port removes the check.
  # The writer keeps a bound given with -ignore_clock_latency, but its arcs
  # count the clock's insertion delay, so those arcs are reported apart.
  set excepted {}
  set latency  {}
  foreach exception $kept {
    lassign $exception name options
    $name {*}$options
    set from [lsearch -exact $options -from]
    if {$from >= 0} {
      foreach object [lindex $options [incr from]] {
        if {![catch {get_full_name $object} port_name]} {
          lappend excepted $port_name
          if {"-ignore_clock_latency" in $options} {
            lappend latency $port_name
          }
        }
      }
    }
  }

  # Compared arcs
  set out [open $figures w]
  foreach {port clock} $arcs($mode) {
    foreach kind [kinds $port] {
      set ignored [expr {$kind eq "setup" && $port in $latency}]
      puts $out [list arc $port $clock $kind [measure $port $clock $kind] [expr {$port in $excepted}] $ignored]
    }
  }

  # Port arcs that each left-out exception reaches. Every data input is
  # launched by both clocks and every output captured by both, so that an
  # exception given by clock finds its ports too. An input arc is one from a
  # port to the exception's endpoints, and an output arc one from its
  # startpoints to a port.
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk hclk}} {
      lappend data_inputs $port
    }
  }
  foreach clock {core_clk hclk} {
    set_input_delay 0 -clock $clock -add_delay $data_inputs
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
  }
  proc names {objects} {
    lmap object $objects {expr {[catch {get_full_name $object} name] ? [get_name $object] : $name}}
  }

  # Synchronizer or register group
  proc group {name} {
    regsub {/[^/]*$} $name "" name
    regsub {\.[^.]*$} $name "" parent
    expr {$parent eq "" ? $name : $parent}
  }
  proc objects_of {objects kind} {
    set found {}
    foreach object $objects {
      set name [lindex [names [list $object]] 0]
      switch $kind {
        port  { set match [get_ports -quiet $name] }
        clock { set match [get_clocks -quiet $name] }
      }
      if {$match ne ""} {
        lappend found $object
      }
    }
    return $found
  }

  # Left-out exception reach
  set reached [dict create]
  foreach exception $leftout {
    lassign $exception name options
    set from {}
    set to {}
    set checks {setup hold}
    for {set i 0} {$i < [llength $options]} {incr i} {
      switch -- [lindex $options $i] {
        -from    { set from [lindex $options [incr i]] }
        -to      { set to [lindex $options [incr i]] }
        -through { incr i }
        -setup   { set checks setup }
        -hold    { set checks hold }
      }
    }
    if {$name in {set_max_delay set_multicycle_path} && "-hold" ni $options} {
      set checks setup
    }
    set delay [expr {$checks eq "setup" ? "max" : ($checks eq "hold" ? "min" : "min_max")}]
    set source [expr {[llength $from] ? [join [lsort -unique [lmap object_name [names $from] {group $object_name}]] ", "] : "any start"}]
    set from_ports  [objects_of $from port]
    set from_clocks [objects_of $from clock]
    set to_ports    [objects_of $to port]
    set to_clocks   [objects_of $to clock]
    set from_cells  [expr {[llength $from] > [llength $from_ports] + [llength $from_clocks]}]
    set to_cells    [expr {[llength $to] > [llength $to_ports] + [llength $to_clocks]}]

    # Input arcs
    if {!$from_cells && [llength $to]} {
      foreach end [find_timing_paths -from [expr {[llength $from] ? $from : $data_inputs}] -to $to \
                     -path_delay $delay -group_path_count 1000 -endpoint_path_count 1000 \
                     -unique_paths_to_endpoint] {
        set start [get_full_name [get_property $end startpoint]]
        if {[get_ports -quiet $start] eq ""} continue
        set clock [get_name [get_property $end endpoint_clock]]
        set summary "$name from $source to [group [get_full_name [get_property $end endpoint]]]"
        foreach kind $checks {
          dict lappend reached [list $start $clock $kind] [list $summary $to]
        }
      }
    }

    # Output arcs
    if {!$to_cells && [llength $from] && ![llength $from_ports]} {
      foreach end [find_timing_paths -from $from -to [expr {[llength $to_ports] ? $to_ports : [all_outputs]}] \
                     -path_delay $delay -group_path_count 1000 -endpoint_path_count 1000 \
                     -unique_paths_to_endpoint] {
        set stop [get_full_name [get_property $end endpoint]]
        if {[get_ports -quiet $stop] eq ""} continue
        set clock [get_name [get_property $end endpoint_clock]]
        if {[llength $to_clocks] && $clock ni [names $to_clocks]} continue
        set summary "$name from [group [get_full_name [get_property $end startpoint]]] to $stop"
        foreach kind [expr {$checks eq "setup" ? "max" : ($checks eq "hold" ? "min" : {max min})}] {
          dict lappend reached [list $stop $clock $kind] [list $summary {}]
        }
      }
    }
  }

  # Port delays removed
  foreach clock {core_clk hclk} {
    unset_input_delay -clock $clock $data_inputs
    unset_output_delay -clock $clock [all_outputs]
  }

  # Figures of those arcs into the exceptions' endpoints, from the port's
  # own clock, without and with the left-out exceptions
  set whole [dict create]
  set plain [dict create]
  dict for {arc found} $reached {
    lassign $arc port clock kind
    set endpoints [concat {*}[lmap item $found {lindex $item 1}]]
    dict set whole $arc [measure $port $clock $kind]
    dict set plain $arc [measure $port $clock $kind $endpoints]
  }

  # Left-out exceptions applied
  foreach exception $leftout {
    lassign $exception name options
    $name {*}$options
  }
  dict for {arc found} $reached {
    lassign $arc port clock kind
    set endpoints [concat {*}[lmap item $found {lindex $item 1}]]
    set summary [join [lsort -unique [lmap item $found {lindex $item 0}]] "; "]
    puts $out [list exception $port $clock $kind [dict get $whole $arc] [dict get $plain $arc] \
                 [measure $port $clock $kind $endpoints] $summary]
  }
  close $out
  puts "block figures written to $figures"
  exit 0
}

# ---- model -------------------------------------------------------------------
# Block figures
set handle [open $figures]
set rows [split [string trim [read $handle]] \n]
close $handle

set failures 0
set compared 0
set latency_rows {}
puts [format "%-8s %-5s %-18s %-9s %-6s %10s %10s %8s" "" mode port clock arc block model diff]

# Compared arcs
foreach row $rows {
  if {[lindex $row 0] ne "arc"} continue
  lassign $row - port clock kind block excepted ignored
  set model [measure $port $clock $kind]
  if {$ignored} {
    lappend latency_rows [list $port $clock $kind $block $model]
    continue
  }
  incr compared
  if {$block eq "none" && $model eq "none"} {
    set status [expr {$excepted ? "PASS" : "FAIL"}]
    set diff ""
  } elseif {$block eq "none" || $model eq "none"} {
    set status FAIL
    set diff ""
  } else {
    set diff [format %+.1f [expr {$model - $block}]]
    set status [expr {abs($model - $block) <= $tolerance ? "PASS" : "FAIL"}]
  }
  if {$status eq "FAIL"} {
    incr failures
  }
  puts [format "%-8s %-5s %-18s %-9s %-6s %10s %10s %8s" $status $mode $port $clock $kind \
          [show $block] [show $model] $diff]
}

# Left-out exceptions, reported only
foreach row $rows {
  if {[lindex $row 0] ne "exception"} continue
  lassign $row - port clock kind whole plain with summary
  set model [measure $port $clock $kind]
  puts [format "LEFTOUT  %-5s %-18s %-9s %-6s %10s %10s   into the exception's endpoints %s, with it %s (%s)" \
          $mode $port $clock $kind [show $whole] [show $model] [show $plain] [show $with] $summary]
}

# Bounds without clock latency
foreach row $latency_rows {
  lassign $row port clock kind block model
  set diff [expr {$block ne "none" && $model ne "none" ? [format %+.1f [expr {$model - $block}]] : ""}]
  puts [format "LATENCY  %-5s %-18s %-9s %-6s %10s %10s %8s   bound without clock latency, kept with it" \
          $mode $port $clock $kind [show $block] [show $model] $diff]
}

# Overall verdict
if {!$compared} {
  puts "FAIL  no compared arc in $figures"
  exit 1
}
if {$failures} {
  puts "check_model: $failures of $compared arcs differ by more than $tolerance ps at $corner in $mode"
  exit 1
}
puts "check_model: $compared arcs within $tolerance ps at $corner in $mode"
