# ==============================================================================
# flow.mk : layout flow stages and checks
# ==============================================================================

# Folders and inputs
FLOW_HOME     ?= /opt/orfs/flow
FLOW_WORK     ?= $(BUILD_DIR)/flow
FLOW_THREADS  ?= 8
FLOW_NETLIST  ?= $(SYNTH_NETLIST)
FLOW_SDC      ?= $(SDC)
FLOW_PLATFORM ?= build/platform/asap7_m7

# Flow output folders
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/rxc/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/rxc/base

# Executable from tools include
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            RXC_LEVEL=$(LEVEL) \
            WORK_HOME=$(abspath $(FLOW_WORK)) \
            PLATFORM_DIR=$(abspath $(FLOW_PLATFORM)) \
            SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
            SDC_FILE=$(abspath $(FLOW_SDC)) \
            NUM_CORES=$(FLOW_THREADS) \
            OPENROAD_EXE=$(OPENROAD_EXE)

# The flow would synthesize again on every call, so it is handed the netlist.
FLOW_SYNTH = -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v \
             -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# Scripts read by each stage
FLOW_FLOORPLAN_SCRIPTS = flow/config.mk flow/grade_$(LEVEL).mk flow/floorplan.tcl flow/scan_swap.tcl \
                         flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
FLOW_PLACE_SCRIPTS     = flow/scan_stitch.tcl flow/pins.tcl flow/pin_plan.tcl flow/global_place_post.tcl flow/spares.tcl flow/report_place.tcl
FLOW_CTS_SCRIPTS       = flow/cts.tcl flow/cts_post.tcl
FLOW_ROUTE_SCRIPTS     = flow/decap.tcl flow/supply_sources.tcl flow/route_eco.tcl
FLOW_FINAL_SCRIPTS     = flow/report_final.tcl

.PHONY: floorplan place cts route final gds eco check-floorplan check-floorplan-fails \
        early paths picture layout-picture ir-activity ir-estimate ir-estimate-floorplan ir-estimate-cts ir-estimate-routed \
        ir-estimate-fails ir-layers check-gds check-gds-fails

# ------------------------------------------------------------------------------
# Netlist hand-over
# ------------------------------------------------------------------------------
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(FLOW_PLATFORM)/trim_record.txt
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set"; exit 1; }
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_FLOORPLAN_SCRIPTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	$(FLOW_ORFS) $(FLOW_SYNTH) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_PLACE_SCRIPTS)
	rm -f $(FLOW_RESULTS)/3_*
	$(FLOW_ORFS) $(FLOW_SYNTH) place

# The detailed placement hook writes the DEF and netlist beside the database.
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v

$(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/3_place.v: $(FLOW_RESULTS)/3_place.odb
	@test -f $@ || { echo "$@ is missing"; exit 1; }

# Stage targets
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.odb

# ------------------------------------------------------------------------------
# Clock tree, routing and final database
# ------------------------------------------------------------------------------
# Each stage keeps its database, and the next one starts from it. The
# flow's own do- targets run a stage without checking the earlier ones again,
# which this file already does.
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_CTS_SCRIPTS)
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW_ORFS) $(FLOW_SYNTH) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_ROUTE_SCRIPTS)
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW_ORFS) $(FLOW_SYNTH) do-route

# Final views for sign-off
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_FINAL_SCRIPTS)
	rm -f $(FLOW_RESULTS)/6_*
	$(FLOW_ORFS) $(FLOW_SYNTH) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(FLOW_ORFS) $(FLOW_SYNTH) do-gds

# Stage targets
cts: $(FLOW_RESULTS)/4_cts.odb

route: $(FLOW_RESULTS)/5_route.odb

final: $(FLOW_RESULTS)/6_final.odb

gds: $(FLOW_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# Checks on the placed design
# ------------------------------------------------------------------------------
# Reports, pictures and checks take a stage's files as they stand. They name
# no prerequisite, because make would bring it up to date and could start
# the whole flow again after a change of the netlist or the constraints.
FLOW_NEED = @test -f $(1) || { echo "$(1) is missing; run its stage first"; exit 1; }

# Check runner
FLOW_CHECK = $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_THREADS)

