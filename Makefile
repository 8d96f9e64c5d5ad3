# ==============================================================================
# Makefile : Wroxham-RXC build, layout and checks
# ==============================================================================

.DEFAULT_GOAL := help
SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c

# ------------------------------------------------------------------------------
# Design and shared paths
# ------------------------------------------------------------------------------
ENGINES        ?= 8
RTL_FILELIST   ?= rtl/rxc.f
SDC            ?= constraints/rxc.sdc
SIGNOFF_CONFIG ?= signoff/rxc.toml

PLATFORM_DIR   := build/platform/asap7_m7
SYNTH_DIR      := build/synth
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

KIT_DIR         := $(FLOW_HOME)/platforms/asap7
PLATFORM_INPUTS := flow/setup_stack.tcl \
	$(addprefix $(KIT_DIR)/,lef/asap7_tech_1x_201209.lef setRC.tcl rcx_patterns.rules \
	config.mk fastroute.tcl openRoad/make_tracks.tcl openRoad/tapcell.tcl \
	KLayout/asap7.lyt KLayout/asap7.lyp) $(wildcard $(KIT_DIR)/openRoad/pdn/*)
PLATFORM_STAMP  := $(call content_stamp,build/platform/inputs.sha256,$(PLATFORM_INPUTS),$(KIT_DIR))

RTL_INPUTS      := $(RTL_FILELIST) $(shell find rtl -type f 2>/dev/null)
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

# Trial builds at each allowed engine count, for the sizing decision
SIZING_ENGINES := 6 7 8 9 10
SIZING_STAMP   := $(call content_stamp,$(SYNTH_DIR)/sizing.sha256,\
	$(RTL_INPUTS) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk $(PLATFORM_STAMP),$(TOOL_VERSIONS))

.PHONY: sizing
sizing: $(foreach count,$(SIZING_ENGINES),$(SYNTH_DIR)/engines-$(count)/rxc.v)
	@for count in $(SIZING_ENGINES); do \
		printf 'ENGINES=%-3s ' $$count; \
		grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/engines-$$count/results.rpt | tr '\n' ' '; \
		for top in rxc_ahb rxc_bridge; do \
			awk -v top=$$top '/ cells$$/ { printf "%s %s ", top, $$2 }' $(SYNTH_DIR)/engines-$$count/$$top.stat; \
		done; echo; \
	done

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

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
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

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
CI_SIGNOFF_ONLY ?= lock,design,bench
CI_SIGNOFF_OUT  ?=
CI_SIGNOFF_JOBS ?= 4
CI_STEPS        := bench synth place check-floorplan equiv early

.PHONY: ci ci-bench
ci-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_SIGNOFF_JOBS) --only $(CI_SIGNOFF_ONLY) $(if $(CI_SIGNOFF_OUT),--out $(CI_SIGNOFF_OUT))

# Steps run one at a time, and the first failure ends the run.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		target=$$step; [ $$step = bench ] && target=ci-bench; \
		start=$$SECONDS; \
		echo "==== $$step"; \
		if $(MAKE) --no-print-directory $$target; then \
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
	@echo "Targets:"
	@echo "  platform         M7-topped ASAP7 platform in $(PLATFORM_DIR)"
	@echo "  synth            netlist $(SYNTH_NETLIST) (ENGINES=$(ENGINES))"
	@echo "  sizing           trial synthesis at ENGINES = $(SIZING_ENGINES)"
	@echo "  equiv-synth      equivalence of the synthesized netlist to the RTL"
	@echo "  floorplan        floorplan, macros, pins, grid, taps and scan swap"
	@echo "  place            global and detailed placement, placed DEF"
	@echo "  check-floorplan  placed design against the floorplan and scan targets"
	@echo "  equiv            equivalence of the placed netlist to the RTL"
	@echo "  early            sign-off constraint and tap checks on the placed DEF"
	@echo "  ci               $(CI_STEPS), stopping at the first failure"
	@echo "Tool versions: $(TOOL_VERSIONS)"
