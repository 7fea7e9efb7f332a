# ECO 2 on the routed database of release 1.1: the sources patched after ECO 1's patch,
# their synthesis, the netlist edits on the routed database, and the GDS, views and
# checks of the result

ECO2 = build/eco2
ECO2_PATCH = eco/eco2.patch
ECO2_EDITS = eco/eco2_edits.tcl
ECO2_RTL = $(addprefix $(ECO2)/src/rtl/,$(notdir $(RTL)))

.PHONY: eco2-src eco2-synth eco2-edits eco2-edits-bad eco2 eco2-final eco2-frozen eco2-signoff
ECO2_SIGNOFF_FLAGS ?= --release

eco2-src: $(ECO2)/src/applied
eco2-synth: $(ECO2)/synth/lestes_orx.v
eco2-edits: $(ECO2)/edits/report.txt
eco2: $(ECO2)/final/lestes_orx.def

# The patch applies to a copy of ECO 1's patched RTL and bench, so that releases 1.0
# and 1.1 keep their own sources.
$(ECO2)/src/inputs.sha256: $(ECO1)/src/applied $(ECO1_RTL) $(ECO1)/src/tb/lestes_orx_tb.sv $(ECO2_PATCH) FORCE
	$(call input_stamp,patch -p1)

$(ECO2)/src/applied: $(ECO2)/src/inputs.sha256
	rm -rf $(ECO2)/src/rtl $(ECO2)/src/tb
	mkdir -p $(ECO2)/src
	cp -r $(ECO1)/src/rtl $(ECO1)/src/tb $(ECO2)/src/
	cd $(ECO2)/src && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO2_PATCH) > patch.log \
	  || { cat patch.log; exit 1; }
	@grep -c "^patching file" $(ECO2)/src/patch.log | sed 's/^/eco2: patched files: /'
	touch $@

