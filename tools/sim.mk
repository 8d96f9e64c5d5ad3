# ==============================================================================
# sim.mk : simulator command lines for the project's own checks
# ==============================================================================

SIM_TOOL    ?= poppy
SIM_THREADS ?= 4

# Four-state run of a netlist or the RTL from an all-X start, with the cell
# models' timing off. The log is kept, and the simulator's exit status is
# returned.
# $(call sim_four_state,FILELIST,TOP,LOG)
sim_four_state = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) > $(3) 2>&1
