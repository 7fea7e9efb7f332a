# Release 2.0, built by this Makefile's own targets in a tree of its own, build/r2. The
# tree links the project's files, with rtl/ and tb/ those of releases/2.0, the scripts of
# flow/r2 in place of those of flow/ that they replace, and the 2.0 synthesis script and
# proof job of tools/ in place of release 1.0's. Its build folder, build/r2/build, holds
# every stage, so that nothing of releases 1.0 to 1.2 is read or written there.

R2 = build/r2
R2_BUILD = $(R2)/build
R2_LINKS = Makefile make scripts constraints tests model eco doc signoff
R2_SOURCES = releases/2.0
R2_TOOL_REPLACED = synth.tcl:synth_r2.tcl
R2_FLOW = $(sort $(notdir $(wildcard flow/*.tcl) $(wildcard flow/r2/*.tcl)))
R2_SETTINGS = R10_SRC=. FEED_POINTS=signoff/lestes_orx_r2.feed.toml FLOW_CHECK_OPTIONS="$(R2_FLOW_CHECK_OPTIONS)" \
  EQUIV_GATES=yes \
  CLOCK_REPORT_SPARES='spare_*' PLACE_EXTRA=flow/spares.tcl
R2_MAKE = $(MAKE) -C $(R2) $(R2_SETTINGS)
R2_CONFIG = signoff/lestes_orx_r2.toml
R2_SIGNOFF_FLAGS ?= --release

# the floorplan check's facts of the 2.0 floorplan
R2_FLOW_CHECK_OPTIONS = --spares 'spare_*' --facing tap=north

.PHONY: r2-tree r2-synth r2-place r2-final r2-views r2-checks r2-early r2-signoff r2-handoff r2-ci \
  spares-check spares-check-bad abstract-pins abstract-pins-bad flow-check-spares-bad r2-picture power-breakdown

# The links are made again on every call, so that a script added to flow/r2 takes its
# place at once. The build folder stays.
r2-tree:
	@mkdir -p $(R2_BUILD) $(R2)/tools $(R2)/flow
	@for item in $(R2_LINKS); do ln -sfn $(CURDIR)/$$item $(R2)/$$item; done
	@for item in rtl tb; do ln -sfn $(CURDIR)/$(R2_SOURCES)/$$item $(R2)/$$item; done
	@rm -f $(R2)/design.json
	@rm -f $(R2)/tools/* $(R2)/flow/*
	@for file in $(notdir $(wildcard tools/*)); do ln -s $(CURDIR)/tools/$$file $(R2)/tools/$$file; done
	@for pair in $(R2_TOOL_REPLACED); do ln -sfn $(CURDIR)/tools/$${pair#*:} $(R2)/tools/$${pair%%:*}; done
	@for file in $(R2_FLOW); do \
	  if [ -f flow/r2/$$file ]; then ln -s $(CURDIR)/flow/r2/$$file $(R2)/flow/$$file; \
	  else ln -s $(CURDIR)/flow/$$file $(R2)/flow/$$file; fi; done

r2-synth: r2-tree
	$(R2_MAKE) synth

r2-place: r2-tree
	$(R2_MAKE) place picture

r2-final: r2-tree
	$(R2_MAKE) final

r2-views: r2-tree
	$(R2_MAKE) views

# floorplan picture of the final layout, committed as doc/floorplan_r2.png
r2-picture: r2-tree
	$(R2_MAKE) picture-floorplan
	cp $(R2_BUILD)/picture/lestes_orx_floorplan.png doc/floorplan_r2.png

# Breakdowns of sign-off's power runs of releases 1.2 and 2.0 by kind of cell and unit
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --liberty $(ECO2_LIBERTY)
power-breakdown:
	$(POWER_BREAKDOWN) --signoff build/signoff/lestes_orx_eco2 --netlist $(ECO2)/final/lestes_orx.v \
	  --out build/signoff/lestes_orx_eco2/breakdown.txt --tsv build/signoff/lestes_orx_eco2/breakdown.tsv
	$(POWER_BREAKDOWN) --signoff build/signoff/lestes_orx_r2 --netlist $(R2_BUILD)/eco/lestes_orx.v \
	  --out build/signoff/lestes_orx_r2/breakdown.txt --tsv build/signoff/lestes_orx_r2/breakdown.tsv

# sign-off's early checks on the placed DEF, from the project's root
r2-early: r2-place
	signoff run $(R2_CONFIG) --early $(R2_BUILD)/place/lestes_orx.def --out build/signoff-early-r2

# The project's own checks on the 2.0 layout, run by the release's targets in the tree.
# The equivalence proof there takes the 2.0 job, which proves the clock gates that
# synthesis made as the enables that they replace.
R2_CHECKS = flow-check flow-check-bad model-check model-check-bad clock-report clock-report-bad \
  hold-share hold-share-bad equiv equiv-bad scan-sim scan-sim-final scan-sim-bad reset-sim reset-sim-bad

r2-checks: r2-final
	$(MAKE) spares-check spares-check-bad flow-check-spares-bad
	$(R2_MAKE) $(R2_CHECKS)

# Spare cells of the final layout (or of the placed one, in CI): tied, unloaded, in
# their mix and within reach, with their list for the hand-off. The check must find
# each fault that the bad case plants.
# The list names each cell's nearest ungated clock net, which a placed layout lacks.
SPARES_DEF ?= $(R2_BUILD)/eco/lestes_orx.def
SPARES_LIST ?= --list ../$(R2_BUILD)/spares/spare_cells.csv
spares-check:
	@mkdir -p $(R2_BUILD)/spares
	cd scripts && python3 check_spares.py --def ../$(SPARES_DEF) $(SPARES_LIST)

spares-check-bad:
	@mkdir -p $(R2_BUILD)/spares
	python3 tests/cases/spares_bad/break_spares.py $(SPARES_DEF) $(R2_BUILD)/spares/bad.def
	cd scripts && python3 check_spares.py --def ../$(R2_BUILD)/spares/bad.def --expect-failures ../tests/cases/spares_bad/expected.txt

# Sign-off of 2.0 in its own folder, then the views and their read-back against it. The
# [frozen] start is release 1.2's routed DEF, so release 1.2 is built first.
r2-signoff: r2-final eco2-final
	$(R2_MAKE) feed-points
	@cmp -s signoff/lestes_orx_r2.feed.toml signoff/lestes_orx.feed.toml \
	  || { echo "r2: the supply feed points differ from releases 1.x's"; exit 1; }
	signoff run $(R2_CONFIG) $(R2_SIGNOFF_FLAGS) -j 10 --out build/signoff/lestes_orx_r2

r2-handoff: r2-final
	$(MAKE) spares-check
	$(R2_MAKE) views views-check views-check-bad SIGNOFF_REPORT=$(CURDIR)/build/signoff/lestes_orx_r2/report.json
	cp $(R2_BUILD)/spares/spare_cells.csv $(R2_BUILD)/views/spare_cells.csv
	$(MAKE) abstract-pins abstract-pins-bad

# The abstract keeps release 1.2's pins: outline, and every pin's direction, use and
# shapes, the TopMetal1 supply straps included. A strap moved by 1 um must fail.
R12_ABSTRACT = build/eco2/tree/build/views/lestes_orx.lef
abstract-pins:
	python3 scripts/compare_abstract_pins.py --reference $(R12_ABSTRACT) --candidate $(R2_BUILD)/views/lestes_orx.lef

abstract-pins-bad:
	@mkdir -p $(R2_BUILD)/views_check
	sed '0,/RECT  2245.08 11.12 2249.08 1122.88 ;/s//RECT  2244.08 11.12 2248.08 1122.88 ;/' $(R2_BUILD)/views/lestes_orx.lef \
	  > $(R2_BUILD)/views_check/moved_strap.lef
	@if python3 scripts/compare_abstract_pins.py --reference $(R12_ABSTRACT) --candidate $(R2_BUILD)/views_check/moved_strap.lef \
	    > $(R2_BUILD)/views_check/moved_strap.log; then echo "abstract-pins-bad: a moved strap passed"; exit 1; fi
	@grep -q "pin VDD: shapes differs" $(R2_BUILD)/views_check/moved_strap.log \
	  || { echo "abstract-pins-bad: the check failed for another reason"; cat $(R2_BUILD)/views_check/moved_strap.log; exit 1; }
	@echo "abstract-pins-bad: failed as expected"

# continuous integration of 2.0: the bench checks, the flow through placement with its
# floorplan, scan and spare-cell checks, the proof of the placed netlist, and the early run
r2-ci: r2-tree
	signoff run $(R2_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci-r2
	$(MAKE) r2-ci-flow

.PHONY: r2-ci-flow
r2-ci-flow: r2-tree
	$(R2_MAKE) place flow-check flow-check-bad equiv equiv-bad
	$(MAKE) spares-check spares-check-bad flow-check-spares-bad SPARES_DEF=$(R2_BUILD)/place/lestes_orx.def SPARES_LIST=
	signoff run $(R2_CONFIG) --early $(R2_BUILD)/place/lestes_orx.def --out build/signoff-early-r2

# The scan check leaves out exactly the spare flops: a working register taken off its
# chain must still fail it, and nothing else may fail.
flow-check-spares-bad:
	@mkdir -p $(R2_BUILD)/checks
	python3 tests/cases/scan_unstitched/unstitch.py $(R2_BUILD)/place/lestes_orx.def $(R2_BUILD)/checks/unstitched.def
	@if python3 scripts/check_floorplan.py --floorplan $(R2_BUILD)/floorplan/lestes_orx.def \
	    --placed $(R2_BUILD)/checks/unstitched.def $(R2_FLOW_CHECK_OPTIONS) > $(R2_BUILD)/checks/unstitched.log; then \
	  echo "flow-check-spares-bad: a register on no chain passed"; exit 1; fi
	@grep -q "^FAIL scan_chains: 1 scan flops in no chain" $(R2_BUILD)/checks/unstitched.log \
	  && test $$(grep -c "^FAIL" $(R2_BUILD)/checks/unstitched.log) -eq 1 \
	  || { echo "flow-check-spares-bad: the check failed for another reason"; grep FAIL $(R2_BUILD)/checks/unstitched.log; exit 1; }
	@echo "flow-check-spares-bad: failed as expected"
