#!/usr/bin/env tclsh
# ==============================================================================
# setup_stack.tcl : derive the M7-topped ASAP7 platform
# ==============================================================================

# Kit and output folder
if {![info exists env(FLOW_HOME)] || $env(FLOW_HOME) eq ""} {
    puts stderr "setup_stack: FLOW_HOME is not set"
    exit 1
}
set kit [file normalize [file join $env(FLOW_HOME) platforms asap7]]
set out [file normalize [expr {$argc > 0 ? [lindex $argv 0] : "build/platform/asap7_m7"}]]

# Everything above M7 goes. V9 and Pad reach the stack only through M9, so
# they leave with it.
set removed_routing {M8 M9 Pad}
set removed_cut     {V7 V8 V9}
set removed         [concat $removed_cut $removed_routing]
set removed_re      "\\m([join $removed |])\\M"

# Trim record and faults
set record {}
set failures {}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------
proc fail {message} {
    global failures
    lappend failures $message
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc sha256 {path} {
    lindex [exec sha256sum $path] 0
}

proc note {file kind name where} {
    global record
    lappend record [format "%-30s %-8s %-44s %s" $file $kind $name $where]
}

proc require_found {file expected found} {
    foreach name $expected {
        if {$name ni $found} {
            fail "$file: expected $name, not found in the kit"
        }
    }
}

proc trim_lines {file expected} {
    global kit out removed_re
    set kept {}
    set found {}
    set number 0
    foreach line [split [read_text [file join $kit $file]] "\n"] {
        incr number
        if {[regexp -- $removed_re $line -> name] && ![regexp {^\s*#} $line]} {
            lappend found $name
            note $file line [string trim $line] "line $number"
        } else {
            lappend kept $line
        }
    }
    require_found $file $expected $found
    write_text [file join $out $file] [join $kept "\n"]
}

# ------------------------------------------------------------------------------
# Fresh output folder
# ------------------------------------------------------------------------------
if {![file isdirectory $kit]} {
    puts stderr "setup_stack: no kit at $kit"
    exit 1
}
file delete -force $out
file mkdir $out

# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------
set config [read_text [file join $kit config.mk]]
if {![regexp {TECH_LEF\s*=\s*\$\(PLATFORM_DIR\)/(\S+)} $config -> tech_lef]} {
    puts stderr "setup_stack: TECH_LEF not found in config.mk"
    exit 1
}

# LAYER, VIA and VIARULE blocks
set lines [split [read_text [file join $kit $tech_lef]] "\n"]
set kept {}
set found {}
set routing_order {}
set block ""
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$block eq ""} {
        if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
            set block [list LAYER $name $index {}]
        } elseif {[regexp {^VIA\s+(\S+)} $line -> name]} {
            set block [list VIA $name $index {}]
        } elseif {[regexp {^VIARULE\s+(\S+)} $line -> name]} {
            set block [list VIARULE $name $index {}]
        } else {
            lappend kept $line
            continue
        }
    }
    lassign $block kind name first layers
    if {$kind ne "LAYER" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        lappend layers $layer
        lset block 3 $layers
    }
    if {$kind eq "LAYER" && [regexp {^\s*TYPE\s+ROUTING\s*;} $line] && $name ni $routing_order} {
        lappend routing_order $name
    }
    if {![regexp "^\\s*END\\s+[string map {. \\.} $name]\\s*$" $line]} {
        continue
    }
    set body [lrange $lines $first $index]
    set where "lines [expr {$first + 1}]-[expr {$index + 1}]"
    if {$kind eq "LAYER" && $name in $removed} {
        lappend found $name
        note $tech_lef LAYER $name $where
    } elseif {$kind ne "LAYER" && 1 in [lmap layer $layers {expr {$layer in $removed}}]} {
        note $tech_lef $kind $name "$where ([join $layers {, }])"
        lappend found $kind
    } else {
        lappend kept {*}$body
    }
    set block ""
}

# Checks and trimmed copy
if {$block ne ""} {
    fail "$tech_lef: block [lindex $block 1] has no END"
}
require_found $tech_lef [concat $removed VIA VIARULE] $found
write_text [file join $out $tech_lef] [join $kept "\n"]

