# ==============================================================================
# synth.tcl : flat gatesyn synthesis of rxc at SS
# ==============================================================================

# Options and defaults
set options [dict merge {
    -filelist rtl/rxc.f
    -sdc      build/rxc/constraints/rxc.sdc
    -engines  8
    -out      build/rxc/synth
    -platform build/platform/asap7_m7
    -threads  4
} $argv]
set filelist  [dict get $options -filelist]
set sdc       [dict get $options -sdc]
set engines   [dict get $options -engines]
set out       [dict get $options -out]
set platform  [dict get $options -platform]
set threads   [dict get $options -threads]
file mkdir $out
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# LVT at SS comes first, so it sets the units and gives the flops. The macros'
# views are typical only and go last.
set lib_dir $platform/lib/NLDM
read_liberty \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/fakeram_256x64.lib \
    $lib_dir/fakeram7_256x34.lib

# LEF and RC settings
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef \
    $platform/lef/fakeram7_256x34.lef
flow_source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------------------
# Every flop must have a scan twin for the swap after the floorplan, so the
# Q-output flops, the asynchronous-reset flop and the latches are barred.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_*
    DLLx*_ASAP7_75t_*
}

# Clock gate kept usable
unset_dont_use {ICGx1_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Register policy
# ------------------------------------------------------------------------------
# Registers keep their names and true polarity, and none is merged, so the
# sign-off RTL check and the equivalence check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# Paths and nested -f lists
proc read_file_list {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set words {}
    foreach line [split $text "\n"] {
        regsub {(//|#).*$} $line "" line
        lappend words {*}$line
    }
    set files {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -glob -- $word {
            -f      { lappend files {*}[read_file_list [lindex $words [incr index]]] }
            -* - +* { error "file list $path: option $word is not understood" }
            default { lappend files $word }
        }
    }
    return $files
}

# Sources checked and read
set sources [read_file_list $filelist]
foreach source $sources {
    if {![file exists $source]} {
        error "file list $filelist: $source does not exist"
    }
}
read_rtl -top rxc -parameter ENGINES=$engines {*}$sources

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# SIGNOFF_MODE stays unset, so the file gives the functional clocks with the
# scan controls free.
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
file delete -force $out/stages
synthesize -stages $out/stages
write_netlist $out/rxc.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_results                    > $out/results.rpt
report_estimate -path_count 4     > $out/estimate.rpt
report_checks -path_count 20      > $out/paths.rpt
report_cell_usage -flat           > $out/cells.rpt
report_design_area                > $out/area.rpt
report_check_types -violators     > $out/electrical.rpt
write_register_record -flat         $out/registers.tsv
report_self_check                 > $out/self_check.rpt
