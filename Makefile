# ==============================================================================
# Makefile : Wroxham-RXC build, layout and checks
# ==============================================================================

# Shell and default goal
.DEFAULT_GOAL := help
SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c

# ------------------------------------------------------------------------------
# Speed grades
# ------------------------------------------------------------------------------
# Both grades are built from the same RTL, outline, pins and grid. LEVEL
# names the grade that a call builds and checks: rxc at 800 MHz or rxc_1000
# at 1000 MHz. Each has its own sign-off configuration, design file, build
# folder, constraint file and layout settings.
GRADES         := rxc rxc_1000
LEVELS         := $(GRADES)
LEVEL          ?= rxc
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is '$(LEVEL)', not one of $(LEVELS))
endif
GRADE          := $(LEVEL)

# Level files
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
DESIGN_FILE    := $(if $(filter rxc,$(LEVEL)),design.json,design_$(LEVEL).json)
GRADE_SDC      := constraints/grade_$(GRADE).sdc
BUILD_DIR      := build/$(LEVEL)
include flow/grade_$(GRADE).mk

# The bench's core_clk period, from the design file that sign-off reads
CORE_PERIOD_NS := $(shell python3 -c 'import json, sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "core_clk"][0])' $(DESIGN_FILE))
ifeq ($(CORE_PERIOD_NS),)
$(error no core_clk period in $(DESIGN_FILE))
endif
CORE_PERIOD_PS := $(shell python3 -c 'import sys; print(round(float(sys.argv[1]) * 1000))' $(CORE_PERIOD_NS))

# ------------------------------------------------------------------------------
# Design and build paths
# ------------------------------------------------------------------------------
ENGINES        ?= 8

RTL_FILELIST   ?= rtl/rxc.f
RTL_DIR        := rtl
BENCH_DIR      := tb

# The flow and synthesis read one constraint file: the grade's, then the
# modes'. It is written anew only when its content changes. Sign-off reads
# the same two files in the same order.
SDC_SOURCES    := $(GRADE_SDC) constraints/rxc.sdc
SDC            := $(strip $(shell mkdir -p $(BUILD_DIR)/constraints; \
	cat $(SDC_SOURCES) > $(BUILD_DIR)/constraints/$(LEVEL).sdc.new || exit; \
	if cmp -s $(BUILD_DIR)/constraints/$(LEVEL).sdc.new $(BUILD_DIR)/constraints/$(LEVEL).sdc; \
	then rm -f $(BUILD_DIR)/constraints/$(LEVEL).sdc.new; \
	else mv $(BUILD_DIR)/constraints/$(LEVEL).sdc.new $(BUILD_DIR)/constraints/$(LEVEL).sdc; fi; \
	echo $(BUILD_DIR)/constraints/$(LEVEL).sdc))

# Build folders. The platform is shared by both grades.
PLATFORM_DIR   := build/platform/asap7_m7
SYNTH_DIR      := $(BUILD_DIR)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/rxc.v
PLACED_NETLIST ?=

include tools/tools.mk

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# $(call content_stamp,STAMP,FILES,SETTINGS) rewrites STAMP only when the hash
# of the files' content and the settings changes, so a stage is redone on a
# change of content and never on a new date alone.
content_stamp = $(strip $(shell \
	mkdir -p $(dir $(1)); \
	{ printf '%s\n' '$(3)'; sha256sum $(sort $(2)) 2>&1; } | sha256sum > $(1).new; \
	if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi; \
	echo $(1)))

