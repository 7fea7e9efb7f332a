# Read-back of the hand-off views: sign-off's slack from the constraints, the timing models
# against the flat block, and the abstract and GDS against the routed DEF

.PHONY: views-check views-check-bad

VIEW_CHECK = build/views_check
READBACK = sta -no_init -no_splash -threads $(TOOL_THREADS) -exit
# sign-off's figures come from its run on the same build
SIGNOFF_REPORT ?= build/signoff/lestes_orx/report.json
SIGNOFF_SLACK = $(VIEW_CHECK)/signoff_slack.csv
# clk_core's period in func, for the slack read-back
VIEW_FUNC_PERIOD ?= 7.272
WRAPPER_SDC ?= tests/cases/views/wrapper.sdc
KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CELL_CORNER_slow = slow_1p08V_125C
CELL_CORNER_fast = fast_1p32V_m40C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_fast = fast_1p32V_m55C

# The libraries of the flow and the models, and the copy that sign-off reads. The latter
# is an older revision of the cells with smaller pin capacitances, and the 2P SRAM has no
# copy there.
kit_libs = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib \
  $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
  $(KIT_LIB)/sg13g2_sram/lib/$(macro)_$(SRAM_CORNER_$(1)).lib)
signoff_libs = $(PLATFORM_LIB)/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib \
  $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(SRAM_CORNER_$(1)).lib \
  $(foreach macro,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
  $(PLATFORM_LIB)/$(macro)_$(SRAM_CORNER_$(1)).lib)
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

# Worst slack of constraints $(2) for pair $(1), logged to $(3)
define slack_readback
	READBACK_MODE=$(call mode_of,$(1)) READBACK_CORNER=$(call corner_of,$(1)) \
	  READBACK_LIBERTY="$(call signoff_libs,$(call corner_of,$(1)))" READBACK_NETLIST=build/views/lestes_orx.v \
	  READBACK_SPEF=build/views/lestes_orx_$(call corner_of,$(1)).spef READBACK_SDC=$(2) \
	  $(READBACK) scripts/slack_readback.tcl > $(3) 2>&1
endef

# Port slack of model $(2) in the wrapper for pair $(1), logged to $(3) with the insertion from flat log $(4)
define model_readback
	READBACK_VIEW=model READBACK_MODE=$(call mode_of,$(1)) READBACK_CORNER=$(call corner_of,$(1)) \
	  READBACK_LIBERTY="$(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CELL_CORNER_$(call corner_of,$(1))).lib $(2)" \
	  READBACK_NETLIST=$(VIEW_CHECK)/wrapper.v READBACK_TOP=lestes_orx_wrapper READBACK_SDC=$(WRAPPER_SDC) \
	  READBACK_INSERTION_LOG=$(4) READBACK_GROUPS=$(VIEW_GROUPS) $(READBACK) scripts/boundary_readback.tcl > $(3) 2>&1
endef

# sign-off's slack from the written constraints
$(VIEW_PAIRS:%=$(VIEW_CHECK)/slack_%.log): $(VIEW_CHECK)/slack_%.log: scripts/slack_readback.tcl \
    build/views/lestes_orx.v build/views/lestes_orx_slow.spef build/views/lestes_orx_fast.spef $(VIEW_CONSTRAINTS)
	@mkdir -p $(@D)
	$(call slack_readback,$*,build/views/constraints/lestes_orx_$(call mode_of,$*).sdc,$@)

# port slack of the flat block, and of each model in a wrapper
$(VIEW_PAIRS:%=$(VIEW_CHECK)/flat_%.log): $(VIEW_CHECK)/flat_%.log: scripts/boundary_readback.tcl $(VIEW_GROUPS) \
    build/views/lestes_orx.v build/views/lestes_orx_slow.spef build/views/lestes_orx_fast.spef $(VIEW_CONSTRAINTS)
	@mkdir -p $(@D)
	READBACK_VIEW=flat READBACK_MODE=$(call mode_of,$*) READBACK_CORNER=$(call corner_of,$*) \
	  READBACK_LIBERTY="$(call kit_libs,$(call corner_of,$*))" READBACK_NETLIST=build/views/lestes_orx.v \
	  READBACK_TOP=lestes_orx READBACK_SPEF=build/views/lestes_orx_$(call corner_of,$*).spef \
	  READBACK_SDC=build/views/constraints/lestes_orx_$(call mode_of,$*).sdc READBACK_GROUPS=$(VIEW_GROUPS) \
	  $(READBACK) scripts/boundary_readback.tcl > $@ 2>&1

