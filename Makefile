# Lestes-ORX implementation, from RTL through detailed placement

include tools/tools.mk

EQ_TAPS ?= 3
# Release 1.0's sources, kept as they were released; rtl/ and tb/ hold the sources of the
# current work. A hand-off tree of an ECO passes R10_SRC=. with its own rtl/ and tb/.
R10_SRC ?= releases/1.0
RTL ?= $(sort $(wildcard $(R10_SRC)/rtl/*.sv))
R10_TB = $(R10_SRC)/tb/lestes_orx_tb.sv
CONSTRAINTS = constraints/func.sdc constraints/shift.sdc constraints/common.sdc
FLOW_COMMON = flow/libraries.tcl tools/stage.tcl tools/tools.mk $(CONSTRAINTS)

.PHONY: synth floorplan place picture early flow-check flow-check-bad model-check model-check-bad ci feed-points signoff extra-drc clean FORCE
.DELETE_ON_ERROR:

synth: build/synth/lestes_orx.v
floorplan: build/floorplan/lestes_orx.def
place: build/place/lestes_orx.def
picture: build/picture/lestes_orx.png

# A stage runs again when the content of its inputs or its command line changes. Dates
# do not count, because a fresh checkout gives every file a new one.
define input_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Runs one layout step, keeping its log and printing its end on a failure.
define layout_step
	$(call run_stage,$(1),$(2)) > $(3) 2>&1 || { tail -25 $(3); exit 1; }
endef

# synthesis; SYNTH_GUIDE may name the operator choices of an earlier synthesis that this
# one follows (an ECO's netlist, to be proved against that synthesis' layout)
SYNTH_GUIDE ?=
build/synth/inputs.sha256: $(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk $(SYNTH_GUIDE) FORCE
	$(call input_stamp,$(SYNTHESIZE) $(EQ_TAPS) $(RTL))

build/synth/lestes_orx.v: build/synth/inputs.sha256
	@test -n "$(RTL)" || { echo "synth: no RTL sources"; exit 1; }
	SYNTH_GUIDE='$(SYNTH_GUIDE)' $(SYNTHESIZE) $@ constraints/func.sdc $(EQ_TAPS) $(RTL) > build/synth/synth.log 2>&1 \
	  || { tail -25 build/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) build/synth/synth.log

# floorplan: outline and macros, scan flops, pins, power grid
build/floorplan/1_floorplan.sha256: flow/floorplan.tcl build/synth/lestes_orx.v $(FLOW_COMMON) FORCE
	$(call input_stamp,$(LAYOUT))

build/floorplan/1_floorplan.odb: build/floorplan/1_floorplan.sha256
	$(call layout_step,flow/floorplan.tcl,,build/floorplan/1_floorplan.log)
	@grep -E "^floorplan:" build/floorplan/1_floorplan.log

build/floorplan/2_scan.sha256: flow/scan_swap.tcl build/floorplan/1_floorplan.odb $(FLOW_COMMON) FORCE
	$(call input_stamp,$(LAYOUT))

build/floorplan/2_scan.odb: build/floorplan/2_scan.sha256
	$(call layout_step,flow/scan_swap.tcl,,build/floorplan/2_scan.log)

build/floorplan/3_pins.sha256: flow/pins.tcl build/floorplan/2_scan.odb $(FLOW_COMMON) FORCE
	$(call input_stamp,$(LAYOUT))

build/floorplan/3_pins.odb: build/floorplan/3_pins.sha256
	$(call layout_step,flow/pins.tcl,,build/floorplan/3_pins.log)

build/floorplan/4_pdn.sha256: flow/pdn.tcl build/floorplan/3_pins.odb $(FLOW_COMMON) FORCE
	$(call input_stamp,$(LAYOUT))

build/floorplan/lestes_orx.def: build/floorplan/4_pdn.sha256
	$(call layout_step,flow/pdn.tcl,power_grid,build/floorplan/4_pdn.log)

# placement: global placement, scan stitching, repair, detailed placement
PLACE_EXTRA ?=
build/place/inputs.sha256: flow/place.tcl flow/scan_stitch.tcl $(PLACE_EXTRA) build/floorplan/lestes_orx.def $(FLOW_COMMON) FORCE
	$(call input_stamp,$(LAYOUT))

build/place/lestes_orx.def: build/place/inputs.sha256
	$(call layout_step,flow/place.tcl,placement clocked timed,build/place/place.log)
	@grep -E "^(place|scan chain)" build/place/place.log

# picture of the placed layout
build/picture/inputs.sha256: flow/picture.tcl build/place/lestes_orx.def FORCE
	$(call input_stamp,openroad)

build/picture/lestes_orx.png: build/picture/inputs.sha256
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > build/picture/picture.log 2>&1 \
	  || { tail -25 build/picture/picture.log; exit 1; }

# sign-off's early checks of the constraints on the placed design
EARLY_CONFIG ?= signoff/lestes_orx.toml
early: build/place/lestes_orx.def
	signoff run $(EARLY_CONFIG) --early build/place/lestes_orx.def --out build/signoff-early

# The model's sweep at two, three and four taps must lock every end-of-range chain within
# the delay range, and must be caught without its clamp.
model-check:
	python3 model/check_sweep.py

model-check-bad:
	@mkdir -p build
	@if python3 model/check_sweep.py --no-clamp > build/model_check_bad.log 2>&1; then \
	  echo "model-check-bad: the sweep check passed without the clamp"; exit 1; fi
	@grep -q "FAIL delay outside 2 to 246" build/model_check_bad.log \
	  || { echo "model-check-bad: the check failed for another reason"; tail -5 build/model_check_bad.log; exit 1; }
	@echo "model-check-bad: failed as expected"

# floorplan and scan targets on the placed design
FLOW_CHECK_OPTIONS ?=
flow-check: build/floorplan/lestes_orx.def build/place/lestes_orx.def
	python3 scripts/check_floorplan.py --floorplan build/floorplan/lestes_orx.def --placed build/place/lestes_orx.def $(FLOW_CHECK_OPTIONS)

# The checker must reject a layout that breaks every rule it holds.
flow-check-bad:
	python3 scripts/check_floorplan.py --expect-failures tests/cases/floorplan_bad/expected.txt \
	  --flow tests/cases/floorplan_bad/flow \
	  --floorplan tests/cases/floorplan_bad/lestes_orx.def --placed tests/cases/floorplan_bad/lestes_orx.def

clean:
	rm -rf build/synth build/floorplan build/place build/picture build/signoff-early build/checks

# Supply feed points of the chip's TopMetal2 grid, from the routed DEF. The result is
# committed, because the sign-off configuration includes it.
FEED_POINTS ?= signoff/lestes_orx.feed.toml
feed-points: build/eco/lestes_orx.def
	python3 scripts/feed_points.py --def build/eco/lestes_orx.def --out $(FEED_POINTS)

# Sign-off from a clean checkout: every stage to GDS and the views, the project's own
# checks, the whole sign-off run, and then the read-back of the views against that run's
# slack. Sign-off writes its record only in a run that is not a release, and a release run
# holds the figures to the committed record, so a new layout is first signed off with
# SIGNOFF_FLAGS=--record, the record is committed, and the release run follows.
# ECO 1 follows in the same build: the check of its edits, its stage on the routed
# database, its sign-off in a folder of its own with ECO1_SIGNOFF_FLAGS, and the same own
# checks and views on its database (eco1-handoff). ECO 2 follows on ECO 1's database in
# the same way, with ECO2_SIGNOFF_FLAGS. Release 2.0 follows in its own tree (make/r2.mk),
# with R2_SIGNOFF_FLAGS, then ECO 3 (release 2.1) on 2.0's database, and release 3.0 in its
# own tree (make/r3.mk) with R3_SIGNOFF_FLAGS. Each part prints its start time.
SIGNOFF_FLAGS ?= --release
# Release 2.1's hand-off runs after its sign-off also when that fails, and make then
# ends with an error.
signoff: final feed-points views
	@date -u +"signoff: release 1.0 checks from %H:%M:%S"
	$(MAKE) flow-check flow-check-bad model-check model-check-bad clock-report clock-report-bad \
	  hold-share hold-share-bad equiv equiv-bad scan-sim scan-sim-final scan-sim-bad reset-sim reset-sim-bad
	@date -u +"signoff: release 1.0 sign-off from %H:%M:%S"
	signoff run signoff/lestes_orx.toml $(SIGNOFF_FLAGS) -j 10 --out build/signoff/lestes_orx
	$(MAKE) views-check views-check-bad SIGNOFF_REPORT=build/signoff/lestes_orx/report.json
	@date -u +"signoff: ECO 1 from %H:%M:%S"
	$(MAKE) eco1-edits eco1-edits-bad eco1-signoff
	$(MAKE) eco1-handoff
	@date -u +"signoff: ECO 2 from %H:%M:%S"
	$(MAKE) eco2-edits eco2-edits-bad eco2-signoff
	$(MAKE) eco2-handoff
	@date -u +"signoff: release 2.0 from %H:%M:%S"
	$(MAKE) r2-final r2-checks
	$(MAKE) r2-signoff
	$(MAKE) r2-handoff power-breakdown
	@date -u +"signoff: release 2.1 from %H:%M:%S"
	$(MAKE) eco3-checks
	@rm -f build/signoff/eco3.failed
	$(MAKE) eco3-signoff || touch build/signoff/eco3.failed
	$(MAKE) eco3-handoff
	@date -u +"signoff: release 3.0 from %H:%M:%S"
	$(MAKE) r3-final r3-checks r3-scan-capture r3-scan-capture-bad
	$(MAKE) r3-signoff
	$(MAKE) r3-gated r3-gated-bad r3-handoff
	@date -u +"signoff: done at %H:%M:%S"
	@if [ -f build/signoff/eco3.failed ]; then echo "signoff: release 2.1's sign-off did not pass"; exit 1; fi

# The kit's extra DRC rules, which sign-off leaves out at this size, on the final GDS
# with a copy of the configuration that turns them on. They run on one core for a long time.
extra-drc: final
	@mkdir -p build/extra_drc
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/lestes_orx.toml > build/extra_drc/lestes_orx.toml
	@grep -q '^extra_rules = true$$' build/extra_drc/lestes_orx.toml || { echo "extra-drc: the copy does not set extra_rules"; exit 1; }
	signoff run build/extra_drc/lestes_orx.toml --only drc -j 4 --out build/signoff-extra-drc

# Continuous integration: release 3.0's bench checks, its flow through placement with the
# floorplan, scan and spare-cell checks, the proof of its placed netlist and its early
# sign-off run. The checks of the earlier releases left CI to hold it near 20 minutes;
# make signoff runs them.
ci:
	$(MAKE) r3-ci

# later stages and the project's own checks
-include make/route.mk
include make/checks.mk
include make/views.mk
include make/eco1.mk
include make/eco2.mk
include make/releases.mk
include make/r2.mk
include make/eco3.mk
include make/masks.mk
include make/r3.mk
include make/r3_checks.mk
include make/restart_bench.mk
include make/window_bench.mk
