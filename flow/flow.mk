# ==============================================================================
# flow.mk : floorplan, placement and layout checks
# ==============================================================================

FLOW_HOME     ?= /opt/orfs/flow
FLOW_WORK     ?= build/flow
FLOW_THREADS  ?= 4
FLOW_NETLIST  ?= build/synth/rxc.v
FLOW_SDC      ?= constraints/rxc.sdc
FLOW_PLATFORM ?= build/platform/asap7_m7

FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/rxc/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/rxc/base

# The place-and-route executable comes from the tools include.
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            WORK_HOME=$(abspath $(FLOW_WORK)) \
            PLATFORM_DIR=$(abspath $(FLOW_PLATFORM)) \
            SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
            SDC_FILE=$(abspath $(FLOW_SDC)) \
            NUM_CORES=$(FLOW_THREADS) \
            OPENROAD_EXE=$(OPENROAD_EXE)

# The flow would synthesize again on every call; hand it the netlist instead.
FLOW_SYNTH = -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v \
             -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# A changed script sends the flow back to the first stage that reads it.
FLOW_FLOORPLAN_SCRIPTS = flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl \
                         flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
FLOW_PLACE_SCRIPTS     = flow/scan_stitch.tcl flow/pins.tcl flow/report_place.tcl

.PHONY: floorplan place check-floorplan check-floorplan-fails early picture ir-estimate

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

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.odb

# ------------------------------------------------------------------------------
# Checks on the placed design
# ------------------------------------------------------------------------------
FLOW_CHECK = $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_THREADS)

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_CHAINS=$(FLOW_RESULTS)/scan_chains.txt \
	FLOW_CONFIG=flow/config.mk FLOW_PLATFORM=$(FLOW_PLATFORM) \
	$(FLOW_CHECK) flow/check_floorplan.tcl

# The bad case must be refused, and for the fault it holds.
check-floorplan-fails: $(FLOW_RESULTS)/3_place.odb
	@FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_CHAINS=$(FLOW_RESULTS)/scan_chains.txt \
	  FLOW_CONFIG=flow/config.mk FLOW_EDITS=tests/cases/floorplan_rotated_macro.tcl \
	  $(FLOW_CHECK) flow/check_floorplan.tcl > $(FLOW_REPORTS)/check_floorplan_bad.log 2>&1; \
	status=$$?; grep "FAIL" $(FLOW_REPORTS)/check_floorplan_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL  macro orientation" $(FLOW_REPORTS)/check_floorplan_bad.log; then \
	  echo "check_floorplan refuses the rotated macro, as it must"; \
	else \
	  echo "check_floorplan did not refuse the rotated macro"; exit 1; \
	fi

ir-estimate: $(FLOW_RESULTS)/3_place.odb
	FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_SDC=$(FLOW_SDC) \
	FLOW_REPORT=$(FLOW_REPORTS)/ir_estimate.rpt \
	$(FLOW_CHECK) flow/ir_estimate.tcl

early: $(FLOW_RESULTS)/3_place.def
	signoff run signoff/rxc.toml --early $(FLOW_RESULTS)/3_place.def --out $(FLOW_WORK)/early

# Pictures are drawn by the open tool from the DEF, since it can't read the
# flow's database.
picture: $(FLOW_RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_RESULTS)/3_place.def \
	FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_IMAGE=runs/place.png \
	openroad -exit -no_init flow/picture.tcl