# synthesis of the patched RTL with the release's script and constraints
$(ECO2)/synth/inputs.sha256: $(ECO2)/src/applied $(ECO2_RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk FORCE
	$(call input_stamp,$(SYNTHESIZE) $(EQ_TAPS) $(ECO2_RTL))

$(ECO2)/synth/lestes_orx.v: $(ECO2)/synth/inputs.sha256
	$(SYNTHESIZE) $@ constraints/func.sdc $(EQ_TAPS) $(ECO2_RTL) > $(ECO2)/synth/synth.log 2>&1 \
	  || { tail -25 $(ECO2)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO2)/synth/synth.log

# The netlist edits are written out by hand. Their check applies them to the netlist of
# release 1.1's routed database and compares every register input with the synthesis
# of the patched RTL by simulated words; it must fail on the edits without one line.
ECO2_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ECO2_CHECK = python3 scripts/eco_edits.py --new $(ECO2)/synth/lestes_orx.v --layout $(ECO1)/final/lestes_orx.v \
  --liberty $(ECO2_LIBERTY)

$(ECO2)/edits/inputs.sha256: scripts/eco_edits.py $(ECO2_EDITS) $(ECO2)/synth/lestes_orx.v $(ECO1)/final/lestes_orx.def FORCE
	$(call input_stamp,python3)

$(ECO2)/edits/report.txt: $(ECO2)/edits/inputs.sha256
	$(ECO2_CHECK) --edits $(ECO2_EDITS) --report $(ECO2)/edits/check.txt
	cp $(ECO2)/edits/check.txt $@

eco2-edits-bad: $(ECO2)/synth/lestes_orx.v $(ECO1)/final/lestes_orx.def
	@mkdir -p $(ECO2)/edits
	grep -v '^eco_connect _065788_ ' $(ECO2_EDITS) > $(ECO2)/edits/bad_edits.tcl
	@if $(ECO2_CHECK) --edits $(ECO2)/edits/bad_edits.tcl --report $(ECO2)/edits/bad_check.txt \
	  > $(ECO2)/edits/bad_check.log 2>&1; then echo "eco2-edits-bad: the check passed edits without the restart request's rewire"; exit 1; fi
	@grep -qx 'differs register:u_restart.stream_run/D' $(ECO2)/edits/bad_check.txt \
	  || { echo "eco2-edits-bad: the check failed for another reason"; tail -5 $(ECO2)/edits/bad_check.log; exit 1; }
	@echo "eco2-edits-bad: failed as expected"

# the ECO stage on the routed database
$(ECO2)/final/inputs.sha256: flow/functional_eco.tcl $(ECO2_EDITS) $(ECO2)/edits/report.txt $(ECO1)/final/lestes_orx.def $(ROUTE_COMMON) FORCE
	$(call input_stamp,$(LAYOUT))

$(ECO2)/final/lestes_orx.def: private TOOL_THREADS = 8
$(ECO2)/final/lestes_orx.def: $(ECO2)/final/inputs.sha256
	ECO_NAME=eco2 ECO_START=$(ECO1)/final/lestes_orx.odb ECO_EDITS=$(ECO2_EDITS) \
	  $(call layout_step,flow/functional_eco.tcl,placement routed route_violations antennas clocked,$(ECO2)/final/eco2.log)
	@grep -E "^eco2" $(ECO2)/final/eco2.log

# GDS of the ECO database, and the frozen table of its sign-off configuration, which is
# committed because the configuration includes it
$(ECO2)/final/lestes_orx.odb $(ECO2)/final/lestes_orx.v $(ECO2)/reports/removed.txt: $(ECO2)/final/lestes_orx.def ;

$(ECO2)/final/gds.sha256: scripts/gds.py $(ECO2)/final/lestes_orx.def FORCE
	$(call input_stamp,$(PYTHON_EXE))

$(ECO2)/final/lestes_orx.gds: $(ECO2)/final/gds.sha256
	$(PYTHON_EXE) scripts/gds.py --def $(ECO2)/final/lestes_orx.def --top lestes_orx --out $@ \
	  > $(ECO2)/final/gds.log 2>&1 || { tail -25 $(ECO2)/final/gds.log; exit 1; }
	@grep -E "^gds" $(ECO2)/final/gds.log

eco2-frozen: $(ECO2)/final/lestes_orx.def
	python3 scripts/eco_frozen.py --removed $(ECO2)/reports/removed.txt --reasons eco/eco2.removed --start $(ECO1)/final/lestes_orx.def \
	  --out signoff/lestes_orx_eco2.frozen.toml

eco2-final: $(ECO2)/final/lestes_orx.gds

# Sign-off of the ECO in its own folder. The frozen table must be the one that this
# build's ECO stage gives.
eco2-signoff: eco2-final
	python3 scripts/eco_frozen.py --removed $(ECO2)/reports/removed.txt --reasons eco/eco2.removed --start $(ECO1)/final/lestes_orx.def \
	  --out $(ECO2)/frozen.toml
	@cmp -s $(ECO2)/frozen.toml signoff/lestes_orx_eco2.frozen.toml \
	  || { echo "eco2: signoff/lestes_orx_eco2.frozen.toml differs from this build's removed cells"; exit 1; }
	signoff run signoff/lestes_orx_eco2.toml $(ECO2_SIGNOFF_FLAGS) -j 10 --out build/signoff/lestes_orx_eco2

# Hand-off views and the project's own checks of the ECO database. They run the
# release's targets in a tree of their own, whose build folder holds the ECO's database,
# GDS and parasitics where the release keeps its own, its patched RTL and synthesis,
# and the release's placement for the scan chains, which the ECO leaves as they are.
# The database and GDS are marked old there, so that make builds nothing before them.
ECO2_TREE = $(ECO2)/tree
ECO2_HANDOFF = final views views-check views-check-bad clock-report-bad hold-share-bad \
  scan-sim-final scan-sim-bad reset-sim reset-sim-bad
ECO2_REPORT ?= $(CURDIR)/build/signoff/lestes_orx_eco2/report.json

.PHONY: eco2-handoff

eco2-handoff: eco2-final
	rm -rf $(ECO2_TREE)
	mkdir -p $(ECO2_TREE)/build/eco $(ECO2_TREE)/build/final
	for item in Makefile make flow scripts tools constraints tests signoff design.json model eco doc; do \
	  ln -s $(CURDIR)/$$item $(ECO2_TREE)/$$item; done
	ln -s $(CURDIR)/$(ECO2)/src/rtl $(ECO2_TREE)/rtl
	ln -s $(CURDIR)/$(ECO2)/src/tb $(ECO2_TREE)/tb
	ln -s $(CURDIR)/$(ECO2)/synth $(ECO2_TREE)/build/synth
	ln -s $(CURDIR)/build/place $(ECO2_TREE)/build/place
	for file in lestes_orx.odb lestes_orx.def lestes_orx.v; do \
	  ln -s $(CURDIR)/$(ECO2)/final/$$file $(ECO2_TREE)/build/eco/$$file; done
	ln -s $(CURDIR)/$(ECO2)/parasitics $(ECO2_TREE)/build/eco/parasitics
	ln -s $(CURDIR)/$(ECO2)/final/lestes_orx.gds $(ECO2_TREE)/build/final/lestes_orx.gds
	$(MAKE) -C $(ECO2_TREE) -o build/eco/lestes_orx.def -o build/final/lestes_orx.gds -o build/synth/lestes_orx.v \
	  -o build/place/lestes_orx.def $(ECO2_HANDOFF) SIGNOFF_REPORT=$(ECO2_REPORT) R10_SRC=.