# Routing layers kept
set kept_routing [lmap layer $routing_order {
    if {$layer in $removed_routing} continue
    set layer
}]
if {[lindex $kept_routing end] ne "M7"} {
    fail "$tech_lef: top routing layer after the trim is [lindex $kept_routing end], not M7"
}

# ------------------------------------------------------------------------------
# Line-based Tcl settings
# ------------------------------------------------------------------------------
trim_lines setRC.tcl                {V7 V8}
trim_lines openRoad/make_tracks.tcl {M8 M9 Pad}

# ------------------------------------------------------------------------------
# Copies that hold no removed layer
# ------------------------------------------------------------------------------
set unchanged {config.mk fastroute.tcl openRoad/tapcell.tcl}
foreach path [glob -directory [file join $kit openRoad pdn] *] {
    lappend unchanged openRoad/pdn/[file tail $path]
}

# Copies checked free
foreach file $unchanged {
    set text [read_text [file join $kit $file]]
    if {[regexp -line -- "^\[^#\]*$removed_re" $text -> name]} {
        fail "$file: names $name, and no rule trims it"
    }
    write_text [file join $out $file] $text
}

# Top layer setting
if {![regexp -line {^export MAX_ROUTING_LAYER\s*\?=\s*M7\s*$} $config]} {
    fail "config.mk: MAX_ROUTING_LAYER is not M7"
}

# ------------------------------------------------------------------------------
# OpenRCX rules
# ------------------------------------------------------------------------------
# Metal levels count the routing layers from M1 upwards. Tables of a removed
# level go whole, and so do the coupling tables of kept levels to a removed
# level above. LayerCount is the one line that changes, to the levels kept.
set rules_file rcx_patterns.rules
set kept {}
set found {}
set drop 0
set number 0
set first_level [expr {[llength $kept_routing] + 1}]
set layer_count ""

# Tables by metal level
foreach line [split [read_text [file join $kit $rules_file]] "\n"] {
    incr number
    if {[regexp {^LayerCount\s+(\d+)\s*$} $line -> layer_count]} {
        if {$layer_count != [llength $routing_order]} {
            fail "$rules_file: LayerCount $layer_count, but the LEF has [llength $routing_order] routing layers"
        }
        note $rules_file count "LayerCount $layer_count -> [llength $kept_routing]" "line $number"
        lappend kept "LayerCount [llength $kept_routing]"
        continue
    }
    if {[regexp {^Metal\s+(\d+)\s+(.*)$} $line -> level kind]} {
        set drop 0
        if {$level >= $first_level} {
            set drop 1
            lappend found [lindex $routing_order [expr {$level - 1}]]
        } elseif {[regexp {UNDER\s+(\d+)\s*$} $kind -> above] && $above >= $first_level} {
            set drop 1
        }
        if {$drop} {
            note $rules_file table [string trim $line] "line $number"
        }
    } elseif {[regexp {^END DensityModel} $line]} {
        set drop 0
    }
    if {!$drop} {
        lappend kept $line
    }
}
if {$layer_count eq ""} {
    fail "$rules_file: no LayerCount line"
}
require_found $rules_file $removed_routing $found
write_text [file join $out $rules_file] [join $kept "\n"]

# ------------------------------------------------------------------------------
# KLayout technology and layer properties
# ------------------------------------------------------------------------------
set lyt_file KLayout/asap7.lyt
set text [read_text [file join $kit $lyt_file]]
set found {}
set kept {}
set number 0

# Layer map and connections
foreach line [split $text "\n"] {
    incr number
    if {[regexp {<layer-map>layer_map\((.*)\)</layer-map>} $line -> entries] && $entries ne ""} {
        set entries_kept {}
        foreach entry [split $entries ";"] {
            if {[regexp "^'([join $removed |])(\\.\\w+)? : " $entry -> name]} {
                lappend found $name
                note $lyt_file map $entry "line $number"
            } else {
                lappend entries_kept $entry
            }
        }
        regsub {layer_map\(.*\)} $line "layer_map([join $entries_kept {;}])" line
        lappend kept $line
    } elseif {[regexp {<(connection|symbols)>(.*)</} $line -> tag content] && [regexp -- $removed_re $content]} {
        note $lyt_file $tag $content "line $number"
    } else {
        lappend kept $line
    }
}
require_found $lyt_file $removed_cut [lsort -unique $found]
require_found $lyt_file {M8 M9} [lsort -unique $found]
write_text [file join $out $lyt_file] [join $kept "\n"]

