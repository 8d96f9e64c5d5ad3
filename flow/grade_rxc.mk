# ==============================================================================
# grade_rxc.mk : layout settings of the 800 MHz grade
# ==============================================================================
# Read by the Makefile and by the layout flow's configuration. Settings that
# both grades share stay in config.mk.

# Each SRAM draws 3 mW at the full read rate of 800 MHz (the IR estimate).
export RXC_MACRO_MW = 3.0

# Logic power for the estimate at the floorplan: 73.7 mW in all less 54.1 mW
# in the SRAMs at sign-off of release 1.1 (signoff-08).
export RXC_LOGIC_MW = 19.6
