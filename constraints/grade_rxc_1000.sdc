# ==============================================================================
# grade_rxc_1000.sdc : 1000 MHz grade, read before rxc.sdc
# ==============================================================================

# Functional core_clk period in ps. Shift and hclk are the same in both grades.
set ::rxc_core_period_ps 1000