# Floorplan and scan targets
FLOORPLAN_ODB ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan:
	$(call FLOW_NEED,$(FLOORPLAN_ODB))
	FLOW_ODB=$(FLOORPLAN_ODB) FLOW_CHAINS=$(FLOW_RESULTS)/scan_chains.txt FLOW_FINAL=0 \
	FLOW_CONFIG=flow/config.mk FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_REPORT_DIR=$(FLOW_REPORTS) \
	$(FLOW_CHECK) flow/check_floorplan.tcl

# Each bad case must be refused, and for the fault it holds: case file and
# the label of the line that must fail.
FLOW_FLOORPLAN_CASES = floorplan_rotated_macro:macro_orientation \
                       floorplan_macro_overlap:macros_apart \
                       floorplan_macro_off_grid:macros_on_rows_and_sites \
                       floorplan_macro_outside:macros_inside_the_core \
                       floorplan_supply_pin_open:supply_pins_on_VDD_and_VSS \
                       floorplan_grid_open:supply_pins_under_the_grid \
                       floorplan_grid_island:VSS_grid_connected \
                       floorplan_m7_wide:M7_tracks_taken_on_the_track_grid \
                       floorplan_spare_far:spare_unit_groups_at_their_registers \
                       floorplan_spare_on_chain:spares_off_the_scan_chains \
                       floorplan_spare_wrong_mix:spare_groups_and_mix \
                       floorplan_spare_gated_clock:spare_flop_clocks \
                       floorplan_spare_output_used:spare_inputs_tied_and_outputs_open

