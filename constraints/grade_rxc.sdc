# ==============================================================================
# grade_rxc.sdc : 800 MHz grade, read before rxc.sdc
# ==============================================================================

# Functional core_clk period in ps. Shift and hclk are the same in both grades.
set ::rxc_core_period_ps 1250
