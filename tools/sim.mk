# ==============================================================================
# sim.mk : simulator command lines for the project's own checks
# ==============================================================================

# Simulator and threads
SIM_TOOL    ?= poppy
SIM_THREADS ?= 4

# Four-state run from an all-X start, with the cell models' timing off. The
# log is kept, and the simulator's exit status is returned.
# $(call sim_four_state,FILELIST,TOP,LOG)
sim_four_state = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) > $(3) 2>&1

# Plain bench run
# $(call sim_run,FILELIST,TOP,PLUSARGS,LOG)
sim_run = $(SIM_TOOL) sim -f $(1) --top $(2) --threads $(SIM_THREADS) $(3) > $(4) 2>&1

# Run of a netlist that writes the switching activity of one scope as SAIF,
# counted from a time in the bench's ticks (ps).
# $(call sim_activity,FILELIST,TOP,PLUSARGS,SAIF,SCOPE,FROM_TICKS,LOG)
sim_activity = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) $(3) \
	--activity $(4) --activity-scope $(5) --activity-from $(6) > $(7) 2>&1
