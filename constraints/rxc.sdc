# ==============================================================================
# rxc.sdc : timing constraints by mode, for both speed grades
# ==============================================================================
# A grade's file (grade_rxc.sdc or grade_rxc_1000.sdc) is read first and sets
# the functional core_clk period, which is given nowhere else. Everything
# else here is the same in both grades.

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Sign-off sets SIGNOFF_MODE to func or shift. Synthesis and layout leave it
# unset, which gives the functional clocks with scan_en and scan_mode free, so
# that the shift paths are timed and get hold repair there. Units are the
# ASAP7 Liberty's (ps, fF).
if {[info exists ::SIGNOFF_MODE]} {
  set rxc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set rxc_mode $::env(SIGNOFF_MODE)
} else {
  set rxc_mode ""
}
if {$rxc_mode ni {"" func shift}} {
  error "rxc.sdc: unknown SIGNOFF_MODE '$rxc_mode'"
}
set rxc_shift [expr {$rxc_mode eq "shift"}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# Periods by mode. The functional core_clk period comes from the grade.
if {![info exists ::rxc_core_period_ps]} {
  error "rxc.sdc: no speed grade read before it (::rxc_core_period_ps)"
}
set core_period [expr {$rxc_shift ? 10000 : $::rxc_core_period_ps}]
set hclk_period [expr {$rxc_shift ? 10000 : 2500}]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk     -period $hclk_period [get_ports hclk]

# Setup and hold uncertainty
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks hclk]

# Propagated after clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------
if {$rxc_mode eq "func"} {
  # Chip ties scan_mode low
  set_case_analysis 0 [get_ports scan_mode]

  # Chip ties scan_en low
  set_case_analysis 0 [get_ports scan_en]
} elseif {$rxc_shift} {
  # Scan test holds scan_mode high, while scan_en switches between shift and capture
  set_case_analysis 1 [get_ports scan_mode]
}

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------
# OCV on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the derate.
foreach macro {fakeram_256x64 fakeram7_256x34} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Delays count from the mean clock arrival at the port registers once the
# tree is built. In shift every port takes half the 10 ns period.
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

set core_half [expr {$core_period / 2}]
set hclk_half [expr {$hclk_period / 2}]

