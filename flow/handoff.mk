# ==============================================================================
# handoff.mk : hand-off views, own layout checks and full sign-off
# ==============================================================================

# Folders and threads
HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_FINAL   ?= $(FLOW_RESULTS)
HANDOFF_THREADS ?= 4
HANDOFF_PLATFORM = $(FLOW_PLATFORM)

# Runner and file guard
HANDOFF_RUN  = $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_NEED = @test -f $(1) || { echo "$(1) is missing; build the layout first"; exit 1; }

.PHONY: views check-views check-views-fails compare-views compare-views-fails check-model check-model-fails check-lef check-lef-fails \
        check-vt check-vt-fails check-clocks check-clocks-fails signoff signoff-level signoff-run \
        compare-lef compare-lef-fails

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Like the flow's checks, the views take the final database as it stands and
# name no prerequisite, so that make never starts the layout again here. The
# GDS view is the flow's stream with its write dates cleared, so that a
# rebuild of one commit repeats it byte for byte.
VIEWS_DIR     = $(HANDOFF_DIR)/views
VIEWS_WORK    = $(HANDOFF_DIR)/work
VIEWS_CORNERS = SS FF
VIEWS_MODES   = func shift
VIEWS_NAME    = $(LEVEL)
VIEWS_FILES   = $(VIEWS_NAME).gds $(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME)_scan.txt $(VIEWS_NAME)_spares.txt \
                $(foreach mode,$(VIEWS_MODES),$(VIEWS_NAME)_$(mode).sdc) \
                $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(corner).spef \
                  $(foreach mode,$(VIEWS_MODES),$(VIEWS_NAME)_$(mode)_$(corner).lib))
VIEWS_CHECK   = python3 flow/check_views.py

# Session settings
VIEWS_ENV = VIEWS_PLATFORM=$(HANDOFF_PLATFORM) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_NAME=$(VIEWS_NAME) \
            VIEWS_ODB=$(HANDOFF_FINAL)/6_final.odb

# $(call views_session,SCRIPT,LOG,SETTINGS) runs one script in a process of
# its own and shows the end of its log when it fails.
views_session = $(VIEWS_ENV) $(3) $(HANDOFF_RUN) $(1) > $(VIEWS_WORK)/$(2).log 2>&1 \
	|| { tail -20 $(VIEWS_WORK)/$(2).log; exit 1; }

# Views from the final database. Each timing model is the writer's with its
# setup, hold and pulse width arcs timed again at the block (model_checks.py).
views:
	$(call HANDOFF_NEED,$(HANDOFF_FINAL)/6_final.odb)
	$(call HANDOFF_NEED,$(HANDOFF_FINAL)/6_final.gds)
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	python3 flow/gds_dates.py $(HANDOFF_FINAL)/6_final.gds $(VIEWS_DIR)/$(VIEWS_NAME).gds
	grep -v '^set_driving_cell' $(FLOW_SDC) > $(VIEWS_WORK)/model.sdc
	@! grep -n 'set_driving_cell' $(VIEWS_WORK)/model.sdc \
	  || { echo "views: a set_driving_cell line is left in the model constraints"; exit 1; }
	@for corner in $(VIEWS_CORNERS); do \
	  extract=1; \
	  for mode in $(VIEWS_MODES); do \
	    echo "views: timing model of $$mode at $$corner"; \
	    $(call views_session,flow/views_corner.tcl,views_$${mode}_$$corner,VIEWS_CORNER=$$corner \
	      VIEWS_MODE=$$mode VIEWS_EXTRACT=$$extract VIEWS_MODEL_SDC=$(VIEWS_WORK)/model.sdc); \
	    python3 flow/model_checks.py $(VIEWS_WORK)/$(VIEWS_NAME)_$${mode}_$$corner.written.lib \
	      $(VIEWS_WORK)/checks_$${mode}_$$corner.txt $(VIEWS_DIR)/$(VIEWS_NAME)_$${mode}_$$corner.lib || exit 1; \
	    extract=0; \
	  done; \
	done
	@echo "views: abstract and netlist"
	@$(call views_session,flow/views.tcl,views,)
	@echo "views: scan chains"
	@$(call views_session,flow/scan_trace.tcl,scan_trace,SCAN_TRACE_ODB=$(HANDOFF_FINAL)/6_final.odb \
	  SCAN_TRACE_VIEW=$(VIEWS_DIR)/$(VIEWS_NAME)_scan.txt)
	@echo "views: spare cells"
	@$(call views_session,flow/views_spares.tcl,views_spares,)
	@for mode in $(VIEWS_MODES); do \
	  echo "views: $$mode constraints"; \
	  $(call views_session,flow/views_sdc.tcl,views_$$mode,VIEWS_MODE=$$mode \
	    VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_NAME)_SS.spef VIEWS_SDC=$(FLOW_SDC)); \
	done
	@! grep -nE 'LAYER (M8|M9|V7|V8) ' $(VIEWS_DIR)/$(VIEWS_NAME).lef \
	  || { echo "views: the abstract holds shapes above M7"; exit 1; }
	@cd $(VIEWS_DIR) && for view in $(VIEWS_FILES); do \
	  test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	  printf '%s %12d  %s\n' $$(sha256sum < $$view | cut -c1-64) $$(stat -c %s $$view) $$view; \
	done > manifest.txt
	@cat $(VIEWS_DIR)/manifest.txt

