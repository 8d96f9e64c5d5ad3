# ==============================================================================
# grade_rxc_eco1.mk : layout settings of the ECO level of rxc
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))grade_rxc.mk
