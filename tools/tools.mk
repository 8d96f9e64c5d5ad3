# ==============================================================================
# tools.mk : synthesis and equivalence tools and their options
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------
SYNTH_TOOL      := gatesyn
EQUIV_TOOL      := eqcheck
PNR_TOOL        := laypnr
SIM_TOOL        := poppy
OPENROAD_EXE    := /usr/local/bin/laypnr
export OPENROAD_EXE

# The tree builder spends skew on timing unless it is bounded. The layout
# flow adds these options to its clock tree command.
PNR_CTS_ARGS    ?= -max_skew 40
export PNR_CTS_ARGS

# Log lines the checks drop
PNR_LOG_NOISE   := ^read \|generated-by\|ORD-0030

# Versions for the stamps
TOOL_VERSIONS   := $(shell for tool in $(SYNTH_TOOL) $(EQUIV_TOOL); do $$tool --version 2>&1 | head -1; done)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_THREADS   ?= 4
SYNTH_SCRIPT    := tools/synth.tcl

# $(call synth_run,OUT_DIR,ENGINES)
synth_run = $(SYNTH_TOOL) $(SYNTH_SCRIPT) \
	-filelist $(RTL_FILELIST) -sdc $(SDC) -engines $(2) -out $(1) \
	-platform $(PLATFORM_DIR) -threads $(SYNTH_THREADS) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# Unconstrained area-only build
# $(call synth_area_run,TOP,ENGINES,STAT_FILE)
SYNTH_AREA_LIBS := $(foreach group,INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz \
	AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib, \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))
synth_area_run = $(SYNTH_TOOL) --top $(1) -G ENGINES=$(2) $(foreach lib,$(SYNTH_AREA_LIBS),--lib $(lib)) \
	--dont-use 'DFFHQx4*' --dont-use 'DFFLQx4*' --registers keep --same-polarity \
	--stat $(3) -f $(RTL_FILELIST) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
EQUIV_THREADS   ?= 4
EQUIV_WALL_S    ?= 1800
EQUIV_GOLDEN_X  ?= free
EQUIV_SCRIPT    := tools/equiv_job.tcl

# Liberty files for the checker
KIT_LIB_DIR     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS      := $(foreach vt,LVT SLVT RVT, \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(KIT_LIB_DIR)/fakeram_256x64.lib \
	$(KIT_LIB_DIR)/fakeram7_256x34.lib

# The checker refuses paths through links and inputs in its own folder, so the
# job runs in the resolved folder with its inputs in in/ below it.
# $(call equiv_run,WORK_DIR,NETLIST,STAGES,EXTRA_JOB_OPTIONS)
equiv_run = set -e; \
	work=$$(realpath -m $(1)); rm -rf $$work; mkdir -p $$work/in; \
	$(SYNTH_TOOL) ref --top rxc -G ENGINES=$(ENGINES) \
		$(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
		$(if $(filter -scan,$(4)),--remove-port scan_out) \
		--findings $$work/in/ref.findings -o $$work/in/ref.v -f $(RTL_FILELIST) \
		> $$work/ref.log 2>&1 || { tail -20 $$work/ref.log; exit 1; }; \
	cp -r $(3) $$work/in/stages; \
	tclsh $(EQUIV_SCRIPT) -work $$work -netlist $(2) -threads $(EQUIV_THREADS) \
		-wall $(EQUIV_WALL_S) -golden_x $(EQUIV_GOLDEN_X) -libs "$(EQUIV_LIBS)" $(4); \
	cd $$work; status=0; \
	$(EQUIV_TOOL) --config job.yaml > equiv.out 2>&1 || status=$$?; \
	grep -h "Verdict" equiv.out || tail -3 equiv.out; \
	if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