# ------------------------------------------------------------------------------
# View manifest
# ------------------------------------------------------------------------------
# Manifest check
check-views:
	@$(VIEWS_CHECK) $(VIEWS_DIR) $(VIEWS_FILES)

# Each bad folder must be refused, and for the fault it holds: folder, the
# views it is checked for, and the text of the line that must fail. A folder
# that tests/cases does not hold is written by the script of its name.
VIEWS_BAD_CASES = views_empty_view:rxc.lef:rxc.lef+is+empty \
                  views_wrong_hash:rxc_shift.sdc:rxc_shift.sdc+does+not+match \
                  views_missing_view:rxc.v:rxc.v+is+missing \
                  views_spares_mix:rxc_spares.txt:rxc_spares.txt+group+engine3+holds
VIEWS_BAD = $(HANDOFF_DIR)/views_bad

# Bad folders refused
check-views-fails:
	@missed=0; for item in $(VIEWS_BAD_CASES); do \
	  case=$${item%%:*}; rest=$${item#*:}; views=$${rest%%:*}; label=$$(echo $${rest#*:} | tr + ' '); \
	  folder=tests/cases/$$case; \
	  if [ ! -d $$folder ]; then \
	    folder=$(VIEWS_BAD)/$$case; rm -rf $$folder; python3 tests/cases/$$case.py $$folder || exit 1; \
	  fi; \
	  log=$$($(VIEWS_CHECK) $$folder $$views 2>&1); status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL  $$label" <<< "$$log"; then \
	    echo "refused   $$case: $$(grep "^FAIL  $$label" <<< "$$log")"; \
	  else \
	    echo "ACCEPTED  $$case (exit $$status, no FAIL line for '$$label')"; missed=1; \
	  fi; \
	done; exit $$missed

# Views of another build of the same commit, compared once a release
VIEWS_OTHER ?=
VIEWS_COMPARE = python3 -u flow/compare_manifests.py

compare-views:
	@test -n "$(VIEWS_OTHER)" || { echo "compare-views: name the other build's views as VIEWS_OTHER"; exit 1; }
	@$(VIEWS_COMPARE) $(VIEWS_DIR)/manifest.txt $(VIEWS_OTHER)/manifest.txt

# A copy of the manifest with one sha256 changed must be refused. The first
# digit of the first line becomes 1 if it was 0 and 0 otherwise, so the copy
# always differs (a digit 0 followed by another digit once slipped through).
compare-views-fails:
	$(call HANDOFF_NEED,$(VIEWS_DIR)/manifest.txt)
	@mkdir -p $(HANDOFF_DIR)/compare_bad
	@awk 'NR == 1 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } { print }' \
	  $(VIEWS_DIR)/manifest.txt > $(HANDOFF_DIR)/compare_bad/manifest.txt
	@! cmp -s $(VIEWS_DIR)/manifest.txt $(HANDOFF_DIR)/compare_bad/manifest.txt \
	  || { echo "compare-views-fails: the changed manifest equals the manifest"; exit 1; }
	@log=$$($(VIEWS_COMPARE) $(VIEWS_DIR)/manifest.txt $(HANDOFF_DIR)/compare_bad/manifest.txt 2>&1); status=$$?; \
	line=$$(grep '^FAIL  .* differs' <<< "$$log"); \
	if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "refused   changed sha256: $$line"; \
	else echo "ACCEPTED  changed sha256 (exit $$status)"; exit 1; fi

# ------------------------------------------------------------------------------
# Timing models against the block
# ------------------------------------------------------------------------------
# Each model is timed as a cell in a wrapper and the block from its netlist
# and SPEF, with the exceptions of its constraints view, at its own corner.
# Every arc that either side holds must agree within the tolerance, at each
# input slew and output load. The specification's driver (BUFx4 with 5 fF)
# gives 12 ps at FF into the lightest input port and 105 ps at SS into the
# heaviest (28.6 fF), which the slews bracket. The loads bracket a single
# gate at the edge and 5 fF of wire into a port as heavy as that one. The
# upper slew and both loads fall between the points of the model's tables,
# so the comparison covers their interpolation too.
MODEL_DIR          = $(HANDOFF_DIR)/model
MODEL_SLEWS_PS    ?= 10 110
MODEL_LOADS_FF    ?= 2 35
MODEL_TOLERANCE_PS ?= 5

# $(call model_run,STEP,CORNER,MODE,WORK,MODEL)
model_run = mkdir -p $(4) && MODEL_STEP=$(1) MODEL_CORNER=$(2) MODEL_MODE=$(3) MODEL_WORK=$(4) MODEL_LIB=$(5) \
	MODEL_NAME=$(VIEWS_NAME) MODEL_CORE_PERIOD_PS=$(CORE_PERIOD_PS) \
	MODEL_VIEWS=$(VIEWS_DIR) MODEL_PLATFORM=$(HANDOFF_PLATFORM) MODEL_SLEWS_PS="$(MODEL_SLEWS_PS)" \
	MODEL_LOADS_FF="$(MODEL_LOADS_FF)" MODEL_TOLERANCE_PS=$(MODEL_TOLERANCE_PS) \
	$(HANDOFF_RUN) flow/check_model.tcl > $(4)/$(1)_$(3)_$(2).log 2>&1

# Verdict lines of a model run
MODEL_VERDICT = '^ \|^PASS\|^FAIL\|^\.\.\.\|^check_model\|rror'

# Block and model runs
check-model:
	$(call HANDOFF_NEED,$(VIEWS_DIR)/manifest.txt)
	@failed=0; for corner in $(VIEWS_CORNERS); do \
	  for mode in $(VIEWS_MODES); do \
	    $(call model_run,block,$${corner},$${mode},$(MODEL_DIR),) \
	      || { tail -5 $(MODEL_DIR)/block_$${mode}_$$corner.log; failed=1; continue; }; \
	    $(call model_run,model,$${corner},$${mode},$(MODEL_DIR),$(VIEWS_DIR)/$(VIEWS_NAME)_$${mode}_$$corner.lib) || failed=1; \
	    grep $(MODEL_VERDICT) $(MODEL_DIR)/model_$${mode}_$$corner.log \
	      || { echo "no verdict for $$mode at $$corner"; failed=1; }; \
	  done; \
	done; exit $$failed

# Each bad model must be refused on the arc it spoils, and a missing model
# must stop the check: case, how the copy of the slow functional model is
# made, and the start of the line that must fail.
MODEL_BAD = $(MODEL_DIR)/bad
MODEL_BAD_CASES = setup_moved:model_setup_moved.py+s_axis_tvalid+30:s_axis_tvalid+core_clk+setup \
                  reset_bound_moved:model_setup_moved.py+core_rst_n+30:core_rst_n+core_clk+setup \
                  reset_hold_back:model_reset_hold.py+core_rst_n+core_clk+97.7:core_rst_n+core_clk+hold

check-model-fails:
	$(call HANDOFF_NEED,$(VIEWS_DIR)/$(VIEWS_NAME)_func_SS.lib)
	@$(call model_run,block,SS,func,$(MODEL_BAD),) || { tail -5 $(MODEL_BAD)/block_func_SS.log; exit 1; }
	@missed=0; for item in $(MODEL_BAD_CASES); do \
	  case=$${item%%:*}; rest=$${item#*:}; maker=($$(echo $${rest%%:*} | tr + ' ')); \
	  label=$$(echo $${rest#*:} | tr + ' '); pattern=$$(echo $$label | sed 's/ / \+/g'); \
	  python3 tests/cases/$${maker[0]} $(VIEWS_DIR)/$(VIEWS_NAME)_func_SS.lib $(MODEL_BAD)/$$case.lib $${maker[@]:1} || exit 1; \
	  $(call model_run,model,SS,func,$(MODEL_BAD),$(MODEL_BAD)/$$case.lib); status=$$?; \
	  cp $(MODEL_BAD)/model_func_SS.log $(MODEL_BAD)/$$case.log; \
	  line=$$(grep -m1 -E "^FAIL +func +$$pattern " $(MODEL_BAD)/$$case.log); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then \
	    echo "refused   $$case: $$line"; \
	  else \
	    echo "ACCEPTED  $$case (exit $$status, no FAIL line for '$$label')"; missed=1; \
	  fi; \
	done; \
	$(call model_run,model,SS,func,$(MODEL_BAD),$(MODEL_BAD)/none.lib); status=$$?; \
	line=$$(grep '^FAIL  model .*none.lib' $(MODEL_BAD)/model_func_SS.log); \
	if [ $$status -ne 0 ] && [ -n "$$line" ]; then \
	  echo "refused   missing model: $$line"; \
	else \
	  echo "ACCEPTED  missing model (exit $$status)"; missed=1; \
	fi; \
	exit $$missed

# ------------------------------------------------------------------------------
# Abstract pins and layers
# ------------------------------------------------------------------------------
# The abstract is read into an empty database beside the trimmed technology
# alone, as the chip reads it.
LEF_TECH     = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef
LEF_ABSTRACT = $(VIEWS_DIR)/$(VIEWS_NAME).lef
LEF_BAD      = $(HANDOFF_DIR)/lef_bad

# $(call lef_run,ABSTRACT)
lef_run = LEF_TECH=$(LEF_TECH) LEF_ABSTRACT=$(1) $(HANDOFF_RUN) flow/check_lef.tcl 2>&1 \
	| grep '^PASS\|^FAIL\|^outline\|^obstructions\|^check_lef\|rror'

# Abstract check
check-lef:
	$(call HANDOFF_NEED,$(LEF_TECH))
	@$(call lef_run,$(LEF_ABSTRACT))

# Each bad copy must be refused, and for the fault it holds: case script and
# the text of the line that must fail.
LEF_BAD_CASES = lef_pin_east:ahb_hsel+on+east+M4 \
                lef_west_swap:west+order \
                lef_m8_shape:no+shape+on+M8

# Bad copies refused
check-lef-fails:
	$(call HANDOFF_NEED,$(LEF_ABSTRACT))
	@mkdir -p $(LEF_BAD)
	@missed=0; for item in $(LEF_BAD_CASES); do \
	  case=$${item%%:*}; label=$$(echo $${item#*:} | tr + ' '); \
	  python3 tests/cases/$$case.py $(LEF_ABSTRACT) $(LEF_BAD)/$$case.lef || exit 1; \
	  ($(call lef_run,$(LEF_BAD)/$$case.lef)) > $(LEF_BAD)/$$case.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL  $$label" $(LEF_BAD)/$$case.log; then \
	    echo "refused   $$case: $$(grep "^FAIL  $$label" $(LEF_BAD)/$$case.log)"; \
	  else \
	    echo "ACCEPTED  $$case (exit $$status, no FAIL line for '$$label')"; missed=1; \
	  fi; \
	done; exit $$missed

# ------------------------------------------------------------------------------
# Abstracts of the levels
# ------------------------------------------------------------------------------
# Both grades fit one slot of the chip, so their abstracts must have the same
# outline, pins and M7 straps. Every release since 1.2 places either grade in
# that slot, so each abstract must also be release 1.2's byte for byte (the
# sha256 of its manifests).
LEF_GRADES     = $(foreach level,$(LEVELS),build/$(level)/handoff/views/$(level).lef)
LEF_GRADES_BAD = build/lef_grades_bad
LEF_PAIRS      = rxc:rxc_1000
LEF_RELEASED   = 2b5417258049abac83532f74925a917c318b7c490521f8ebcd6a3a955579a594

# $(call lef_released,LEF) fails unless the abstract is release 1.2's
lef_released = sum=$$(sha256sum < $(1) | cut -c1-64); \
	if [ "$$sum" = "$(LEF_RELEASED)" ]; then echo "PASS  abstract of release 1.2  $(notdir $(1)) $$sum"; \
	else echo "FAIL  abstract of release 1.2  $(notdir $(1)) $$sum, not $(LEF_RELEASED)"; false; fi

# Abstract comparison
compare-lef:
	@for lef in $(LEF_GRADES); do test -f $$lef || { echo "$$lef is missing; build every level first"; exit 1; }; done
	@failed=0; for pair in $(LEF_PAIRS); do \
	  first=$${pair%%:*}; second=$${pair#*:}; echo "==== $$first and $$second"; \
	  python3 flow/compare_lef.py build/$$first/handoff/views/$$first.lef build/$$second/handoff/views/$$second.lef || failed=1; \
	done; \
	for lef in $(LEF_GRADES); do ( $(call lef_released,$$lef) ) || failed=1; done; \
	exit $$failed

# The second abstract with s_axis_tvalid one track higher must be refused on
# the signal pins.
compare-lef-fails:
	@for lef in $(LEF_GRADES); do test -f $$lef || { echo "$$lef is missing; build every level first"; exit 1; }; done
	@mkdir -p $(LEF_GRADES_BAD)
	@python3 tests/cases/lef_pin_moved.py $(lastword $(LEF_GRADES)) $(LEF_GRADES_BAD)/moved.lef
	@log=$$(python3 flow/compare_lef.py $(firstword $(LEF_GRADES)) $(LEF_GRADES_BAD)/moved.lef 2>&1); status=$$?; \
	line=$$(grep '^FAIL  signal pins alike .*differ: s_axis_tvalid' <<< "$$log"); \
	if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "refused   lef_pin_moved: $$line"; \
	else echo "ACCEPTED  lef_pin_moved (exit $$status)"; echo "$$log"; exit 1; fi
	@if ( $(call lef_released,$(LEF_GRADES_BAD)/moved.lef) ); then echo "ACCEPTED  lef_pin_moved as release 1.2's abstract"; exit 1; \
	else echo "refused   lef_pin_moved as release 1.2's abstract"; fi

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------
# Database and limit
VT_ODB       ?= $(HANDOFF_FINAL)/6_final.odb
VT_LIMIT_PCT ?= 25

# $(call vt_run,DATABASE,LIMIT_PCT)
vt_run = test -f $(1) || { echo "$(1) is missing; build the layout first"; exit 1; }; \
	VT_ODB=$(1) VT_LIMIT_PCT=$(2) $(HANDOFF_RUN) flow/check_vt.tcl 2>&1 \
	| grep -v '$(PNR_LOG_NOISE)'

# Share check
check-vt:
	@$(call vt_run,$(VT_ODB),$(VT_LIMIT_PCT))

# The final layout, which holds SLVT cells from repair, must be refused at a
# limit of 0%, and a missing database must stop the check.
VT_BAD = $(HANDOFF_DIR)/vt_bad

check-vt-fails:
	$(call HANDOFF_NEED,$(VT_ODB))
	@mkdir -p $(VT_BAD)
	@($(call vt_run,$(VT_ODB),0)) > $(VT_BAD)/limit.log 2>&1; status=$$?; \
	grep "^FAIL" $(VT_BAD)/limit.log; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL  SLVT share .* over the 0% limit" $(VT_BAD)/limit.log; then \
	  echo "check-vt passed at a limit of 0%"; exit 1; \
	fi
	@($(call vt_run,$(VT_BAD)/none.odb,25)) > $(VT_BAD)/missing.log 2>&1; status=$$?; \
	cat $(VT_BAD)/missing.log; \
	if [ $$status -eq 0 ] || ! grep -q "none.odb is missing" $(VT_BAD)/missing.log; then \
	  echo "check-vt passed without a database"; exit 1; \
	fi
	@echo "check-vt refuses the 0% limit and the missing database, as it must"

# ------------------------------------------------------------------------------
# Clock insertion and skew
# ------------------------------------------------------------------------------
# The figures are reported for the chip's clock tree, and only missing data
# fails. The specification sets no skew bound of its own, and the skew at the
# port registers is judged by sign-off.
CLOCKS_ODB     ?= $(HANDOFF_FINAL)/6_final.odb
CLOCKS_SPEF    ?= $(HANDOFF_FINAL)/6_final.spef
CLOCKS_CORNERS ?= SS FF

# $(call clocks_run,REPORT_DIR,CORNERS,EDITS)
clocks_run = for file in $(CLOCKS_ODB) $(CLOCKS_SPEF); do \
	  test -f $$file || { echo "$$file is missing; build the layout first"; exit 1; }; \
	done; \
	mkdir -p $(1); failed=0; \
	for corner in $(2); do \
	  CLOCKS_CORNER=$$corner CLOCKS_PLATFORM=$(HANDOFF_PLATFORM) CLOCKS_ODB=$(CLOCKS_ODB) \
	    CLOCKS_SPEF=$(CLOCKS_SPEF) CLOCKS_SDC=$(FLOW_SDC) CLOCKS_EDITS=$(3) \
	    CLOCKS_REPORT=$(1)/clocks_$$corner.rpt \
	    $(HANDOFF_RUN) flow/check_clocks.tcl > $(1)/clocks_$$corner.log 2>&1 || failed=1; \
	  grep "^FAIL\|^PASS\|ERROR" $(1)/clocks_$$corner.log || { echo "no verdict at $$corner"; failed=1; }; \
	done; \
	printf '%-6s %-9s %-9s %6s %8s %8s %8s %8s\n' corner clock sinks pins min_ps mean_ps max_ps skew_ps; \
	for corner in $(2); do cat $(1)/clocks_$$corner.rpt 2>/dev/null; done; \
	exit $$failed

# Both corners
check-clocks:
	@$(call clocks_run,$(HANDOFF_DIR)/clocks,$(CLOCKS_CORNERS),)

# A copy with one SRAM clock pin off the tree must fail on that pin.
CLOCKS_BAD = $(HANDOFF_DIR)/clocks_bad

check-clocks-fails:
	@mkdir -p $(CLOCKS_BAD)
	@($(call clocks_run,$(CLOCKS_BAD),SS,tests/cases/clocks_sram_off_tree.tcl)) > $(CLOCKS_BAD)/check.log 2>&1; status=$$?; \
	cat $(CLOCKS_BAD)/check.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL  1 clock pins without an arrival, such as u_lookup.u_action0.u_macro/clk" \
	  $(CLOCKS_BAD)/check.log; then \
	  echo "check-clocks refuses the SRAM clock pin off the tree, as it must"; \
	else \
	  echo "check-clocks did not refuse the SRAM clock pin off the tree"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------
# Only SIGNOFF PASS counts, so an open verdict fails this step too.
SIGNOFF_LOG = $(HANDOFF_DIR)/signoff/signoff_run.log

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_FLAGS ?=

# Sign-off verdict. Sign-off runs of two levels never overlap, because each
# may renew the shared record (runs/signoff.csv).
SIGNOFF_JOBS ?= 8
SIGNOFF_LOCK  = build/signoff.lock

signoff-run:
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@status=0; flock $(SIGNOFF_LOCK) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 \
	  | tee $(SIGNOFF_LOG) || status=$$?; \
	verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(SIGNOFF_LOG) | tail -1); \
	echo "sign-off verdict: $${verdict:-none} (exit $$status)"; \
	[ "$$verdict" = "SIGNOFF PASS" ] && [ $$status -eq 0 ]

# Build steps stop the run at their first failure, because every later step
# would judge stale files. Checks all run, and any failure fails the target.
SIGNOFF_BUILD  = platform synth gds views
SIGNOFF_CHECKS = signoff-run equiv-routed equiv-routed-fails equiv-spare-fails check-floorplan check-floorplan-fails check-gds check-gds-fails \
                 check-resets check-resets-fails reset-x reset-x-fails scan-shift scan-shift-fails scan-shift-exit-fails \
                 scan-trace-fails \
                 ir-activity ir-estimate-floorplan ir-estimate ir-estimate-cts ir-estimate-routed ir-estimate-fails check-vt \
                 check-vt-fails check-clocks check-clocks-fails check-views check-views-fails compare-views-fails \
                 check-lef check-lef-fails check-model check-model-fails retired-assert-fails

# Build, then every check, for one grade
signoff-level:
	@mkdir -p $(HANDOFF_DIR)/signoff
	@summary=$(HANDOFF_DIR)/signoff/summary.txt; : > $$summary; failed=0; \
	for step in $(SIGNOFF_BUILD) $(SIGNOFF_CHECKS); do \
	  start=$$SECONDS; echo "==== $(LEVEL) $$step"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step LEVEL=$(LEVEL) 2>&1 | tee $(HANDOFF_DIR)/signoff/$$step.log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-24s %-5s %6d s\n' $$step $$result $$((SECONDS - start)) >> $$summary; \
	  if [ $$result = FAIL ] && [[ " $(SIGNOFF_BUILD) " == *" $$step "* ]]; then \
	    echo "the build stopped at $$step" >> $$summary; break; \
	  fi; \
	done; \
	echo "==== $(LEVEL) summary"; cat $$summary; \
	if [ $$failed -eq 0 ]; then echo "signoff $(LEVEL): every step passed"; else echo "signoff $(LEVEL): $$failed failed, listed in $$summary"; exit 1; fi

# The two grades side by side, then the checks that compare them. A grade
# that fails does not stop the other.
SIGNOFF_BOTH    = compare-lef compare-lef-fails
SIGNOFF_CHAINS  = rxc rxc_1000
SIGNOFF_THREADS = FLOW_THREADS=7 SIGNOFF_JOBS=7 HANDOFF_THREADS=3 EQUIV_THREADS=3 SYNTH_THREADS=3 SIM_THREADS=3

signoff:
	@mkdir -p build/signoff-both
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) platform > build/signoff-both/shared.log 2>&1 \
	  || { tail -5 build/signoff-both/shared.log; exit 1; }
	@summary=build/signoff-both/summary.txt; : > $$summary; \
	for chain in $(SIGNOFF_CHAINS); do \
	  ( for level in $$(echo $$chain | tr : ' '); do \
	      if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-level LEVEL=$$level $(SIGNOFF_THREADS) \
	        > build/signoff-both/$$level.log 2>&1; then result=pass; else result=FAIL; fi; \
	      printf '%-24s %-5s\n' "signoff $$level" $$result >> $$summary; \
	      tail -3 build/signoff-both/$$level.log; \
	    done ) & \
	done; wait; \
	failed=$$(grep -c FAIL $$summary); \
	for step in $(SIGNOFF_BOTH); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step 2>&1 | tee build/signoff-both/$$step.log; then result=pass; \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-24s %-5s\n' $$step $$result >> $$summary; \
	done; \
	echo "==== summary of every level"; cat $$summary; \
	if [ $$failed -eq 0 ]; then echo "signoff: every level and every step passed"; else echo "signoff: $$failed failed, listed in $$summary"; exit 1; fi
