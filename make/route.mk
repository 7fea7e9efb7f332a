# Clock trees, routing, the GDS, and the checks of the clock schedule and hold buffers

ROUTE_COMMON = flow/corners.tcl flow/timing_summary.tcl tools/layout_settings.tcl $(FLOW_COMMON)
CLOCK_REPORT_BAD = tests/cases/clock_report_bad

.PHONY: cts route gds final clock-report clock-report-bad hold-share hold-share-bad eco picture-routed clean-route

cts: build/cts/lestes_orx.def
route: build/final/lestes_orx.def
gds: build/final/lestes_orx.gds
final: build/final/lestes_orx.gds build/final/skew_schedule.rst build/final/hold_share.txt build/picture/lestes_orx_routed.png
clock-report: build/final/skew_schedule.rst
hold-share: build/final/hold_share.txt
eco: build/eco/lestes_orx.def
picture-routed: build/picture/lestes_orx_routed.png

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
clock_report = CLOCK_REPORT_DB=$(1) CLOCK_REPORT_OUT=$(2) CLOCK_REPORT_LIMITS=$(3) \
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

clean-route:
	rm -rf build/cts build/route build/final build/eco build/picture/lestes_orx_routed.png build/picture/routed.sha256

# Hand-off views: the abstract, a timing model for each corner, and copies of the GDS,
# routed DEF, netlist, SPEF, constraints and skew schedule, all in build/views

TIMING_MODELS = build/views/lestes_orx_slow.lib build/views/lestes_orx_fast.lib
TIMING_MODEL_STAMPS = build/timing_model/slow.sha256 build/timing_model/fast.sha256
VIEW_COPIES = build/views/lestes_orx.gds build/views/lestes_orx.def build/views/lestes_orx.v \
  build/views/lestes_orx_slow.spef build/views/lestes_orx_fast.spef \
  build/views/constraints/func.sdc build/views/constraints/shift.sdc build/views/constraints/common.sdc \
  build/views/skew_schedule.rst build/views/skew_schedule.csv

.PHONY: views clean-views

views: build/views/lestes_orx.lef $(TIMING_MODELS) $(VIEW_COPIES)

# files that the ECO and the clock report write beside their targets
build/eco/lestes_orx.v build/eco/parasitics/slow.spef build/eco/parasitics/fast.spef: build/eco/lestes_orx.def ;
build/final/skew_schedule.csv: build/final/skew_schedule.rst ;

# abstract
build/abstract/inputs.sha256: flow/abstract.tcl build/eco/lestes_orx.def tools/stage.tcl tools/tools.mk FORCE
	$(call input_stamp,$(LAYOUT))

build/views/lestes_orx.lef: build/abstract/inputs.sha256
	$(call layout_step,flow/abstract.tcl,,build/abstract/abstract.log)

# timing models, one corner a session
$(TIMING_MODEL_STAMPS): build/timing_model/%.sha256: flow/timing_model.tcl tools/view_settings.tcl \
    build/eco/lestes_orx.def build/eco/parasitics/%.spef tools/stage.tcl tools/tools.mk $(CONSTRAINTS) FORCE
	$(call input_stamp,$(LAYOUT) $*)

$(TIMING_MODELS): build/views/lestes_orx_%.lib: build/timing_model/%.sha256
	TIMING_MODEL_CORNER=$* $(call layout_step,flow/timing_model.tcl,,build/timing_model/$*.log)
	@grep -E "^timing model" build/timing_model/$*.log

# copies
build/views/lestes_orx.gds: build/final/lestes_orx.gds
build/views/lestes_orx.def: build/eco/lestes_orx.def
build/views/lestes_orx.v: build/eco/lestes_orx.v
build/views/lestes_orx_slow.spef: build/eco/parasitics/slow.spef
build/views/lestes_orx_fast.spef: build/eco/parasitics/fast.spef
build/views/constraints/func.sdc: constraints/func.sdc
build/views/constraints/shift.sdc: constraints/shift.sdc
build/views/constraints/common.sdc: constraints/common.sdc
build/views/skew_schedule.rst: build/final/skew_schedule.rst
build/views/skew_schedule.csv: build/final/skew_schedule.csv
$(VIEW_COPIES):
	@mkdir -p $(@D)
	cp $< $@

clean-views:
	rm -rf build/views build/abstract build/timing_model

# The share check must fail when the hold buffers pass a limit; 0.1% is below the block's share.
hold-share-bad: build/eco/lestes_orx.def
	@mkdir -p build/route_scratch
	@if HOLD_SHARE_LIMIT=0.1 HOLD_SHARE_DB=build/eco/lestes_orx.odb HOLD_SHARE_OUT=build/route_scratch/hold_share_bad.txt \
	    $(call run_stage,scripts/hold_share.tcl,) > build/route_scratch/hold_share_bad.log 2>&1; then \
	  echo "hold-share-bad: the check passed under a limit of 0.1%"; exit 1; fi
	@grep -q "^hold share: over the limit" build/route_scratch/hold_share_bad.log \
	  || { echo "hold-share-bad: the run failed without reporting the share"; tail -5 build/route_scratch/hold_share_bad.log; exit 1; }
	@echo "hold-share-bad: failed as expected"
