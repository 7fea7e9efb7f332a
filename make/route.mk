# Clock trees, routing, the GDS, and the checks of the clock schedule and hold buffers

ROUTE_COMMON = flow/corners.tcl flow/timing_summary.tcl tools/layout_settings.tcl $(FLOW_COMMON)
CLOCK_REPORT_BAD = tests/cases/clock_report_bad

# database of the floorplan picture, which can be an ECO's (build/eco1/lestes_orx.def)
FLOORPLAN_PICTURE_DEF ?= build/eco/lestes_orx.def
FLOORPLAN_PICTURE ?= build/picture/lestes_orx_floorplan.png

.PHONY: cts route gds final clock-report clock-report-bad hold-share hold-share-bad eco picture-routed picture-floorplan clean-route

cts: build/cts/lestes_orx.def
route: build/final/lestes_orx.def
gds: build/final/lestes_orx.gds
final: build/final/lestes_orx.gds build/final/skew_schedule.rst build/final/hold_share.txt build/picture/lestes_orx_routed.png
clock-report: build/final/skew_schedule.rst
hold-share: build/final/hold_share.txt
eco: build/eco/lestes_orx.def
picture-routed: build/picture/lestes_orx_routed.png
picture-floorplan: $(FLOORPLAN_PICTURE)

# register trees, then the SRAM clock pins joined ahead of them
build/cts/1_tree.sha256: flow/cts.tcl flow/clock_paths.tcl build/place/lestes_orx.def $(ROUTE_COMMON) FORCE
	$(call input_stamp,$(LAYOUT))

build/cts/1_tree.odb: build/cts/1_tree.sha256
	@mkdir -p build/cts/reports
	$(call layout_step,flow/cts.tcl,placement,build/cts/tree.log)
	@grep -E "^cts" build/cts/tree.log

# timing repair on the built trees
build/cts/inputs.sha256: flow/cts_repair.tcl flow/clock_paths.tcl build/cts/1_tree.odb $(ROUTE_COMMON) FORCE
	$(call input_stamp,$(LAYOUT))

build/cts/lestes_orx.def: build/cts/inputs.sha256
	$(call layout_step,flow/cts_repair.tcl,placement clocked timed,build/cts/cts.log)
	@grep -E "^cts" build/cts/cts.log

# global and detailed route, fill, and the final database, DEF and netlist
build/final/inputs.sha256: flow/route.tcl build/cts/lestes_orx.def $(ROUTE_COMMON) FORCE
	$(call input_stamp,$(LAYOUT))

build/final/lestes_orx.def: private TOOL_THREADS = 8
build/final/lestes_orx.def: build/final/inputs.sha256
	@mkdir -p build/route
	$(call layout_step,flow/route.tcl,placement routed route_violations antennas clocked,build/route/route.log)
	@grep -E "^(global route|route)" build/route/route.log

# ECO on the routed database for the last slew, capacitance, setup and hold misses
build/eco/inputs.sha256: flow/eco.tcl flow/clock_paths.tcl build/final/lestes_orx.def $(ROUTE_COMMON) FORCE
	$(call input_stamp,$(LAYOUT))

build/eco/lestes_orx.def: private TOOL_THREADS = 8
build/eco/lestes_orx.def: build/eco/inputs.sha256
	@mkdir -p build/eco
	$(call layout_step,flow/eco.tcl,placement routed route_violations antennas clocked,build/eco/eco.log)
	@grep -E "^eco" build/eco/eco.log

# GDS of the database after the ECO, with the kit's cell and SRAM layouts
build/final/gds.sha256: scripts/gds.py build/eco/lestes_orx.def FORCE
	$(call input_stamp,$(PYTHON_EXE))

build/final/lestes_orx.gds: build/final/gds.sha256
	$(PYTHON_EXE) scripts/gds.py --def build/eco/lestes_orx.def --top lestes_orx --out $@ \
	  > build/final/gds.log 2>&1 || { tail -25 build/final/gds.log; exit 1; }
	@grep -E "^gds" build/final/gds.log

# insertion delay, skew and SRAM offsets at both corners, and the skew schedule
CLOCK_REPORT_SPARES ?=
clock_report = CLOCK_REPORT_DB=$(1) CLOCK_REPORT_OUT=$(2) CLOCK_REPORT_LIMITS=$(3) CLOCK_REPORT_SPARES='$(CLOCK_REPORT_SPARES)' \
  $(call run_stage,scripts/clock_report.tcl,)

build/final/clock_report.sha256: scripts/clock_report.tcl flow/clock_paths.tcl build/eco/lestes_orx.def $(ROUTE_COMMON) FORCE
	$(call input_stamp,$(LAYOUT))

build/final/skew_schedule.rst: build/final/clock_report.sha256
	$(call clock_report,build/eco/lestes_orx.odb,$@,) > build/final/clock_report.log 2>&1 \
	  || { grep -E "^clock report" build/final/clock_report.log; tail -5 build/final/clock_report.log; exit 1; }
	@grep -E "^clock report" build/final/clock_report.log

