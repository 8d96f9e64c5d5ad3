#!/usr/bin/env tclsh
# ==============================================================================
# equiv_job.tcl : write the eqcheck job for one netlist
# ==============================================================================

# Command-line options
set options {-threads 4 -wall 1800 -scan 0 -golden_x free}
for {set index 0} {$index < $argc} {incr index} {
    set word [lindex $argv $index]
    if {$word eq "-scan"} {
        dict set options -scan 1
    } else {
        dict set options $word [lindex $argv [incr index]]
    }
}

# Required options
foreach key {-work -netlist -libs} {
    if {![dict exists $options $key]} {
        puts stderr "equiv_job: $key is missing"
        exit 1
    }
}
set work [dict get $options -work]

# File helpers
proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Quoted list for the job
proc quoted {items} {
    join [lmap item $items {string cat ' $item '}] ", "
}

# ------------------------------------------------------------------------------
# Netlist copy
# ------------------------------------------------------------------------------
set text [read_text [dict get $options -netlist]]

# Taps, fillers and decaps have no logic and no Liberty view.
set pattern {(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;}
set physical [regexp -all -- $pattern $text]
regsub -all -- $pattern $text "" text
if {[regexp -- {(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^)]} $text]} {
    puts stderr "equiv_job: a tap, filler or decap cell has connections"
    exit 1
}

# Scan outputs are driven by the chains in the netlist and tied off in the
# RTL, so both sides lose them.
if {[dict get $options -scan]} {
    # Header without scan_out
    set first [string first "module rxc" $text]
    if {$first < 0} {
        puts stderr "equiv_job: no module rxc in the netlist"
        exit 1
    }
    set last [string first ";" $text $first]
    set ports [lmap port [split [string range $text [expr {$first + 10}] $last] "(),; \n\t"] {
        if {$port eq "" || $port eq "scan_out"} continue
        set port
    }]
    set text [string replace $text $first $last "module rxc ([join $ports {, }]);"]

    # Output made a wire
    if {![regsub {\moutput(\s+\[\d+:\d+\])?\s+scan_out\s*;} $text {wire\1 scan_out;} text]} {
        puts stderr "equiv_job: no output declaration of scan_out"
        exit 1
    }
}
write_text $work/in/rxc.v $text

# ------------------------------------------------------------------------------
# Findings of the reference
# ------------------------------------------------------------------------------
# golden_x stays free unless asked otherwise, so the netlist has to agree with
# every value that an x of the RTL can take. Such findings are printed.
set golden_x [dict get $options -golden_x]
foreach line [split [read_text $work/in/ref.findings] "\n"] {
    set kind [lindex $line 0]
    if {$kind eq "stop"} {
        puts stderr "equiv_job: the reference was not written: $line"
        exit 1
    }
    if {$kind in {x undriven full_case parallel_case}} {
        puts "note: reference finding '$line', golden_x is $golden_x"
    }
}

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
set job [list \
    "input_paths:" \
    "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
    "  - \['in/rxc.v', 'in/ref.v.boxes'\]" \
    "verilog_design1_top: 'rxc'" \
    "verilog_design2_top: 'rxc'" \
    "liberty_files: \[[quoted [dict get $options -libs]]\]" \
    "mode: replace" \
    "golden_x: $golden_x" \
    "coarse_cells: true" \
    "clock: \['core_clk', 'hclk'\]" \
    "control_rule: off" \
    "hints: \['in/stages'\]" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'" \
    "threads: [dict get $options -threads]" \
    "budget_wall_s: [dict get $options -wall]"]

# Scan enable held low
if {[dict get $options -scan]} {
    lappend job "constants: {scan_en: 0}"
}
write_text $work/job.yaml "[join $job "\n"]\n"
puts "equiv_job: $work/job.yaml, $physical physical cells left out"