$(VIEW_CHECK)/wrapper.v: scripts/wrapper_top.py build/views/lestes_orx.v
	@mkdir -p $(@D)
	python3 scripts/wrapper_top.py --netlist build/views/lestes_orx.v --out $@

$(VIEW_PAIRS:%=$(VIEW_CHECK)/model_%.log): $(VIEW_CHECK)/model_%.log: $(VIEW_CHECK)/flat_%.log \
    build/views/lestes_orx_%.lib $(VIEW_CHECK)/wrapper.v $(WRAPPER_SDC)
	$(call model_readback,$*,build/views/lestes_orx_$*.lib,$@,$<)

$(SIGNOFF_SLACK): $(SIGNOFF_REPORT) scripts/signoff_slack.py
	@mkdir -p $(@D)
	python3 scripts/signoff_slack.py --report $(SIGNOFF_REPORT) --period func=$(VIEW_FUNC_PERIOD) --period shift=40.0 --out $@

views-check: $(SIGNOFF_SLACK) $(VIEW_PAIRS:%=$(VIEW_CHECK)/slack_%.log) $(VIEW_PAIRS:%=$(VIEW_CHECK)/model_%.log) \
    build/views/lestes_orx.lef build/views/lestes_orx.def build/views/lestes_orx.gds $(TIMING_MODELS)
	python3 scripts/check_slack.py --expected $(SIGNOFF_SLACK) $(VIEW_PAIRS:%=$(VIEW_CHECK)/slack_%.log) \
	  > $(VIEW_CHECK)/slack.txt || { cat $(VIEW_CHECK)/slack.txt; exit 1; }
	@cat $(VIEW_CHECK)/slack.txt
	python3 scripts/check_timing_model.py --groups $(VIEW_GROUPS) $(TIMING_MODELS) > $(VIEW_CHECK)/models.txt \
	  || { grep FAIL $(VIEW_CHECK)/models.txt; exit 1; }
	@grep -E " (reset|scan_en|test_mode)_[a-z]+ |PASS" $(VIEW_CHECK)/models.txt
	python3 scripts/check_boundary.py --groups $(VIEW_GROUPS) --flat $(VIEW_PAIRS:%=$(VIEW_CHECK)/flat_%.log) \
	  --model $(VIEW_PAIRS:%=$(VIEW_CHECK)/model_%.log) > $(VIEW_CHECK)/boundary.txt \
	  || { grep FAIL $(VIEW_CHECK)/boundary.txt | head -20; exit 1; }
	@tail -1 $(VIEW_CHECK)/boundary.txt
	python3 scripts/check_abstract.py --lef build/views/lestes_orx.lef --def build/views/lestes_orx.def
	python3 scripts/check_gds.py --gds build/views/lestes_orx.gds --def build/views/lestes_orx.def

# Runs check $(2), logged to $(1), which must fail and name the reason $(3).
define expect_failure
	@if $(2) > $(1) 2>&1; then echo "views-check-bad: $(notdir $(1)) passed a broken view"; exit 1; fi
	@grep -qF -- '$(3)' $(1) || { echo "views-check-bad: $(notdir $(1)) failed for another reason"; tail -5 $(1); exit 1; }
	@echo "views-check-bad: $(notdir $(1)) rejected, $(3)"
endef