# The report must fail on limits that the layout cannot meet, with the misses it names.
clock-report-bad: build/eco/lestes_orx.def
	@mkdir -p build/route_scratch
	@if $(call clock_report,build/eco/lestes_orx.odb,build/route_scratch/skew_schedule_bad.rst,$(CLOCK_REPORT_BAD)/limits.tcl) \
	    > build/route_scratch/clock_report_bad.log 2>&1; then \
	  echo "clock-report-bad: the report passed on $(CLOCK_REPORT_BAD)/limits.tcl"; exit 1; fi
	@grep -E "^clock report: MISS" build/route_scratch/clock_report_bad.log | sed 's/ [-0-9.]* to [-0-9.]* ns / /; s/ [0-9.]* ns over / over /' \
	  | sort > build/route_scratch/clock_report_bad.found
	@sort $(CLOCK_REPORT_BAD)/expected.txt | diff - build/route_scratch/clock_report_bad.found \
	  || { echo "clock-report-bad: misses differ from $(CLOCK_REPORT_BAD)/expected.txt"; exit 1; }
	@echo "clock-report-bad: failed as expected"

# hold-buffer share of the standard-cell area
build/final/hold_share.sha256: scripts/hold_share.tcl build/eco/lestes_orx.def flow/corners.tcl FORCE
	$(call input_stamp,$(LAYOUT))

build/final/hold_share.txt: build/final/hold_share.sha256
	HOLD_SHARE_DB=build/eco/lestes_orx.odb HOLD_SHARE_OUT=$@ $(call run_stage,scripts/hold_share.tcl,) \
	  > build/final/hold_share.log 2>&1 || { tail -5 build/final/hold_share.log; exit 1; }
	@cat $@

# picture of the routed layout
build/picture/routed.sha256: flow/picture_routed.tcl build/eco/lestes_orx.def FORCE
	$(call input_stamp,openroad)

build/picture/lestes_orx_routed.png: build/picture/routed.sha256
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture_routed.tcl > build/picture/picture_routed.log 2>&1 \
	  || { tail -25 build/picture/picture_routed.log; exit 1; }

# Floorplan picture of the routed layout without its signal wiring. The labels and
# highlights need the GUI, so this picture runs with -gui on the offscreen platform.
$(FLOORPLAN_PICTURE:.png=.sha256): flow/picture_floorplan.tcl $(FLOORPLAN_PICTURE_DEF) FORCE
	$(call input_stamp,openroad -gui)

$(FLOORPLAN_PICTURE): $(FLOORPLAN_PICTURE:.png=.sha256)
	FLOORPLAN_PICTURE_DEF=$(FLOORPLAN_PICTURE_DEF) FLOORPLAN_PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit flow/picture_floorplan.tcl > $(@:.png=.log) 2>&1 \
	  || { tail -25 $(@:.png=.log); exit 1; }

clean-route:
	rm -rf build/cts build/route build/final build/eco build/picture/lestes_orx_routed.png build/picture/routed.sha256 \
	  build/picture/lestes_orx_floorplan.png build/picture/lestes_orx_floorplan.sha256 build/picture/lestes_orx_floorplan.log

# Hand-off views in build/views, all from the database after the ECO: copies of the
# database, DEF, GDS and SPEF, the abstract, a timing model for each mode and corner, the
# netlist with and without supplies, the constraints of each mode and the skew schedule

VIEW_MODES = func shift
VIEW_CORNERS = slow fast
VIEW_PAIRS = $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
VIEW_GROUPS = tests/cases/views/port_groups.csv
TIMING_MODELS = $(foreach pair,$(VIEW_PAIRS),build/views/lestes_orx_$(pair).lib)
VIEW_CONSTRAINTS = $(foreach mode,$(VIEW_MODES),build/views/constraints/lestes_orx_$(mode).sdc)
VIEW_NETLISTS = build/views/lestes_orx.v build/views/lestes_orx_pg.v
VIEW_SCHEDULE = build/views/skew_schedule.rst build/views/skew_schedule.csv
VIEW_COPIES = build/views/lestes_orx.odb build/views/lestes_orx.def build/views/lestes_orx.gds \
  build/views/lestes_orx_slow.spef build/views/lestes_orx_fast.spef
VIEW_INPUTS = build/eco/lestes_orx.def build/eco/parasitics/slow.spef build/eco/parasitics/fast.spef \
  tools/stage.tcl tools/tools.mk tools/view_settings.tcl

.PHONY: views clean-views

views: build/views/lestes_orx.lef $(TIMING_MODELS) $(VIEW_CONSTRAINTS) $(VIEW_NETLISTS) $(VIEW_SCHEDULE) $(VIEW_COPIES)

# files that the ECO and the clock report write beside their targets
build/eco/lestes_orx.odb build/eco/lestes_orx.v build/eco/parasitics/slow.spef build/eco/parasitics/fast.spef: build/eco/lestes_orx.def ;
build/final/skew_schedule.csv: build/final/skew_schedule.rst ;

# abstract, with the TopMetal1 blockage opened over the power pins
build/abstract/inputs.sha256: flow/abstract.tcl scripts/abstract_lef.py $(VIEW_INPUTS) FORCE
	$(call input_stamp,$(LAYOUT))