# Layer properties
set lyp_file KLayout/asap7.lyp
set lines [split [read_text [file join $kit $lyp_file]] "\n"]
set kept {}
set found {}
set held {}
set first 0
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^ <properties>\s*$} $line]} {
        set held [list $line]
        set first $index
        continue
    }
    if {[llength $held]} {
        lappend held $line
        if {![regexp {^ </properties>\s*$} $line]} {
            continue
        }
        set name_line [lsearch -inline -regexp $held {<name>}]
        if {[regexp "<name>\\d+\\s*/\\s*\\d+\\s+([join $removed |]) " $name_line -> name]} {
            lappend found $name
            regexp {<name>(.*)</name>} $name_line -> label
            note $lyp_file entry [regsub -all {\s+} $label " "] "lines [expr {$first + 1}]-[expr {$index + 1}]"
        } else {
            lappend kept {*}$held
        }
        set held {}
        continue
    }
    lappend kept $line
}
require_found $lyp_file [concat $removed_cut {M8 M9}] [lsort -unique $found]
write_text [file join $out $lyp_file] [join $kept "\n"]

# ------------------------------------------------------------------------------
# Read-only parts of the kit
# ------------------------------------------------------------------------------
# Cells, Liberty, GDS, models and the DRC deck are used as installed. The
# set-ups of other flows and of the RAM generator are left out.
foreach name [glob -tails -directory $kit *] {
    if {$name in {openlane ram README.md lef openRoad KLayout} || [file exists [file join $out $name]]} {
        continue
    }
    file link -symbolic [file join $out $name] [file join $kit $name]
}

# LEF folder per file
foreach path [glob -directory [file join $kit lef] *] {
    set target [file join $out lef [file tail $path]]
    if {![file exists $target]} {
        file link -symbolic $target $path
    }
}

# ------------------------------------------------------------------------------
# Check and record
# ------------------------------------------------------------------------------
set written [concat [list $tech_lef setRC.tcl openRoad/make_tracks.tcl $rules_file $lyt_file $lyp_file] $unchanged]

# Removed layers gone
foreach file $written {
    set text [read_text [file join $out $file]]
    if {$file eq $rules_file} {
        foreach {line level} [regexp -all -inline -line {^Metal\s+(\d+)\s.*$} $text] {
            if {$level >= $first_level} {
                fail "$file: still holds '$line'"
            }
        }
        foreach {line level} [regexp -all -inline -line {UNDER\s+(\d+)\s*$} $text] {
            if {$level >= $first_level} {
                fail "$file: still holds '$line'"
            }
        }
    } elseif {[regexp -line -- "^\[^#\]*$removed_re.*$" $text bad]} {
        fail "$file: still holds '[string trim $bad]'"
    }
}

# Failure removes the output
if {[llength $failures]} {
    foreach message $failures {
        puts stderr "setup_stack: $message"
    }
    puts stderr "setup_stack: FAILED with [llength $failures] problem(s), $out removed"
    file delete -force $out
    exit 1
}

# Record with kit hashes
set header [list \
    "# Stack trim record, generated by flow/setup_stack.tcl; do not edit." \
    "# Kit: \$FLOW_HOME/platforms/asap7 ($kit)" \
    "# Removed: [join $removed { }]" \
    "#" \
    "# Kit files read (sha256):"]
foreach file $written {
    lappend header [format "#   %-28s %s" $file [sha256 [file join $kit $file]]]
}
lappend header "#" "# Files copied unchanged, checked free of the removed layers:"
foreach file $unchanged {
    lappend header "#   $file"
}
lappend header "#" [format "# %-28s %-8s %-44s %s" file kind name "kit lines"]
write_text [file join $out trim_record.txt] "[join [concat $header $record] "\n"]\n"
puts "setup_stack: [llength $record] items removed, record in [file join $out trim_record.txt]"