# Platform inputs
KIT_DIR         := $(FLOW_HOME)/platforms/asap7
PLATFORM_INPUTS := flow/setup_stack.tcl \
	$(addprefix $(KIT_DIR)/,lef/asap7_tech_1x_201209.lef setRC.tcl rcx_patterns.rules \
	config.mk fastroute.tcl openRoad/make_tracks.tcl openRoad/tapcell.tcl \
	KLayout/asap7.lyt KLayout/asap7.lyp) $(wildcard $(KIT_DIR)/openRoad/pdn/*)
PLATFORM_STAMP  := $(call content_stamp,build/platform/inputs.sha256,$(PLATFORM_INPUTS),$(KIT_DIR))

# Synthesis inputs
RTL_INPUTS      := $(RTL_FILELIST) $(shell find $(RTL_DIR) -type f 2>/dev/null)
SYNTH_STAMP     := $(call content_stamp,$(SYNTH_DIR)/inputs.sha256,\
	$(RTL_INPUTS) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk $(PLATFORM_STAMP),ENGINES=$(ENGINES) $(TOOL_VERSIONS))

# ------------------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------------------
.PHONY: platform
platform: $(PLATFORM_DIR)/trim_record.txt

$(PLATFORM_DIR)/trim_record.txt: $(PLATFORM_STAMP)
	tclsh flow/setup_stack.tcl $(PLATFORM_DIR)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_STAMP) | $(PLATFORM_DIR)/trim_record.txt
	rm -f $@
	mkdir -p $(SYNTH_DIR)
	@echo "synthesis of $(RTL_FILELIST) at ENGINES=$(ENGINES)"
	@$(call synth_run,$(SYNTH_DIR),$(ENGINES))
	grep -h -A4 "^cells" $(SYNTH_DIR)/results.rpt

# Engine count trials
SIZING_ENGINES := 6 7 8 9 10
SIZING_STAMP   := $(call content_stamp,$(SYNTH_DIR)/sizing.sha256,\
	$(RTL_INPUTS) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk $(PLATFORM_STAMP),$(TOOL_VERSIONS))

# Trial summary
.PHONY: sizing
sizing: $(foreach count,$(SIZING_ENGINES),$(SYNTH_DIR)/engines-$(count)/rxc.v)
	@for count in $(SIZING_ENGINES); do \
		printf 'ENGINES=%-3s ' $$count; \
		grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/engines-$$count/results.rpt | tr '\n' ' '; \
		for top in rxc_ahb rxc_bridge; do \
			awk -v top=$$top '/ cells$$/ { printf "%s %s ", top, $$2 }' $(SYNTH_DIR)/engines-$$count/$$top.stat; \
		done; echo; \
	done

# Trial netlists
$(SYNTH_DIR)/engines-%/rxc.v: $(SIZING_STAMP) | $(PLATFORM_DIR)/trim_record.txt
	rm -f $@
	mkdir -p $(@D)
	@echo "synthesis of $(RTL_FILELIST) at ENGINES=$*"
	@$(call synth_run,$(@D),$*)
	@$(call synth_area_run,rxc_ahb,$*,$(@D)/rxc_ahb.stat)
	@$(call synth_area_run,rxc_bridge,$*,$(@D)/rxc_bridge.stat)

# ------------------------------------------------------------------------------
# Layout flow
# ------------------------------------------------------------------------------
# It names PLACED_NETLIST, which the equivalence rules below depend on.
-include flow/flow.mk
include flow/handoff.mk

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# Equivalence inputs
EQUIV_DIR   := $(SYNTH_DIR)/equiv
EQUIV_STAMP := $(call content_stamp,$(EQUIV_DIR)/inputs.sha256,\
	$(RTL_INPUTS) $(EQUIV_SCRIPT) tools/tools.mk,ENGINES=$(ENGINES) $(TOOL_VERSIONS) $(EQUIV_LIBS))

# The netlists also count by date, because an earlier stage of the same run
# can rewrite them after the stamps are taken.
.PHONY: equiv equiv-synth
equiv-synth: $(EQUIV_DIR)/synth/pass

$(EQUIV_DIR)/synth/pass: $(EQUIV_STAMP) $(SYNTH_NETLIST)
	@echo "equivalence of $(SYNTH_NETLIST) to the RTL"
	@$(call equiv_run,$(EQUIV_DIR)/synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,)
	touch $@

# The placed netlist carries the scan chains, so scan_en is held at 0 and the
# scan outputs leave both sides.
equiv: $(EQUIV_DIR)/placed/pass

$(EQUIV_DIR)/placed/pass: $(EQUIV_STAMP) $(PLACED_NETLIST) $(SYNTH_NETLIST)
	@test -n "$(PLACED_NETLIST)" || { echo "equiv: flow/flow.mk names no PLACED_NETLIST"; exit 1; }
	@echo "equivalence of $(PLACED_NETLIST) to the RTL"
	@$(call equiv_run,$(EQUIV_DIR)/placed,$(PLACED_NETLIST),$(SYNTH_DIR)/stages,-scan)
	touch $@

# The routed netlist of the hand-off views adds the clock trees and the
# repair buffers to the placed one. It is taken as make views left it.
ROUTED_NETLIST ?= $(VIEWS_DIR)/$(LEVEL).v

.PHONY: equiv-routed
equiv-routed: $(EQUIV_STAMP)
	@test -f $(ROUTED_NETLIST) || { echo "equiv-routed: no netlist $(ROUTED_NETLIST) (make views)"; exit 1; }
	@echo "equivalence of $(ROUTED_NETLIST) to the RTL"
	@$(call equiv_run,$(EQUIV_DIR)/routed,$(ROUTED_NETLIST),$(SYNTH_DIR)/stages,-scan)

# A copy of the routed netlist with one AND gate made an OR must be refused,
# with the difference found rather than the proof left open. The gate is the
# AND nearest to the D pin of a named register whose swap changes that pin,
# so the bad input is alike in every build. hrdata_q[5] is in every build of
# both grades.
EQUIV_BAD          := $(EQUIV_DIR)/routed_bad
EQUIV_BAD_REGISTER := u_ahb.hrdata_q[5]

.PHONY: equiv-routed-fails
equiv-routed-fails: $(EQUIV_STAMP)
	@test -f $(ROUTED_NETLIST) || { echo "equiv-routed-fails: no netlist $(ROUTED_NETLIST) (make views)"; exit 1; }
	@mkdir -p $(EQUIV_BAD)-netlist
	@python3 tests/cases/netlist_gate_swapped.py $(ROUTED_NETLIST) $(EQUIV_BAD)-netlist/rxc.v \
		'$(EQUIV_BAD_REGISTER)' $(EQUIV_LIBS)
	@if ($(call equiv_run,$(EQUIV_BAD),$(EQUIV_BAD)-netlist/rxc.v,$(SYNTH_DIR)/stages,-scan)) > $(EQUIV_BAD).log 2>&1; then \
		echo "equiv-routed-fails: the proof passed on the changed netlist"; exit 1; \
	fi
	@grep -q '"differences_found": *[1-9]' $(EQUIV_BAD)/report.json \
		|| { echo "equiv-routed-fails: the proof failed without a difference found"; tail -5 $(EQUIV_BAD).log; exit 1; }
	@echo "equiv-routed-fails: pass, differences found in the changed netlist: $$(grep -o '"differences_found": *[0-9]*' $(EQUIV_BAD)/report.json | grep -o '[0-9]*$$')"

# Spare cells drive nothing, so a copy of the routed netlist with the AHB-Lite
# and bridge groups must still be proved, where the netlist lacks them. The
# same copy with hrdata_q[5] loading the AHB-Lite group's flip-flop 0 holds a
# spare that is no longer spare, and must be refused with the difference
# found.
EQUIV_SPARE        := $(EQUIV_DIR)/spare
EQUIV_SPARE_GROUPS := ahb,bridge

.PHONY: equiv-spare-fails
equiv-spare-fails: $(EQUIV_STAMP)
	@test -f $(ROUTED_NETLIST) || { echo "equiv-spare-fails: no netlist $(ROUTED_NETLIST) (make views)"; exit 1; }
	@mkdir -p $(EQUIV_SPARE)-netlist
	@python3 tests/cases/netlist_spares.py $(ROUTED_NETLIST) $(EQUIV_SPARE)-netlist/open.v --groups $(EQUIV_SPARE_GROUPS)
	@python3 tests/cases/netlist_spares.py $(ROUTED_NETLIST) $(EQUIV_SPARE)-netlist/read.v --groups $(EQUIV_SPARE_GROUPS) \
		--read-by '$(EQUIV_BAD_REGISTER)'
	@($(call equiv_run,$(EQUIV_SPARE)/open,$(EQUIV_SPARE)-netlist/open.v,$(SYNTH_DIR)/stages,-scan)) > $(EQUIV_SPARE)-open.log 2>&1 \
		|| { echo "equiv-spare-fails: the netlist with open spares was not proved"; tail -3 $(EQUIV_SPARE)-open.log; exit 1; }
	@echo "equiv-spare-fails: the netlist with open spares is proved"
	@if ($(call equiv_run,$(EQUIV_SPARE)/read,$(EQUIV_SPARE)-netlist/read.v,$(SYNTH_DIR)/stages,-scan)) > $(EQUIV_SPARE)-read.log 2>&1; then \
		echo "equiv-spare-fails: the proof passed with a spare read by the logic"; exit 1; \
	fi
	@grep -q '"differences_found": *[1-9]' $(EQUIV_SPARE)/read/report.json \
		|| { echo "equiv-spare-fails: the proof failed without a difference found"; tail -5 $(EQUIV_SPARE)-read.log; exit 1; }
	@echo "equiv-spare-fails: pass, differences found with a spare read by the logic: $$(grep -o '"differences_found": *[0-9]*' $(EQUIV_SPARE)/read/report.json | grep -o '[0-9]*$$')"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# CI settings and steps. A step written STEP@LEVEL runs for that level; the
# others run for the 800 MHz grade. Coverage and mutants judge the RTL, which
# both grades share, so they run once.
CI_ONLY.rxc           := lock,design,bench,coverage,mutants
CI_ONLY.rxc_1000      := lock,design,bench
CI_SIGNOFF_ONLY ?= $(CI_ONLY.$(LEVEL))
CI_SIGNOFF_OUT  ?=
CI_SIGNOFF_JOBS ?= 8
CI_STEPS        := bench@rxc bench@rxc_1000 retired-assert-fails retired-assert-fails@rxc_1000 \
                   synth check-resets check-resets-fails reset-x reset-x-fails \
                   place check-floorplan check-floorplan-fails scan-shift scan-shift-fails \
                   scan-shift-exit-fails scan-trace-fails equiv early \
                   synth@rxc_1000 place@rxc_1000 check-floorplan@rxc_1000 early@rxc_1000

# Sign-off groups in CI
.PHONY: ci ci-bench
ci-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_SIGNOFF_JOBS) --only $(CI_SIGNOFF_ONLY) $(if $(CI_SIGNOFF_OUT),--out $(CI_SIGNOFF_OUT))

# Steps until the first failure
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		target=$${step%@*}; level=rxc; [ "$$step" != "$$target" ] && level=$${step#*@}; \
		[ $$target = bench ] && target=ci-bench; \
		start=$$SECONDS; \
		echo "==== $$step"; \
		if $(MAKE) --no-print-directory $$target LEVEL=$$level; then \
			passed=$$((passed + 1)); echo "==== $$step passed in $$((SECONDS - start)) s"; \
		else \
			failed=$$((failed + 1)); echo "==== $$step FAILED after $$((SECONDS - start)) s"; \
			break; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Help
# ------------------------------------------------------------------------------
.PHONY: help
help:
	@echo "Targets act on the grade LEVEL ($(LEVELS); now $(LEVEL)) and build in build/LEVEL."
	@echo "Targets:"
	@echo "  platform         M7-topped ASAP7 platform in $(PLATFORM_DIR)"
	@echo "  synth            netlist $(SYNTH_NETLIST) (ENGINES=$(ENGINES))"
	@echo "  sizing           trial synthesis at ENGINES = $(SIZING_ENGINES)"
	@echo "  equiv-synth      equivalence of the synthesized netlist to the RTL"
	@echo "  floorplan        floorplan, macros, pins, grid, taps and scan swap"
	@echo "  place            global and detailed placement, placed DEF"
	@echo "  check-floorplan  placed design against the floorplan and scan targets"
	@echo "  equiv            equivalence of the placed netlist to the RTL"
	@echo "  equiv-routed     equivalence of the routed netlist view to the RTL"
	@echo "  equiv-spare-fails  routed netlist with spare groups proved, and refused once a spare is read"
	@echo "  early            sign-off constraint and tap checks on the placed DEF"
	@echo "  cts route gds    later layout stages; eco runs one round on the routed database"
	@echo "  views            hand-off views: GDS, LEF, netlist, scan chains, SPEF by corner, Liberty and SDC by mode"
	@echo "  check-views      every view present, not empty and as its manifest lists it"
	@echo "  compare-views    views against another build's manifest (VIEWS_OTHER)"
	@echo "  check-lef        abstract pins by edge, layer, order and position, no shape above M7"
	@echo "  compare-lef      both grades' abstracts with the same outline, pins and M7 straps"
	@echo "  paths            setup slack by class of path and the state loop (PATHS_STAGE=place, cts or final)"
	@echo "  ir-estimate-floorplan  static drop at the floorplan with the grade's power budget"
	@echo "  ir-estimate      static drop at placement (ir-estimate-cts after the tree, ir-estimate-routed routed)"
	@echo "  check-model      Liberty models against the block's own timing"
	@echo "  check-vt         SLVT share of the final database"
	@echo "  check-clocks     clock skew and insertion delay at SS and FF"
	@echo "  check-resets     no flip-flop with an asynchronous set or reset"
	@echo "  reset-x          four-state reset check of the netlist and the RTL"
	@echo "  scan-shift       shift through every scan chain, placed or with SCAN_STAGE=routed the views"
	@echo "  retired-assert-fails  in-flight and RETIRED assertions of the bench, each on a bad input"
	@echo "  signoff          both grades: rebuild to GDS, sign-off and the project's own checks, then compare-lef"
	@echo "  signoff-level    the same for the grade LEVEL alone"
	@echo "  ci               $(CI_STEPS), stopping at the first failure"
	@echo "Tool versions: $(TOOL_VERSIONS)"

# ==============================================================================
# Testbench checks outside sign-off
# ==============================================================================
include tools/sim.mk

# ------------------------------------------------------------------------------
# Cell and macro models
# ------------------------------------------------------------------------------
# The kit's cell models name the RVT cells, so copies renamed to the LVT and
# SLVT cells of the netlists are made in the build folder. Their primitives
# are guarded, so both copies can be read together.
CHECK_DIR       := $(BUILD_DIR)/checks
KIT_CELL_MODELS := $(sort $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
CELL_MODELS     := $(CHECK_DIR)/cells/cells_lvt.v $(CHECK_DIR)/cells/cells_slvt.v
MACRO_MODELS    := models/fakeram_256x64.sv models/fakeram7_256x34.sv

# Renamed model copies
$(CHECK_DIR)/cells/cells_%.v: $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models under $(KIT_DIR)/verilog/stdcell"; exit 1; }
	mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(if $(filter slvt,$*),SL,L)/g' $(KIT_CELL_MODELS) > $@

# ------------------------------------------------------------------------------
# Synchronous resets
# ------------------------------------------------------------------------------
# Every register resets synchronously, so the synthesized netlist holds no
# flip-flop with an asynchronous set or reset. The bad case holds one.
RESET_FLOPS_BAD := tests/cases/async_reset_flop.v

# Netlist and bad case
.PHONY: check-resets check-resets-fails
check-resets:
	@test -f $(SYNTH_NETLIST) || { echo "check-resets: no netlist $(SYNTH_NETLIST) (make synth)"; exit 1; }
	python3 tests/reset_flops/async_flops.py $(SYNTH_NETLIST)

check-resets-fails:
	@if python3 tests/reset_flops/async_flops.py $(RESET_FLOPS_BAD); then \
		echo "check-resets-fails: the check passed on $(RESET_FLOPS_BAD)"; exit 1; \
	fi
	@echo "check-resets-fails: pass, the check fails on $(RESET_FLOPS_BAD)"

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------
# Folders and bench
RESET_X_DIR     := $(CHECK_DIR)/reset_x
RESET_X_NETLIST ?= $(SYNTH_NETLIST)
RESET_X_TB      := tests/reset_x/reset_x_tb.sv
RESET_X_DEFINES :=

# $(call reset_x_run,NAME,DESIGN_FILES) runs the check on one view and
# passes only on a clean exit with the pass line and no X report.
reset_x_run = set -e; \
	for file in $(2) $(RESET_X_TB) $(MACRO_MODELS); do \
		test -f $$file || { echo "reset-x $(1): missing $$file"; exit 1; }; \
	done; \
	mkdir -p $(RESET_X_DIR)/$(1); \
	printf '%s\n' $(RESET_X_DEFINES) $(abspath $(CELL_MODELS) $(MACRO_MODELS) $(2) $(RESET_X_TB)) > $(RESET_X_DIR)/$(1)/files.f; \
	status=0; \
	$(call sim_four_state,$(RESET_X_DIR)/$(1)/files.f,reset_x_tb,$(RESET_X_DIR)/$(1)/sim.log) || status=$$?; \
	grep -h "X CHECK\|ID read\|RESET-X" $(RESET_X_DIR)/$(1)/sim.log || true; \
	if [ $$status -ne 0 ] || grep -q "X CHECK\|RESET-X FAIL" $(RESET_X_DIR)/$(1)/sim.log \
		|| ! grep -q "RESET-X PASS" $(RESET_X_DIR)/$(1)/sim.log; then \
		echo "reset-x $(1): FAIL (exit $$status, log $(RESET_X_DIR)/$(1)/sim.log)"; exit 1; \
	fi; \
	echo "reset-x $(1): pass"

# Netlist and RTL runs
.PHONY: reset-x reset-x-netlist reset-x-rtl reset-x-fails
reset-x: reset-x-netlist reset-x-rtl

reset-x-netlist: $(CELL_MODELS)
	@test -f $(RESET_X_NETLIST) || { echo "reset-x: no netlist $(RESET_X_NETLIST) (make synth)"; exit 1; }
	@$(call reset_x_run,netlist,$(RESET_X_NETLIST))

reset-x-rtl: $(CELL_MODELS)
	@$(call reset_x_run,rtl,$(shell cat $(RTL_FILELIST)))

# A copy of the netlist whose result-valid flop never resets must fail on
# m_axis_tvalid, and on nothing else.
RESET_X_BAD := $(RESET_X_DIR)/bad/rxc_no_reset.v

reset-x-fails: $(CELL_MODELS)
	@test -f $(SYNTH_NETLIST) || { echo "reset-x-fails: no netlist $(SYNTH_NETLIST) (make synth)"; exit 1; }
	mkdir -p $(dir $(RESET_X_BAD))
	python3 tests/reset_x/drop_reset.py $(SYNTH_NETLIST) $(RESET_X_BAD) u_lookup.buffer_valid
	@if $(MAKE) --no-print-directory reset-x-netlist RESET_X_NETLIST=$(RESET_X_BAD) RESET_X_DIR=$(RESET_X_DIR)/bad \
		> $(RESET_X_DIR)/bad/make.log 2>&1; then \
		echo "reset-x-fails: the check passed on $(RESET_X_BAD)"; exit 1; \
	fi
	@grep -q "X CHECK: m_axis_tvalid is" $(RESET_X_DIR)/bad/netlist/sim.log \
		|| { echo "reset-x-fails: the check failed, but not on m_axis_tvalid"; tail -5 $(RESET_X_DIR)/bad/make.log; exit 1; }
	@! grep "X CHECK" $(RESET_X_DIR)/bad/netlist/sim.log | grep -qv "m_axis_tvalid is" \
		|| { echo "reset-x-fails: unknown outputs other than m_axis_tvalid"; exit 1; }
	@echo "reset-x-fails: pass, the check fails on m_axis_tvalid for $(RESET_X_BAD)"

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------
# The bench reads its chains from a chain view. By default the view is traced
# from the placed database and shifted through the placed netlist, as in CI.
# make signoff shifts through the hand-off netlist with the hand-off chain
# view instead, so every sign-off run checks that view against that netlist.
SCAN_STAGE    ?= placed
SCAN_DIR      := $(CHECK_DIR)/scan_shift
SCAN_TB       := tests/scan_shift/scan_shift_tb.sv tests/scan_shift/scan_shift_rams.sv
SCAN_PLUSARGS ?=

signoff signoff-level: export SCAN_STAGE := routed

# Netlist, view and traced database by stage
ifeq ($(SCAN_STAGE),routed)
SCAN_NETLIST  ?= $(VIEWS_DIR)/$(LEVEL).v
SCAN_VIEW     ?= $(VIEWS_DIR)/$(LEVEL)_scan.txt
SCAN_ODB      ?=
SCAN_BUILD    := views
else
SCAN_NETLIST  ?= $(FLOW_RESULTS)/3_place.v
SCAN_VIEW     ?= $(CHECK_DIR)/scan_trace/rxc_scan.txt
SCAN_ODB      ?= $(FLOW_RESULTS)/3_place.odb
SCAN_BUILD    := place
endif

# $(call scan_trace_run,DATABASE,VIEW,EDITS,LOG) writes the chain view of a
# database, or no view and the faults found. The log is always written anew.
scan_trace_run = mkdir -p $(dir $(2)) $(dir $(4)); \
	if [ -f $(1) ]; then \
		SCAN_TRACE_ODB=$(1) SCAN_TRACE_VIEW=$(2) SCAN_TRACE_EDITS=$(3) $(HANDOFF_RUN) flow/scan_trace.tcl > $(4) 2>&1; \
	else \
		echo "scan-trace: $(1) is missing; build the layout first" | tee $(4); false; \
	fi

# The placed view is traced again by each target that reads it, so it never
# lags its database. A routed view must already exist.
scan_view = $(if $(SCAN_ODB), \
	$(call scan_trace_run,$(SCAN_ODB),$(SCAN_VIEW),,$(SCAN_VIEW:.txt=.log)) \
		|| { grep -v '$(PNR_LOG_NOISE)' $(SCAN_VIEW:.txt=.log) | tail -20; exit 1; }; \
	tail -1 $(SCAN_VIEW:.txt=.log), \
	test -f $(SCAN_VIEW) || { echo "scan-shift: missing $(SCAN_VIEW) (make views)"; exit 1; })

# $(call scan_shift_run,NAME,NETLIST,VIEW) passes only on a clean exit with
# the pass line and no failed check.
scan_shift_run = set -e; \
	for file in $(2) $(3) $(SCAN_TB); do \
		test -f $$file || { echo "scan-shift $(1): missing $$file (make $(SCAN_BUILD))"; exit 1; }; \
	done; \
	mkdir -p $(SCAN_DIR)/$(1); \
	python3 tests/scan_shift/chain_view.py $(3) $(SCAN_DIR)/$(1); \
	printf '%s\n' +incdir+$(abspath $(SCAN_DIR)/$(1)) $(abspath $(CELL_MODELS) $(SCAN_TB) $(2)) $(SCAN_PLUSARGS) \
		> $(SCAN_DIR)/$(1)/files.f; \
	status=0; \
	$(call sim_four_state,$(SCAN_DIR)/$(1)/files.f,scan_shift_tb,$(SCAN_DIR)/$(1)/sim.log) || status=$$?; \
	grep -h "CHECK\|SCAN-SHIFT" $(SCAN_DIR)/$(1)/sim.log | head -20 || true; \
	if [ $$status -ne 0 ] || grep -q "CHECK:\|SCAN-SHIFT FAIL" $(SCAN_DIR)/$(1)/sim.log \
		|| ! grep -q "SCAN-SHIFT PASS" $(SCAN_DIR)/$(1)/sim.log; then \
		echo "scan-shift $(1): FAIL (exit $$status, log $(SCAN_DIR)/$(1)/sim.log)"; exit 1; \
	fi; \
	echo "scan-shift $(1): pass"

# Shift run
.PHONY: scan-shift scan-shift-fails scan-shift-exit-fails scan-trace-fails
scan-shift: $(CELL_MODELS)
	@$(scan_view)
	@$(call scan_shift_run,$(SCAN_STAGE),$(SCAN_NETLIST),$(SCAN_VIEW))

# Two links of chain 3 swapped in a copy of the netlist shorten the chain, so
# its scan_out must fail, and its flops and the exit loads may miss their
# values. Two neighbouring flops of chain 5 swapped in a copy of the view
# must fail on those two flops alone.
SCAN_BAD      := $(SCAN_DIR)/bad/rxc_swapped.v
SCAN_VIEW_BAD := $(SCAN_DIR)/bad_view

scan-shift-fails: $(CELL_MODELS)
	@test -f $(SCAN_NETLIST) || { echo "scan-shift-fails: no netlist $(SCAN_NETLIST) (make $(SCAN_BUILD))"; exit 1; }
	@$(scan_view)
	rm -rf $(dir $(SCAN_BAD)) $(SCAN_VIEW_BAD)
	mkdir -p $(dir $(SCAN_BAD)) $(SCAN_VIEW_BAD)
	python3 tests/scan_shift/swap_links.py $(SCAN_NETLIST) $(SCAN_VIEW) $(SCAN_BAD) 3 100,400
	@if $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SCAN_BAD) SCAN_ODB= SCAN_DIR=$(SCAN_DIR)/bad \
		> $(SCAN_DIR)/bad/make.log 2>&1; then \
		echo "scan-shift-fails: the check passed on $(SCAN_BAD)"; exit 1; \
	fi
	@grep -q "SHIFT CHECK: scan_out\[3\]" $(SCAN_DIR)/bad/$(SCAN_STAGE)/sim.log \
		|| { echo "scan-shift-fails: the check failed, but not on scan_out[3]"; tail -5 $(SCAN_DIR)/bad/make.log; exit 1; }
	@! grep "CHECK:" $(SCAN_DIR)/bad/$(SCAN_STAGE)/sim.log | grep -v "at chain 3 position" | grep -qv "scan_out\[3\]" \
		|| { echo "scan-shift-fails: other chains failed too"; exit 1; }
	@echo "scan-shift-fails: pass, the check fails on scan_out[3] for $(SCAN_BAD)"
	python3 tests/cases/scan_view_swapped.py $(SCAN_VIEW) $(SCAN_VIEW_BAD)/rxc_scan.txt 5 200,201
	@if $(MAKE) --no-print-directory scan-shift SCAN_VIEW=$(SCAN_VIEW_BAD)/rxc_scan.txt SCAN_ODB= SCAN_DIR=$(SCAN_VIEW_BAD) \
		> $(SCAN_VIEW_BAD)/make.log 2>&1; then \
		echo "scan-shift-fails: the check passed on $(SCAN_VIEW_BAD)/rxc_scan.txt"; exit 1; \
	fi
	@log=$(SCAN_VIEW_BAD)/$(SCAN_STAGE)/sim.log; grep -h "CHECK:" $$log; \
	grep -q "FLOP CHECK: .* at chain 5 position 200 " $$log && grep -q "FLOP CHECK: .* at chain 5 position 201 " $$log \
		|| { echo "scan-shift-fails: the check failed, but not on the swapped flops"; tail -5 $(SCAN_VIEW_BAD)/make.log; exit 1; }; \
	! grep "CHECK:" $$log | grep -qv "FLOP CHECK: .* at chain 5 position 20[01] " \
		|| { echo "scan-shift-fails: other checks failed too"; exit 1; }
	@echo "scan-shift-fails: pass, the check fails on the two swapped flops of $(SCAN_VIEW_BAD)/rxc_scan.txt"

# scan_mode lowered straight after the unload, before both resets, releases
# the shifted table write, so the exit check must fail on a write enable.
SCAN_EXIT_DIR := $(SCAN_DIR)/exit

scan-shift-exit-fails: $(CELL_MODELS)
	@test -f $(SCAN_NETLIST) || { echo "scan-shift-exit-fails: no netlist $(SCAN_NETLIST) (make $(SCAN_BUILD))"; exit 1; }
	@$(scan_view)
	rm -rf $(SCAN_EXIT_DIR)
	mkdir -p $(SCAN_EXIT_DIR)
	@if $(MAKE) --no-print-directory scan-shift SCAN_ODB= SCAN_DIR=$(SCAN_EXIT_DIR) SCAN_PLUSARGS=+scan_exit_without_reset \
		> $(SCAN_EXIT_DIR)/make.log 2>&1; then \
		echo "scan-shift-exit-fails: the check passed with scan_mode lowered before the resets"; exit 1; \
	fi
	@grep -q "EXIT CHECK: .* write enable we_in" $(SCAN_EXIT_DIR)/$(SCAN_STAGE)/sim.log \
		|| { echo "scan-shift-exit-fails: the check failed, but not on a write enable"; tail -5 $(SCAN_EXIT_DIR)/make.log; exit 1; }
	@! grep "CHECK:" $(SCAN_EXIT_DIR)/$(SCAN_STAGE)/sim.log | grep -qv "EXIT CHECK: .* write enable we_in" \
		|| { echo "scan-shift-exit-fails: other checks failed too"; exit 1; }
	@echo "scan-shift-exit-fails: pass, the exit check fails on $$(grep -c 'EXIT CHECK:' $(SCAN_EXIT_DIR)/$(SCAN_STAGE)/sim.log) macro write enables with scan_mode lowered before the resets"

# ------------------------------------------------------------------------------
# Chain tracer
# ------------------------------------------------------------------------------
# Each edited copy of the traced database must be refused, and for the fault
# it holds: edit script and the kind of the line that must fail.
SCAN_TRACE_CASES = scan_trace_open:dangling scan_trace_loop:loop scan_trace_branch:branch \
                   scan_trace_twice:reached+twice scan_trace_extra_flop:off+chain
SCAN_TRACE_BAD   := $(CHECK_DIR)/scan_trace/bad
SCAN_TRACE_ODB    = $(if $(SCAN_ODB),$(SCAN_ODB),$(HANDOFF_FINAL)/6_final.odb)

scan-trace-fails:
	@missed=0; for item in $(SCAN_TRACE_CASES); do \
	  case=$${item%%:*}; label=$$(echo $${item#*:} | tr + ' '); log=$(SCAN_TRACE_BAD)/$$case.log; \
	  ($(call scan_trace_run,$(SCAN_TRACE_ODB),$(SCAN_TRACE_BAD)/$$case.txt,tests/cases/$$case.tcl,$(SCAN_TRACE_BAD)/$$case.log)); \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL  $$label: " $$log && [ ! -e $(SCAN_TRACE_BAD)/$$case.txt ]; then \
	    echo "refused   $$case: $$(grep -m1 "^FAIL  $$label: " $$log | cut -c1-160)"; \
	  else \
	    echo "ACCEPTED  $$case (exit $$status, no FAIL line for '$$label')"; missed=1; \
	  fi; \
	done; exit $$missed

# ------------------------------------------------------------------------------
# In-flight and RETIRED assertions
# ------------------------------------------------------------------------------
# The directed run fills the pipeline to 39 headers and changes CONTROL bit 16
# while it is full. It must pass as it stands and fail, each time with the
# message of one assertion only, with the bound lowered to 38, with a 5-bit
# count, with one header after a change expected as of the set before it, and
# on a copy of the RTL whose RETIRED hold after a change is cut short.
ASSERT_DIR      := $(CHECK_DIR)/asserts
ASSERT_BENCH    := $(BENCH_DIR)/rxc_model.sv $(BENCH_DIR)/rxc_rules.sv $(BENCH_DIR)/rxc_tb.sv
ASSERT_PLUSARGS := +test=in_flight +seed=12 +period_ns=$(CORE_PERIOD_NS)
ASSERT_RTL      := $(shell cat $(RTL_FILELIST))

# The round trip that RETIRED waits for is shorter at 1000 MHz, where a hold
# cut to two cycles still passes the directed run and one cycle does not.
ASSERT_SETTLE_CYCLES.rxc      := 2
ASSERT_SETTLE_CYCLES.rxc_1000 := 1
ASSERT_SETTLE_CYCLES          := $(ASSERT_SETTLE_CYCLES.$(GRADE))
ASSERT_SETTLE   := $(ASSERT_DIR)/settle_$(ASSERT_SETTLE_CYCLES)/rxc_ahb.sv
ASSERT_SETTLE_F := $(ASSERT_DIR)/settle_$(ASSERT_SETTLE_CYCLES).f

# File lists
$(ASSERT_DIR)/rtl.f: $(CELL_MODELS) $(MACRO_MODELS) $(ASSERT_RTL) $(ASSERT_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(CELL_MODELS) $(MACRO_MODELS) $(ASSERT_RTL) $(ASSERT_BENCH)) > $@

$(ASSERT_SETTLE_F): $(ASSERT_DIR)/rtl.f $(RTL_DIR)/rxc_ahb.sv
	mkdir -p $(dir $(ASSERT_SETTLE))
	sed "s/SETTLE_CYCLES = 3'd6;/SETTLE_CYCLES = 3'd$(ASSERT_SETTLE_CYCLES);/" $(RTL_DIR)/rxc_ahb.sv > $(ASSERT_SETTLE)
	@grep -q "SETTLE_CYCLES = 3'd$(ASSERT_SETTLE_CYCLES);" $(ASSERT_SETTLE) \
		|| { echo "retired-assert-fails: the RETIRED hold in $(RTL_DIR)/rxc_ahb.sv was not found"; exit 1; }
	sed "s#$(abspath $(RTL_DIR)/rxc_ahb.sv)#$(abspath $(ASSERT_SETTLE))#" $(ASSERT_DIR)/rtl.f > $@.new
	@grep -q "$(abspath $(ASSERT_SETTLE))" $@.new \
		|| { echo "retired-assert-fails: the RTL copy is not in the file list"; exit 1; }
	mv $@.new $@

# $(call assert_fails_run,NAME,FILELIST,PLUSARGS,MESSAGE) passes only when the
# run fails and every bench error carries MESSAGE.
assert_fails_run = mkdir -p $(ASSERT_DIR)/$(1); \
	status=0; \
	$(call sim_run,$(2),rxc_tb,$(ASSERT_PLUSARGS) $(3),$(ASSERT_DIR)/$(1)/sim.log) || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "^BENCH FAIL" $(ASSERT_DIR)/$(1)/sim.log; then \
		echo "retired-assert-fails $(1): the run passed (exit $$status)"; exit 1; \
	fi; \
	if ! grep -q "^ERROR at .*: $(4)" $(ASSERT_DIR)/$(1)/sim.log; then \
		echo "retired-assert-fails $(1): the run failed, but not on '$(4)'"; \
		grep -m3 "^ERROR" $(ASSERT_DIR)/$(1)/sim.log; exit 1; \
	fi; \
	if grep "^ERROR at " $(ASSERT_DIR)/$(1)/sim.log | grep -qv ": $(4)"; then \
		echo "retired-assert-fails $(1): other checks failed too"; \
		grep "^ERROR at " $(ASSERT_DIR)/$(1)/sim.log | grep -v ": $(4)" | head -3; exit 1; \
	fi; \
	grep -m1 "^ERROR at " $(ASSERT_DIR)/$(1)/sim.log; \
	echo "retired-assert-fails $(1): pass"

# Directed run, then the bad inputs
.PHONY: retired-assert-fails
retired-assert-fails: $(ASSERT_DIR)/rtl.f $(ASSERT_SETTLE_F)
	@mkdir -p $(ASSERT_DIR)/plain; \
	$(call sim_run,$(ASSERT_DIR)/rtl.f,rxc_tb,$(ASSERT_PLUSARGS),$(ASSERT_DIR)/plain/sim.log) \
		|| { echo "retired-assert-fails: the directed run failed"; grep -m3 "^ERROR" $(ASSERT_DIR)/plain/sim.log; exit 1; }; \
	grep -q "^BENCH PASS" $(ASSERT_DIR)/plain/sim.log \
		|| { echo "retired-assert-fails: the directed run did not pass"; exit 1; }; \
	grep -q "^in-flight headers: largest 39 " $(ASSERT_DIR)/plain/sim.log \
		|| { echo "retired-assert-fails: the directed run did not reach 39 headers in flight"; exit 1; }; \
	grep "^in-flight headers\|^RETIRED:" $(ASSERT_DIR)/plain/sim.log
	@$(call assert_fails_run,bound,$(ASSERT_DIR)/rtl.f,+in_flight_bound=38,in-flight bound:)
	@$(call assert_fails_run,width,$(ASSERT_DIR)/rtl.f,+count_bits=5,in-flight count width:)
	@$(call assert_fails_run,expectation,$(ASSERT_DIR)/rtl.f,+retired_extra_headers=1,.*RETIRED early:)
	@$(call assert_fails_run,settle,$(ASSERT_SETTLE_F),,.*RETIRED early:)
	@echo "retired-assert-fails: pass, each assertion fails on its bad input"