build/views/lestes_orx.lef: build/abstract/inputs.sha256
	@mkdir -p build/views
	$(call layout_step,flow/abstract.tcl,,build/abstract/abstract.log)
	python3 scripts/abstract_lef.py --lef build/abstract/lestes_orx_raw.lef --out $@

# timing models, one mode and corner a session, each held to the port table's arcs
MODEL_DATABASE ?= build/eco/lestes_orx.odb
MODEL_PARASITICS ?= build/eco/parasitics
$(VIEW_PAIRS:%=build/timing_model/%.sha256): build/timing_model/%.sha256: flow/timing_model.tcl \
    scripts/check_timing_model.py $(VIEW_GROUPS) $(VIEW_INPUTS) $(CONSTRAINTS) \
    $(MODEL_DATABASE) $(foreach corner,$(VIEW_CORNERS),$(MODEL_PARASITICS)/$(corner).spef) FORCE
	$(call input_stamp,$(LAYOUT) $*)

$(TIMING_MODELS): build/views/lestes_orx_%.lib: build/timing_model/%.sha256
	TIMING_MODEL_MODE=$(word 1,$(subst _, ,$*)) TIMING_MODEL_CORNER=$(word 2,$(subst _, ,$*)) \
	  TIMING_MODEL_DATABASE=$(MODEL_DATABASE) TIMING_MODEL_PARASITICS=$(MODEL_PARASITICS)/$(word 2,$(subst _, ,$*)).spef \
	  TIMING_MODEL_WORK=build/timing_model/$* TIMING_MODEL_OUT=$@ \
	  $(call layout_step,flow/timing_model.tcl,,build/timing_model/$*.log)
	python3 scripts/check_timing_model.py --groups $(VIEW_GROUPS) $@ > build/timing_model/$*.arcs \
	  || { grep FAIL build/timing_model/$*.arcs | head -20; rm -f $@; exit 1; }
	@grep -E "clock tree| (reset|scan_en|test_mode)_[a-z]+ |PASS" build/timing_model/$*.arcs

# constraints of each mode with the port delays resolved on the built trees
$(VIEW_MODES:%=build/view_constraints/%.sha256): build/view_constraints/%.sha256: flow/view_constraints.tcl \
    flow/corners.tcl $(VIEW_INPUTS) $(CONSTRAINTS) FORCE
	$(call input_stamp,$(LAYOUT) $*)

$(VIEW_CONSTRAINTS): build/views/constraints/lestes_orx_%.sdc: build/view_constraints/%.sha256
	VIEW_CONSTRAINTS_MODE=$* VIEW_CONSTRAINTS_OUT=$@ \
	  $(call layout_step,flow/view_constraints.tcl,,build/view_constraints/$*.log)
	@grep -E "^view constraints" build/view_constraints/$*.log

# netlists with and without supply pins
build/view_netlist/inputs.sha256: flow/view_netlist.tcl $(VIEW_INPUTS) FORCE
	$(call input_stamp,$(LAYOUT))

$(VIEW_NETLISTS) &: build/view_netlist/inputs.sha256
	$(call layout_step,flow/view_netlist.tcl,,build/view_netlist/netlist.log)

# skew schedule with the launch and capture of each offset
$(VIEW_SCHEDULE) &: build/final/skew_schedule.rst build/final/skew_schedule.csv scripts/skew_schedule.py
	@mkdir -p build/views
	python3 scripts/skew_schedule.py --report build/final/skew_schedule.rst --paths build/final/skew_schedule.csv \
	  --csv build/views/skew_schedule.csv --rst build/views/skew_schedule.rst

# copies
build/views/lestes_orx.odb: build/eco/lestes_orx.odb
build/views/lestes_orx.def: build/eco/lestes_orx.def
build/views/lestes_orx.gds: build/final/lestes_orx.gds
build/views/lestes_orx_slow.spef: build/eco/parasitics/slow.spef
build/views/lestes_orx_fast.spef: build/eco/parasitics/fast.spef
$(VIEW_COPIES):
	@mkdir -p $(@D)
	cp $< $@

clean-views:
	rm -rf build/views build/abstract build/timing_model build/view_constraints build/view_netlist build/views_check

# The share check must fail when the hold buffers pass a limit; 0.1% is below the block's share.
hold-share-bad: build/eco/lestes_orx.def
	@mkdir -p build/route_scratch
	@if HOLD_SHARE_LIMIT=0.1 HOLD_SHARE_DB=build/eco/lestes_orx.odb HOLD_SHARE_OUT=build/route_scratch/hold_share_bad.txt \
	    $(call run_stage,scripts/hold_share.tcl,) > build/route_scratch/hold_share_bad.log 2>&1; then \
	  echo "hold-share-bad: the check passed under a limit of 0.1%"; exit 1; fi
	@grep -q "^hold share: over the limit" build/route_scratch/hold_share_bad.log \
	  || { echo "hold-share-bad: the run failed without reporting the share"; tail -5 build/route_scratch/hold_share_bad.log; exit 1; }
	@echo "hold-share-bad: failed as expected"
