# ==============================================================================
# grade_rxc_1000.mk : layout settings of the 1000 MHz grade
# ==============================================================================
# Read by the Makefile and by the layout flow's configuration. Settings that
# both grades share stay in config.mk.

# Each SRAM draws 2.87 x 1.25 + 0.13 = 3.72 mW at the full read rate of
# 1000 MHz (the IR estimate).
export RXC_MACRO_MW = 3.72

# Logic power for the estimate at the floorplan: the 800 MHz grade's 19.6 mW
# (signoff-08) at 1.25 times the clock rate.
export RXC_LOGIC_MW = 24.5
