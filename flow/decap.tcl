# ==============================================================================
# decap.tcl : decoupling cells at the IR hot spots
# ==============================================================================

source [file join [file dirname [info script]] supply_sources.tcl]

# ---- drop map ----------------------------------------------------------------
# Same loads as the static estimate: every macro at 3 mW, logic at an
# activity of 0.1.
set_power_activity -input -activity 0.1
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003
  }
}

# VDD drop as placed
set vsrc $::env(RESULTS_DIR)/decap_VDD.vsrc
rxc_sources VDD 0.70 $vsrc
analyze_power_grid -net VDD -vsrc $vsrc

# ---- decap -------------------------------------------------------------------
# The library gives the decap cells no capacitance, so each counts in DECAPx1
# equivalents and the target is a count of those.
insert_decap -target_cap $::env(RXC_DECAP_UNITS) -net VDD -cells {
  DECAPx10_ASAP7_75t_L 10
  DECAPx6_ASAP7_75t_L  6
  DECAPx4_ASAP7_75t_L  4
  DECAPx2_ASAP7_75t_L  2
  DECAPx1_ASAP7_75t_L  1
}
global_connect
check_placement