# Every check must reject its broken view: a clock uncertainty changed in the constraints,
# a missing and an unreadable slack figure, a model without one setup arc, one without the
# removal bound of a reset, a shift model without one arc of scan_en, and an abstract
# without one pin.
BAD = $(VIEW_CHECK)/bad
BREAK = python3 tests/cases/views_bad/break_view.py
views-check-bad: $(SIGNOFF_SLACK) $(VIEW_CHECK)/slack_func_slow.log $(VIEW_CHECK)/flat_func_slow.log $(VIEW_CHECK)/wrapper.v \
    build/views/lestes_orx_func_slow.lib build/views/lestes_orx_shift_slow.lib build/views/lestes_orx.lef \
    build/views/lestes_orx.def
	@mkdir -p $(BAD)
	$(BREAK) uncertainty build/views/constraints/lestes_orx_func.sdc $(BAD)/lestes_orx_func.sdc clk_core setup 0.6200
	$(call slack_readback,func_slow,$(BAD)/lestes_orx_func.sdc,$(BAD)/slack_uncertainty.log)
	$(call expect_failure,$(BAD)/check_uncertainty.txt,python3 scripts/check_slack.py --expected $(SIGNOFF_SLACK) \
	  --only func_slow $(BAD)/slack_uncertainty.log,FAIL func slow setup: read back)
	$(BREAK) drop-line $(VIEW_CHECK)/slack_func_slow.log $(BAD)/slack_missing.log 'slack readback: func slow hold '
	$(call expect_failure,$(BAD)/check_missing.txt,python3 scripts/check_slack.py --expected $(SIGNOFF_SLACK) \
	  --only func_slow $(BAD)/slack_missing.log,FAIL func slow hold: no figure from the read-back)
	$(BREAK) garble-line $(VIEW_CHECK)/slack_func_slow.log $(BAD)/slack_garbled.log 'slack readback: func slow setup'
	$(call expect_failure,$(BAD)/check_garbled.txt,python3 scripts/check_slack.py --expected $(SIGNOFF_SLACK) \
	  --only func_slow $(BAD)/slack_garbled.log,cannot parse)
	$(BREAK) drop-arc build/views/lestes_orx_func_slow.lib $(BAD)/lestes_orx_func_slow.lib 'ref_data[5]' setup_rising
	$(call expect_failure,$(BAD)/check_model_arcs.txt,python3 scripts/check_timing_model.py --groups $(VIEW_GROUPS) \
	  $(BAD)/lestes_orx_func_slow.lib,ref_data[5] has no setup_rising arc against clk_ref)
	$(call model_readback,func_slow,$(BAD)/lestes_orx_func_slow.lib,$(BAD)/model_func_slow.log,$(VIEW_CHECK)/flat_func_slow.log)
	$(call expect_failure,$(BAD)/check_boundary.txt,python3 scripts/check_boundary.py --groups $(VIEW_GROUPS) \
	  --flat $(VIEW_CHECK)/flat_func_slow.log --model $(BAD)/model_func_slow.log,FAIL func slow ref_data[5] setup against clk_ref: only the flat block times it)
	$(BREAK) drop-arc build/views/lestes_orx_func_slow.lib $(BAD)/lestes_orx_func_slow_reset.lib rst_core_n hold_rising
	$(call expect_failure,$(BAD)/check_model_reset.txt,python3 scripts/check_timing_model.py --groups $(VIEW_GROUPS) \
	  $(BAD)/lestes_orx_func_slow_reset.lib,rst_core_n has no hold_rising arc against clk_core)
	$(call model_readback,func_slow,$(BAD)/lestes_orx_func_slow_reset.lib,$(BAD)/model_func_slow_reset.log,$(VIEW_CHECK)/flat_func_slow.log)
	$(call expect_failure,$(BAD)/check_boundary_reset.txt,python3 scripts/check_boundary.py --groups $(VIEW_GROUPS) \
	  --flat $(VIEW_CHECK)/flat_func_slow.log --model $(BAD)/model_func_slow_reset.log,FAIL func slow rst_core_n hold against clk_core: only the flat block times it)
	$(BREAK) drop-arc build/views/lestes_orx_shift_slow.lib $(BAD)/lestes_orx_shift_slow.lib scan_en setup_rising clk_ref
	$(call expect_failure,$(BAD)/check_model_scan_en.txt,python3 scripts/check_timing_model.py --groups $(VIEW_GROUPS) \
	  $(BAD)/lestes_orx_shift_slow.lib,scan_en has no setup_rising arc against clk_ref)
	$(BREAK) drop-pin build/views/lestes_orx.lef $(BAD)/lestes_orx.lef cfg_ack
	$(call expect_failure,$(BAD)/check_abstract.txt,python3 scripts/check_abstract.py --lef $(BAD)/lestes_orx.lef \
	  --def build/views/lestes_orx.def,FAIL pin cfg_ack of the DEF is missing from the LEF)
	@echo "views-check-bad: every check rejected its broken view"
