# ==============================================================================
# grade_rxc_1000_eco1.mk : layout settings of the ECO level of rxc_1000
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))grade_rxc_1000.mk