check-floorplan-fails:
	$(call FLOW_NEED,$(FLOORPLAN_ODB))
	@missed=0; for item in $(FLOW_FLOORPLAN_CASES); do \
	  case=$${item%%:*}; label=$$(echo $${item#*:} | tr _ ' '); \
	  log=$(FLOW_REPORTS)/check_floorplan_$$case.log; \
	  FLOW_ODB=$(FLOORPLAN_ODB) FLOW_CHAINS=$(FLOW_RESULTS)/scan_chains.txt FLOW_FINAL=0 \
	    FLOW_CONFIG=flow/config.mk FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_EDITS=tests/cases/$$case.tcl \
	    FLOW_REPORT_DIR=$(FLOW_REPORTS) $(FLOW_CHECK) flow/check_floorplan.tcl > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL  $$label " $$log; then \
	    echo "refused   $$case: $$(grep "^FAIL  $$label " $$log | cut -c1-150)"; \
	  else \
	    echo "ACCEPTED  $$case (exit $$status, no FAIL line for '$$label')"; missed=1; \
	  fi; \
	done; exit $$missed

# ------------------------------------------------------------------------------
# IR drop estimate
# ------------------------------------------------------------------------------
# The estimate predicts sign-off's static drop before routing. It takes the
# workload run of sign-off's power check ([power] in the sign-off
# configuration), simulated on the placed netlist and counted from the start
# of the traffic window, which is read from the cycle-exact RTL run. Every
# macro draws the grade's full-rate power (RXC_MACRO_MW in its settings).
IR_DIR       = $(FLOW_REPORTS)/ir_estimate
IR_ACTIVITY  = $(IR_DIR)/workload.saif
IR_PLUSARGS  = +test=workload +seed=1 +period_ns=$(CORE_PERIOD_NS)
IR_BENCH     = $(BENCH_DIR)/rxc_model.sv $(BENCH_DIR)/rxc_rules.sv $(BENCH_DIR)/rxc_tb.sv
IR_NETLIST  ?= $(FLOW_RESULTS)/3_place.v
IR_BAD_ODB  ?= $(FLOW_RESULTS)/3_place.odb
IR_SCOPE     = rxc_tb/dut
IR_POWER_TABLE ?= build/signoff/$(LEVEL)/power/instances.tsv

# Estimate settings
FLOW_IR = FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_SDC=$(FLOW_SDC) FLOW_MACRO_MW=$(RXC_MACRO_MW) \
          FLOW_ACTIVITY=$(IR_ACTIVITY) FLOW_ACTIVITY_SCOPE=$(IR_SCOPE)

# The estimate's power comes from the layout tool, and its grid is solved in
# OpenROAD (flow/ir_solve.tcl says why).
FLOW_GRID = openroad -exit -no_init -threads $(FLOW_THREADS)

# $(call ir_run,ODB,REPORT,SETTINGS) writes the power of each instance of a
# layout and then solves its grid; the second session gives the verdict.
ir_run = rm -f $(2) && mkdir -p $(dir $(2)) && \
	$(FLOW_IR) FLOW_ODB=$(1) FLOW_REPORT=$(2) $(3) $(FLOW_CHECK) flow/ir_estimate.tcl && \
	FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_REPORT=$(2) $(FLOW_GRID) flow/ir_solve.tcl && test -s $(2)

# The cell models are defined after this file is read, so they are made here.
ir-activity:
	$(call FLOW_NEED,$(IR_NETLIST))
	@$(MAKE) --no-print-directory $(CELL_MODELS)
	mkdir -p $(IR_DIR)
	printf '%s\n' $(abspath $(CELL_MODELS) $(MACRO_MODELS) $(shell cat $(RTL_FILELIST)) $(IR_BENCH)) > $(IR_DIR)/rtl.f
	$(call sim_run,$(IR_DIR)/rtl.f,rxc_tb,$(IR_PLUSARGS),$(IR_DIR)/rtl.log) \
	  || { tail -5 $(IR_DIR)/rtl.log; exit 1; }
	@start_ns=$$(awk '/^FIGURE workload_start_ns /{print $$3}' $(IR_DIR)/rtl.log | tail -1); \
	test -n "$$start_ns" || { echo "ir-activity: no workload_start_ns in $(IR_DIR)/rtl.log"; exit 1; }; \
	start_ps=$$(awk -v ns=$$start_ns 'BEGIN{printf "%d", ns * 1000 + 0.5}'); \
	echo "ir-activity: traffic window from $$start_ns ns"; \
	printf '%s\n' $(abspath $(CELL_MODELS) $(MACRO_MODELS) $(IR_NETLIST) $(IR_BENCH)) > $(IR_DIR)/netlist.f; \
	$(call sim_activity,$(IR_DIR)/netlist.f,rxc_tb,$(IR_PLUSARGS),$(IR_ACTIVITY).new,rxc_tb.dut,$$start_ps,$(IR_DIR)/netlist.log) \
	  || { tail -5 $(IR_DIR)/netlist.log; exit 1; }; \
	grep -q '^BENCH PASS' $(IR_DIR)/netlist.log || { echo "ir-activity: the netlist run did not pass"; exit 1; }; \
	grep '^FIGURE workload' $(IR_DIR)/netlist.log; \
	mv $(IR_ACTIVITY).new $(IR_ACTIVITY)

# Estimate on the placed design
ir-estimate:
	$(call FLOW_NEED,$(FLOW_RESULTS)/3_place.odb)
	$(call FLOW_NEED,$(IR_ACTIVITY))
	$(call ir_run,$(FLOW_RESULTS)/3_place.odb,$(IR_DIR)/place/ir_estimate.rpt,)

# At the floorplan, before any cell is placed, with the logic's power budget
ir-estimate-floorplan:
	$(call FLOW_NEED,$(FLOW_RESULTS)/2_floorplan.odb)
	$(call ir_run,$(FLOW_RESULTS)/2_floorplan.odb,$(IR_DIR)/floorplan/ir_estimate.rpt,FLOW_FLOORPLAN=1 FLOW_LOGIC_MW=$(RXC_LOGIC_MW))

# Clock gates drive only buffers
ir-estimate-cts:
	$(call FLOW_NEED,$(FLOW_RESULTS)/4_cts.odb)
	$(call FLOW_NEED,$(IR_ACTIVITY))
	$(call ir_run,$(FLOW_RESULTS)/4_cts.odb,$(IR_DIR)/cts/ir_estimate.rpt,FLOW_TREE=1)

# On the routed layout, to set the estimate beside sign-off's figure for the
# same layout. An analysis for the run records, and no check.
ir-estimate-routed:
	$(call FLOW_NEED,$(FLOW_RESULTS)/6_final.odb)
	$(call FLOW_NEED,$(IR_ACTIVITY))
	$(call ir_run,$(FLOW_RESULTS)/6_final.odb,$(IR_DIR)/routed/ir_estimate.rpt,FLOW_TREE=1)

# Macros at 12 mW, four times the specification's figure, must fail.
ir-estimate-fails:
	$(call FLOW_NEED,$(IR_BAD_ODB))
	$(call FLOW_NEED,$(IR_ACTIVITY))
	@mkdir -p $(IR_DIR)/bad
	@($(call ir_run,$(IR_BAD_ODB),$(IR_DIR)/bad/ir_estimate.rpt,FLOW_MACRO_MW=12.0)) \
	  > $(IR_DIR)/bad/ir_estimate.log 2>&1; status=$$?; \
	cat $(IR_DIR)/bad/ir_estimate.rpt; \
	if [ $$status -ne 0 ] && grep -q "^worst .* over the 3% limit" $(IR_DIR)/bad/ir_estimate.rpt; then \
	  echo "the IR estimate refuses macros at 12 mW, as it must"; \
	else \
	  echo "the IR estimate did not refuse macros at 12 mW"; exit 1; \
	fi

# Share of each grid layer in the drop, from a sign-off run's power table of
# the same layout. An analysis for the run records, and no check.
ir-layers:
	$(call FLOW_NEED,$(FLOW_RESULTS)/6_final.odb)
	$(call FLOW_NEED,$(IR_POWER_TABLE))
	FLOW_ODB=$(FLOW_RESULTS)/6_final.odb FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_POWER=$(IR_POWER_TABLE) \
	FLOW_REPORT_DIR=$(IR_DIR)/layers $(FLOW_CHECK) flow/ir_layers.tcl > $(IR_DIR)/layers.log 2>&1 \
	  || { tail -5 $(IR_DIR)/layers.log; exit 1; }
	cat $(IR_DIR)/layers/ir_layers.rpt

# Setup slack at SS by class of path, and the state loop of every engine,
# read from one stage: place (placement estimates), cts (estimates with the
# tree) or final (the flow's extracted parasitics).
PATHS_STAGE ?= final
PATHS_DIR    = $(FLOW_REPORTS)/paths/$(PATHS_STAGE)
PATHS_ODB.place = $(FLOW_RESULTS)/3_place.odb
PATHS_ODB.cts   = $(FLOW_RESULTS)/4_cts.odb
PATHS_ODB.final = $(FLOW_RESULTS)/6_final.odb

paths:
	$(call FLOW_NEED,$(PATHS_ODB.$(PATHS_STAGE)))
	@mkdir -p $(PATHS_DIR)
	@PATHS_PLATFORM=$(FLOW_PLATFORM) PATHS_CORNER=SS PATHS_REPORT=$(PATHS_DIR)/classes.rpt \
	  PATHS_ODB=$(PATHS_ODB.$(PATHS_STAGE)) PATHS_SDC=$(FLOW_SDC) \
	  $(if $(filter final,$(PATHS_STAGE)),PATHS_SPEF=$(FLOW_RESULTS)/6_final.spef) \
	  $(if $(filter cts,$(PATHS_STAGE)),PATHS_TREE=1) \
	  $(FLOW_CHECK) flow/path_classes.tcl > $(PATHS_DIR).log 2>&1 || { tail -5 $(PATHS_DIR).log; exit 1; }
	@cat $(PATHS_DIR)/classes.rpt

# Early sign-off on the placed DEF
EARLY_INPUT = $(FLOW_RESULTS)/3_place.def

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(FLOW_WORK)/early

# Pictures are drawn by the open tool from the DEF, since it can't read the
# flow's database.
FLOW_PICTURE = QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(FLOW_PLATFORM) openroad -exit -no_init flow/picture.tcl

# Picture scaling
FLOW_SHRINK  = convert -resize 1100x -colors 64

# Placed and routed pictures
picture:
	$(call FLOW_NEED,$(FLOW_RESULTS)/3_place.def)
	FLOW_DEF=$(FLOW_RESULTS)/3_place.def FLOW_VIEW=place FLOW_IMAGE=$(FLOW_REPORTS)/place_full.png $(FLOW_PICTURE)
	$(FLOW_SHRINK) $(FLOW_REPORTS)/place_full.png runs/place_$(LEVEL).png

layout-picture:
	$(call FLOW_NEED,$(FLOW_RESULTS)/6_final.def)
	FLOW_DEF=$(FLOW_RESULTS)/6_final.def FLOW_VIEW=route FLOW_IMAGE=$(FLOW_REPORTS)/layout_full.png $(FLOW_PICTURE)
	$(FLOW_SHRINK) $(FLOW_REPORTS)/layout_full.png runs/layout_$(LEVEL).png

# ------------------------------------------------------------------------------
# Checks on the final layout
# ------------------------------------------------------------------------------
# Kit layer map
FLOW_KIT_LYT = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# Python with the klayout module
PYTHON_EXE ?= python3

# Removed layers absent
check-gds:
	$(call FLOW_NEED,$(FLOW_RESULTS)/6_final.gds)
	$(PYTHON_EXE) flow/check_gds.py $(FLOW_RESULTS)/6_final.gds $(FLOW_KIT_LYT)

# An M8 shape must fail
check-gds-fails:
	$(call FLOW_NEED,$(FLOW_RESULTS)/6_final.gds)
	@$(PYTHON_EXE) tests/cases/gds_m8_shape.py $(FLOW_RESULTS)/6_final.gds $(FLOW_REPORTS)/6_final_m8.gds
	@$(PYTHON_EXE) flow/check_gds.py $(FLOW_REPORTS)/6_final_m8.gds $(FLOW_KIT_LYT) \
	  > $(FLOW_REPORTS)/check_gds_bad.log 2>&1; status=$$?; \
	cat $(FLOW_REPORTS)/check_gds_bad.log; rm -f $(FLOW_REPORTS)/6_final_m8.gds; \
	if [ $$status -ne 0 ] && grep -q "^FAIL  no M8 shapes" $(FLOW_REPORTS)/check_gds_bad.log; then \
	  echo "check_gds refuses the M8 shape, as it must"; \
	else \
	  echo "check_gds did not refuse the M8 shape"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# ECO round
# ------------------------------------------------------------------------------
# A round starts from ECO_INPUT, the final database or an earlier round's
# output, and writes ECO_OUTPUT beside it. Sign-off's parasitics are read
# from ECO_SPEF_DIR (its parasitics folder, with SS.spef and FF.spef) when it
# is given. The round times extracted wires, so it keeps a smaller hold
# margin than the flow.
ECO_INPUT       ?= 6_final
ECO_OUTPUT      ?= 7_eco
ECO_SPEF_DIR    ?=
ECO_HOLD_MARGIN ?= 5

# Repair round
eco:
	$(call FLOW_NEED,$(FLOW_RESULTS)/$(ECO_INPUT).odb)
	$(FLOW_ORFS) $(FLOW_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(ECO_OUTPUT) \
	  ECO_INPUT=$(ECO_INPUT) ECO_OUTPUT=$(ECO_OUTPUT) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SPEF_DIR=$(if $(ECO_SPEF_DIR),$(abspath $(ECO_SPEF_DIR)))
