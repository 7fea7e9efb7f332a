# Release 3.0, built in a tree of its own, build/r3, as release 2.0 is in build/r2. The
# tree links the project's files with the root rtl/ and tb/ as its sources, release 3.0's
# mode constraints in place of the earlier releases', and the scripts of flow/r3 over
# those of flow/r2 over those of flow/. Nothing of an earlier release is read or written
# in its build folder, build/r3/build.

R3 = build/r3
R3_BUILD = $(R3)/build
R3_LINKS = Makefile make scripts tests model eco doc signoff rtl tb
R3_CONSTRAINTS = func.sdc shift.sdc common.sdc
R3_TOOL_REPLACED = synth.tcl:synth_r3.tcl
R3_FLOW = $(sort $(notdir $(wildcard flow/*.tcl) $(wildcard flow/r2/*.tcl) $(wildcard flow/r3/*.tcl)))
R3_SETTINGS = R10_SRC=. FEED_POINTS=signoff/lestes_orx_r3.feed.toml FLOW_CHECK_OPTIONS="$(R2_FLOW_CHECK_OPTIONS)" \
  EQUIV_GATES=yes \
  CLOCK_REPORT_SPARES='spare_*' PLACE_EXTRA=flow/spares.tcl FLOW_COMMON='$(FLOW_COMMON) tools/wire_estimates.tcl' \
  VIEW_FUNC_PERIOD=6.510 WRAPPER_SDC=tests/cases/views/wrapper_r3.sdc
R3_MAKE = $(MAKE) -C $(R3) $(R3_SETTINGS)
R3_CONFIG = signoff/lestes_orx_r3.toml
R3_SIGNOFF_FLAGS ?= --release

.PHONY: r3-tree r3-synth r3-place r3-final r3-views r3-early r3-checks r3-signoff r3-handoff r3-ci r3-ci-flow \
  r3-spares-check r3-spares-check-bad r3-flow-check-spares-bad r3-gated r3-gated-bad r3-paths

# The tree's constraints/ holds 3.0's mode files under the names that the flow reads, and
# constraints/r3 for the path that they source from the project's root.
r3-tree:
	@mkdir -p $(R3_BUILD) $(R3)/tools $(R3)/flow $(R3)/constraints
	@for item in $(R3_LINKS); do ln -sfn $(CURDIR)/$$item $(R3)/$$item; done
	@rm -f $(R3)/tools/* $(R3)/flow/* $(R3)/constraints/*
	@for file in $(R3_CONSTRAINTS); do ln -s $(CURDIR)/constraints/r3/$$file $(R3)/constraints/$$file; done
	@ln -s $(CURDIR)/constraints/r3 $(R3)/constraints/r3
	@for file in $(notdir $(wildcard tools/*)); do ln -s $(CURDIR)/tools/$$file $(R3)/tools/$$file; done
	@for pair in $(R3_TOOL_REPLACED); do ln -sfn $(CURDIR)/tools/$${pair#*:} $(R3)/tools/$${pair%%:*}; done
	@for file in $(R3_FLOW); do \
	  if [ -f flow/r3/$$file ]; then ln -s $(CURDIR)/flow/r3/$$file $(R3)/flow/$$file; \
	  elif [ -f flow/r2/$$file ]; then ln -s $(CURDIR)/flow/r2/$$file $(R3)/flow/$$file; \
	  else ln -s $(CURDIR)/flow/$$file $(R3)/flow/$$file; fi; done

r3-synth: r3-tree
	$(R3_MAKE) synth

r3-place: r3-tree
	$(R3_MAKE) place picture

r3-final: r3-tree
	$(R3_MAKE) final

r3-views: r3-tree
	$(R3_MAKE) views

# sign-off's early checks on the placed DEF, from the project's root
r3-early: r3-place
	signoff run $(R3_CONFIG) --early $(R3_BUILD)/place/lestes_orx.def --out build/signoff-early-r3

# The project's own checks on the 3.0 layout, run by the release's targets in the tree:
# floorplan and scan targets, the model's sweep, the clock report with the skew schedule,
# the hold share, the two-step equivalence proof of the placed netlist, scan flush of the
# placed and final netlists, and the four-state reset run, each with its bad case.
R3_CHECKS = flow-check flow-check-bad model-check model-check-bad clock-report clock-report-bad \
  hold-share hold-share-bad equiv equiv-bad scan-sim scan-sim-final scan-sim-bad reset-sim reset-sim-final reset-sim-bad

r3-checks: r3-final
	$(MAKE) r3-spares-check r3-spares-check-bad r3-flow-check-spares-bad r3-state-skew r3-state-skew-bad
	$(R3_MAKE) $(R3_CHECKS)

# spare cells of the final layout (or of the placed one, in CI), with their list
R3_SPARES_DEF ?= $(R3_BUILD)/eco/lestes_orx.def
R3_SPARES_LIST ?= --list ../$(R3_BUILD)/spares/spare_cells.csv
r3-spares-check:
	@mkdir -p $(R3_BUILD)/spares
	cd scripts && python3 check_spares.py --def ../$(R3_SPARES_DEF) $(R3_SPARES_LIST)

r3-spares-check-bad:
	@mkdir -p $(R3_BUILD)/spares
	python3 tests/cases/spares_bad/break_spares.py $(R3_SPARES_DEF) $(R3_BUILD)/spares/bad.def
	cd scripts && python3 check_spares.py --def ../$(R3_BUILD)/spares/bad.def --expect-failures ../tests/cases/spares_bad/expected.txt

# The scan check leaves out exactly the spare flops: a working register taken off its
# chain must still fail it, and nothing else may fail.
r3-flow-check-spares-bad:
	@mkdir -p $(R3_BUILD)/checks
	python3 tests/cases/scan_unstitched/unstitch.py $(R3_BUILD)/place/lestes_orx.def $(R3_BUILD)/checks/unstitched.def
	@if python3 scripts/check_floorplan.py --floorplan $(R3_BUILD)/floorplan/lestes_orx.def \
	    --placed $(R3_BUILD)/checks/unstitched.def $(R2_FLOW_CHECK_OPTIONS) > $(R3_BUILD)/checks/unstitched.log; then \
	  echo "r3-flow-check-spares-bad: a register on no chain passed"; exit 1; fi
	@grep -q "^FAIL scan_chains: 1 scan flops in no chain" $(R3_BUILD)/checks/unstitched.log \
	  || { echo "r3-flow-check-spares-bad: the check failed for another reason"; cat $(R3_BUILD)/checks/unstitched.log; exit 1; }
	@echo "r3-flow-check-spares-bad: failed as expected"

# Worst clk_core path by class on the placed and the routed layout, for the run records
r3-paths: r3-final
	cd $(R3) && PATH_DB=build/place/lestes_orx.odb PATH_REPORT=build/place/reports/path_classes.rpt \
	  $(call layout_step,scripts/path_classes.tcl,placement,build/place/path_classes.log)
	cd $(R3) && PATH_DB=build/eco/lestes_orx.odb PATH_SPEF=build/eco/parasitics/slow.spef \
	  PATH_REPORT=build/eco/reports/path_classes.rpt \
	  $(call layout_step,scripts/path_classes.tcl,placement routed,build/eco/path_classes.log)
	@head -17 $(R3_BUILD)/eco/reports/path_classes.rpt

# Sign-off of 3.0 in its own folder. The [frozen] start is release 2.0's routed DEF, and
# the grid's feed points must be those of 2.0, whose file the configuration includes.
r3-signoff: r3-final $(ECO3_START)/lestes_orx.def
	$(R3_MAKE) feed-points
	@cmp -s signoff/lestes_orx_r3.feed.toml signoff/lestes_orx_r2.feed.toml \
	  || { echo "r3: the supply feed points differ from release 2.0's"; exit 1; }
	signoff run $(R3_CONFIG) $(R3_SIGNOFF_FLAGS) -j 10 --out build/signoff/lestes_orx_r3

# Share of gated registers in the power breakdown of 3.0's sign-off run: at least 2.0's
# 5,111 of 5,611. The spare flops, the breakdown's unit top, are left out. The bad case
# rewrites the count to one register fewer than that share.
R3_BREAKDOWN = build/signoff/lestes_orx_r3/breakdown.txt
R3_GATED = python3 scripts/check_gated_share.py --least 5111/5611 --exclude-unit top
r3-gated:
	python3 scripts/power_breakdown.py --liberty $(ECO2_LIBERTY) --signoff build/signoff/lestes_orx_r3 \
	  --netlist $(R3_BUILD)/eco/lestes_orx.v --out $(R3_BREAKDOWN) --tsv build/signoff/lestes_orx_r3/breakdown.tsv
	$(R3_GATED) $(R3_BREAKDOWN)

r3-gated-bad:
	@mkdir -p $(R3_BUILD)/checks
	python3 tests/cases/gated_share/lower_share.py $(R3_BREAKDOWN) $(R3_BUILD)/checks/breakdown_bad.txt
	@if $(R3_GATED) $(R3_BUILD)/checks/breakdown_bad.txt > $(R3_BUILD)/checks/gated_bad.log; then \
	  echo "r3-gated-bad: a share under 2.0's passed"; exit 1; fi
	@grep -q "^FAIL gated registers" $(R3_BUILD)/checks/gated_bad.log \
	  || { echo "r3-gated-bad: the check failed for another reason"; cat $(R3_BUILD)/checks/gated_bad.log; exit 1; }
	@echo "r3-gated-bad: failed as expected"

# Hand-off of 3.0: the views and their read-back against 3.0's sign-off run, the spare
# cells' list, and the abstract's pins against release 2.0's, which must be equal.
r3-handoff: r3-final r2-views
	$(MAKE) r3-spares-check
	$(R3_MAKE) views views-check views-check-bad SIGNOFF_REPORT=$(CURDIR)/build/signoff/lestes_orx_r3/report.json
	cp $(R3_BUILD)/spares/spare_cells.csv $(R3_BUILD)/views/spare_cells.csv
	cp $(R3_BUILD)/final/skew_schedule.rst $(R3_BUILD)/final/skew_schedule.csv $(R3_BUILD)/views/
	python3 scripts/compare_abstract_pins.py --reference $(R2_BUILD)/views/lestes_orx.lef --candidate $(R3_BUILD)/views/lestes_orx.lef

# continuous integration of 3.0: the bench checks, the flow through placement with its
# floorplan, scan and spare-cell checks, the proof of the placed netlist, and the early run
r3-ci: r3-tree
	signoff run $(R3_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci-r3
	$(MAKE) r3-cases restart-bench
	$(MAKE) -j 4 window-bench
	$(MAKE) r3-ci-flow

r3-ci-flow: r3-tree
	$(R3_MAKE) place flow-check flow-check-bad equiv equiv-bad
	$(MAKE) r3-spares-check r3-spares-check-bad r3-flow-check-spares-bad R3_SPARES_DEF=$(R3_BUILD)/place/lestes_orx.def R3_SPARES_LIST=
	signoff run $(R3_CONFIG) --early $(R3_BUILD)/place/lestes_orx.def --out build/signoff-early-r3

# One run of the locked bench on 3.0's RTL by hand, such as BENCH_ARGS="+test=port_busy
# +seed=1". The simulator ends with 0 also when the bench fails, so the target passes only
# on the bench's own verdict line.
BENCH_ARGS ?= +test=workload +seed=1
.PHONY: r3-bench
r3-bench:
	@mkdir -p $(R3_BUILD)/bench
	$(SIMULATE) --top lestes_orx_tb -nospecify $(KIT_MODELS) $(sort $(wildcard rtl/*.sv)) tb/lestes_orx_tb.sv \
	  $(BENCH_ARGS) +period_ns=6.510 > $(R3_BUILD)/bench/bench.log 2>&1; echo $$? > $(R3_BUILD)/bench/status
	@grep -E "^BENCH (PASS|FAIL)" $(R3_BUILD)/bench/bench.log || true
	@test $$(cat $(R3_BUILD)/bench/status) -eq 0 && grep -q "^BENCH PASS" $(R3_BUILD)/bench/bench.log \
	  || { echo "r3-bench: the bench did not print BENCH PASS"; tail -5 $(R3_BUILD)/bench/bench.log; exit 1; }

# Cases that the locked bench's runs leave out, on 3.0's RTL: loop shifts of 21 to 31, and
# dwells that run 32,768 pairs past the last delay change
.PHONY: r3-cases
r3-cases:
	$(MAKE) r3-bench BENCH_ARGS="+test=tracker_wide_shift,capture_long_dwell +seed=1"

# The two bits of the register port's core state reach their synchronizers less than one
# core period apart on the routed block at the slow corner. The bad case delays bit 1 by
# 7 ns in a copy of the report.
.PHONY: r3-state-skew r3-state-skew-bad
r3-state-skew: r3-final
	@mkdir -p $(R3_BUILD)/checks
	cd $(R3) && $(call layout_step,scripts/state_skew.tcl,placement routed,build/checks/state_skew.log)
	python3 scripts/check_state_skew.py $(R3_BUILD)/checks/state_skew.log --period 6.510

r3-state-skew-bad:
	python3 tests/cases/state_skew/late_bit.py $(R3_BUILD)/checks/state_skew.log $(R3_BUILD)/checks/state_skew_bad.log
	@if python3 scripts/check_state_skew.py $(R3_BUILD)/checks/state_skew_bad.log --period 6.510 \
	    > $(R3_BUILD)/checks/state_skew_bad.txt; then echo "r3-state-skew-bad: bits 7 ns apart passed"; exit 1; fi
	@grep -q "^FAIL state skew: bits arrive" $(R3_BUILD)/checks/state_skew_bad.txt \
	  || { echo "r3-state-skew-bad: the check failed for another reason"; cat $(R3_BUILD)/checks/state_skew_bad.txt; exit 1; }
	@echo "r3-state-skew-bad: failed as expected"

# floorplan picture of the final layout, committed as doc/floorplan.png
.PHONY: r3-picture
r3-picture: r3-tree
	$(R3_MAKE) picture-floorplan
	cp $(R3_BUILD)/picture/lestes_orx_floorplan.png doc/floorplan.png

# The kit's extra DRC rules on 3.0's GDS, as extra-drc runs them for 1.0: a copy of the
# configuration that turns them on, sign-off's DRC check alone, on four cores
.PHONY: r3-extra-drc
r3-extra-drc: r3-final
	@mkdir -p build/extra_drc
	sed 's/^extra_rules = false$$/extra_rules = true/' $(R3_CONFIG) > build/extra_drc/lestes_orx_r3.toml
	@grep -q '^extra_rules = true$$' build/extra_drc/lestes_orx_r3.toml || { echo "r3-extra-drc: the copy does not set extra_rules"; exit 1; }
	signoff run build/extra_drc/lestes_orx_r3.toml --only drc -j 4 --out build/signoff-extra-drc-r3