# Header input (core_clk)
set header_budget [expr {$rxc_shift ? $core_half : 450}]
set header_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_input_delay  {*}$core_outside -max $header_budget $header_inputs
set_input_delay  {*}$core_outside -min 0              $header_inputs
set_output_delay {*}$core_outside -max $header_budget [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0              [get_ports s_axis_tready]

# Result output (core_clk)
set result_budget [expr {$rxc_shift ? $core_half : 500}]
set result_outputs [get_ports {m_axis_tdata* m_axis_tvalid}]
set_output_delay {*}$core_outside -max $result_budget $result_outputs
set_output_delay {*}$core_outside -min 0              $result_outputs
set_input_delay  {*}$core_outside -max $result_budget [get_ports m_axis_tready]
set_input_delay  {*}$core_outside -min 0              [get_ports m_axis_tready]

# Register port (hclk)
set ahb_budget  [expr {$rxc_shift ? $hclk_half : 1100}]
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay  {*}$hclk_outside -max $ahb_budget $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0           $ahb_inputs
set_output_delay {*}$hclk_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$hclk_outside -min 0           $ahb_outputs

# Chain 15 holds the hclk flops and chains 0 to 14 the core_clk flops. Outside
# shift the scan ports take half the functional period, which keeps the shift
# paths timed and repaired in the flow.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# Core clock chains
set_input_delay  {*}$core_outside -max $core_half [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0          [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_half [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0          [get_ports $core_scan_out]

# hclk chain
set_input_delay  {*}$hclk_outside -max $hclk_half [get_ports {scan_in[15]}]
set_input_delay  {*}$hclk_outside -min 0          [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_outside -max $hclk_half [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_outside -min 0          [get_ports {scan_out[15]}]

# Nearest edges of the two clocks, the least setup relationship between them
set clock_step $core_period
set other_step $hclk_period
while {$other_step > 0} {
  set rest       [expr {$clock_step % $other_step}]
  set clock_step $other_step
  set other_step $rest
}

# In the layout flow's merged mode, with scan_en and scan_mode free, both
# clocks keep their func periods. Where the core period does not divide
# hclk's (1.0 and 2.5 ns), their nearest edges are 0.5 ns apart, and a scan
# budget set against one clock would leave the other clock's registers
# nothing. There the scan ports count from the edge that keeps the budget.
# Sign-off's func and shift modes take the plain budgets.
set flow_mode [expr {$rxc_mode eq ""}]

# scan_en and scan_mode reach both domains, so each carries the core_clk
# budget against both clocks. Timed against hclk with the longer budget, a
# path into a core_clk register would lose half an hclk period.
set scan_budget [expr {$flow_mode ? max(0, $clock_step - $core_half) : $core_half}]
set_input_delay {*}$core_outside -max $scan_budget            [get_ports scan_en]
set_input_delay {*}$core_outside -min 0                       [get_ports scan_en]
set_input_delay {*}$hclk_outside -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0            -add_delay [get_ports scan_en]

# scan_mode is set before a test and never switches while the clocks run, so
# outside shift it takes no external delay. It is timed against hclk alone,
# whose edges are all core_clk edges at 800 MHz, so that a path to a port of
# either clock keeps that port's whole budget. At 1000 MHz the layout flow
# counts it from the core_clk edge before each hclk edge for the same reason.
if {$rxc_shift} {
  set mode_budget $hclk_half
} elseif {$flow_mode} {
  set mode_budget [expr {$clock_step - $core_period}]
} else {
  set mode_budget 0
}
set_input_delay {*}$hclk_outside -max $mode_budget [get_ports scan_mode]
set_input_delay {*}$hclk_outside -min 0            [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
if {!$rxc_shift} {
  # core_rst_n is asynchronous at both edges and enters each domain through
  # two ordinary flops, so its paths are bounded to one period of the
  # capturing clock
  set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to [get_cells u_core_reset_sync.stage*]
  # No hold check into the core reset synchronizer, an asynchronous input
  set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_core_reset_sync.stage*]

  # Port copy of the core reset synchronizer, which gates s_axis_tready and m_axis_tvalid
  set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to [get_cells u_port_reset_sync.stage*]
  # No hold check into the port reset synchronizer, an asynchronous input
  set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_port_reset_sync.stage*]

  # hclk copy of core_rst_n, which cancels a waiting request and clears the core-ready flag
  set_max_delay -ignore_clock_latency $hclk_period -from [get_ports core_rst_n] -to [get_cells u_ahb.u_core_alive_sync.stage*]
  # No hold check into the core-alive synchronizer, an asynchronous input
  set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_ahb.u_core_alive_sync.stage*]

  # hrst_n is the AHB-Lite reset. It is released just after an hclk edge, so
  # it takes the register port's budget and the hclk domain leaves reset at
  # once. Its assertion reaches the domain through the two flops of the hclk
  # reset synchronizer.
  set_input_delay {*}$hclk_outside -max $ahb_budget [get_ports hrst_n]
  set_input_delay {*}$hclk_outside -min 0           [get_ports hrst_n]
} else {
  # In shift scan_mode bypasses the synchronizers, so each raw reset drives
  # its whole domain. The tester changes a reset only between clock pulses,
  # and both clocks run at 10 ns.
  set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n hrst_n}]
  # No hold check on the bypassed resets, which change only between clock pulses
  set_false_path -hold -from [get_ports {core_rst_n hrst_n}]
}

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
# core_clk and hclk are asynchronous. Each crossing below is bounded to one
# period of the capturing clock, measured without clock latency, and has no
# hold check. No other path runs between the clocks.

# The request is a level from hclk, held until the acknowledge rises, and
# enters core_clk through a two-flop synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_cells u_bridge.u_request_sync.stage1*]
# No hold check into the request synchronizer
set_false_path -hold -from [get_clocks hclk] -to [get_cells u_bridge.u_request_sync.stage1*]

# Address, direction and write data load on the edge that raises the request
# and are captured only after the synchronized request, two core_clk edges on
set_max_delay -ignore_clock_latency $core_period -from [get_cells u_ahb.request_*] -to [get_clocks core_clk]
# No hold check on request data, which is held until the acknowledge rises
set_false_path -hold -from [get_cells u_ahb.request_*] -to [get_clocks core_clk]

# The acknowledge is a level from core_clk, held until the request falls, and
# enters hclk through a two-flop synchronizer
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks core_clk] -to [get_cells u_ahb.u_ack_sync.stage1*]
# No hold check into the acknowledge synchronizer
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_ahb.u_ack_sync.stage1*]

# Error flag and read data are written at least a cycle before the
# acknowledge rises, are not changed by a core reset, and are used only after
# the synchronized acknowledge
set_max_delay -ignore_clock_latency $hclk_period -from [get_cells {u_bridge.ack_error* u_bridge.ack_read_data*}] -to [get_clocks hclk]
# No hold check on response data, which is held until the next request
set_false_path -hold -from [get_cells {u_bridge.ack_error* u_bridge.ack_read_data*}] -to [get_clocks hclk]

# Each CONTROL bit enables one engine and is synchronized on its own, so bits
# written together may reach the dispatcher a cycle apart
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_cells u_bridge.u_enable_sync.stage1*]
# No hold check into the engine enable synchronizers
set_false_path -hold -from [get_clocks hclk] -to [get_cells u_bridge.u_enable_sync.stage1*]

# CONTROL bit 16, the no-match set of offset-error results, is synchronized
# on its own and read only when an offset-error header is allocated
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_cells u_bridge.u_nomatch_sync.stage1*]
# No hold check into the no-match set synchronizer
set_false_path -hold -from [get_clocks hclk] -to [get_cells u_bridge.u_nomatch_sync.stage1*]

# Each engine's drained flag is synchronized on its own and reaches only the
# STATUS register
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks core_clk] -to [get_cells u_ahb.u_drained_sync.stage1*]
# No hold check into the drained flag synchronizers
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_ahb.u_drained_sync.stage1*]

# The retired no-match set is a level from core_clk, synchronized on its own
# and read only through STATUS. The hclk side holds RETIRED low for six hclk
# cycles after a change of CONTROL bit 16, which covers the round trip that
# this bound and that of the no-match set synchronizer allow.
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks core_clk] -to [get_cells u_ahb.u_retired_sync.stage1*]
# No hold check into the retired set synchronizer
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_ahb.u_retired_sync.stage1*]
