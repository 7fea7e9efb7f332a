# ECO 1 on the routed database of release 1.0: the patched sources, their synthesis, the
# netlist edits on the routed database, and the GDS, views and checks of the result

ECO1 = build/eco1
ECO1_PATCH = eco/eco1.patch
ECO1_EDITS = eco/eco1_edits.tcl
ECO1_RTL = $(addprefix $(ECO1)/src/rtl/,$(notdir $(RTL)))

.PHONY: eco1-src eco1-synth eco1-edits eco1-edits-bad eco1 eco1-final eco1-frozen eco1-signoff
ECO1_SIGNOFF_FLAGS ?= --release

eco1-src: $(ECO1)/src/applied
eco1-synth: $(ECO1)/synth/lestes_orx.v
eco1-edits: $(ECO1)/edits/report.txt
eco1: $(ECO1)/final/lestes_orx.def

# The patch applies to a copy of the frozen RTL and bench, so that the release 1.0 build
# keeps its own sources.
$(ECO1)/src/inputs.sha256: $(RTL) $(R10_TB) $(ECO1_PATCH) FORCE
	$(call input_stamp,patch -p1)

$(ECO1)/src/applied: $(ECO1)/src/inputs.sha256
	rm -rf $(ECO1)/src/rtl $(ECO1)/src/tb
	mkdir -p $(ECO1)/src
	cp -r $(R10_SRC)/rtl $(R10_SRC)/tb $(ECO1)/src/
	cd $(ECO1)/src && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO1_PATCH) > patch.log \
	  || { cat patch.log; exit 1; }
	@grep -c "^patching file" $(ECO1)/src/patch.log | sed 's/^/eco1: patched files: /'
	touch $@

# synthesis of the patched RTL with the release's script and constraints
$(ECO1)/synth/inputs.sha256: $(ECO1)/src/applied $(ECO1_RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk FORCE
	$(call input_stamp,$(SYNTHESIZE) $(EQ_TAPS) $(ECO1_RTL))

$(ECO1)/synth/lestes_orx.v: $(ECO1)/synth/inputs.sha256
	$(SYNTHESIZE) $@ constraints/func.sdc $(EQ_TAPS) $(ECO1_RTL) > $(ECO1)/synth/synth.log 2>&1 \
	  || { tail -25 $(ECO1)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO1)/synth/synth.log

# The netlist edits are written out by hand. Their check applies them to the netlist of
# release 1.0's routed database and compares every register input with the synthesis
# of the patched RTL by simulated words; it must fail on the edits without one line.
ECO1_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ECO1_CHECK = python3 scripts/eco_edits.py --new $(ECO1)/synth/lestes_orx.v --layout build/eco/lestes_orx.v \
  --liberty $(ECO1_LIBERTY)

$(ECO1)/edits/inputs.sha256: scripts/eco_edits.py $(ECO1_EDITS) $(ECO1)/synth/lestes_orx.v build/eco/lestes_orx.def FORCE
	$(call input_stamp,python3)

$(ECO1)/edits/report.txt: $(ECO1)/edits/inputs.sha256
	$(ECO1_CHECK) --edits $(ECO1_EDITS) --report $(ECO1)/edits/check.txt
	cp $(ECO1)/edits/check.txt $@

eco1-edits-bad: $(ECO1)/synth/lestes_orx.v build/eco/lestes_orx.def
	@mkdir -p $(ECO1)/edits
	grep -v '^eco_connect {u_restart.restarted' $(ECO1_EDITS) > $(ECO1)/edits/bad_edits.tcl
	@if $(ECO1_CHECK) --edits $(ECO1)/edits/bad_edits.tcl --report $(ECO1)/edits/bad_check.txt \
	  > $(ECO1)/edits/bad_check.log 2>&1; then echo "eco1-edits-bad: the check passed edits without the restart's rewire"; exit 1; fi
	@grep -qx 'differs register:u_restart.restarted/D' $(ECO1)/edits/bad_check.txt \
	  || { echo "eco1-edits-bad: the check failed for another reason"; tail -5 $(ECO1)/edits/bad_check.log; exit 1; }
	@echo "eco1-edits-bad: failed as expected"

# the ECO stage on the routed database
$(ECO1)/final/inputs.sha256: flow/functional_eco.tcl $(ECO1_EDITS) $(ECO1)/edits/report.txt build/eco/lestes_orx.def $(ROUTE_COMMON) FORCE
	$(call input_stamp,$(LAYOUT))

$(ECO1)/final/lestes_orx.def: private TOOL_THREADS = 8
$(ECO1)/final/lestes_orx.def: $(ECO1)/final/inputs.sha256
	ECO_NAME=eco1 ECO_START=build/eco/lestes_orx.odb ECO_EDITS=$(ECO1_EDITS) \
	  $(call layout_step,flow/functional_eco.tcl,placement routed route_violations antennas clocked,$(ECO1)/final/eco1.log)
	@grep -E "^eco1" $(ECO1)/final/eco1.log

# GDS of the ECO database, and the frozen table of its sign-off configuration, which is
# committed because the configuration includes it
$(ECO1)/final/lestes_orx.odb $(ECO1)/final/lestes_orx.v $(ECO1)/reports/removed.txt: $(ECO1)/final/lestes_orx.def ;

$(ECO1)/final/gds.sha256: scripts/gds.py $(ECO1)/final/lestes_orx.def FORCE
	$(call input_stamp,$(PYTHON_EXE))

$(ECO1)/final/lestes_orx.gds: $(ECO1)/final/gds.sha256
	$(PYTHON_EXE) scripts/gds.py --def $(ECO1)/final/lestes_orx.def --top lestes_orx --out $@ \
	  > $(ECO1)/final/gds.log 2>&1 || { tail -25 $(ECO1)/final/gds.log; exit 1; }
	@grep -E "^gds" $(ECO1)/final/gds.log

eco1-frozen: $(ECO1)/final/lestes_orx.def
	python3 scripts/eco_frozen.py --removed $(ECO1)/reports/removed.txt --reasons eco/eco1.removed --start build/eco/lestes_orx.def \
	  --out signoff/lestes_orx_eco1.frozen.toml

eco1-final: $(ECO1)/final/lestes_orx.gds

# Sign-off of the ECO in its own folder. The frozen table must be the one that this
# build's ECO stage gives.
eco1-signoff: eco1-final
	python3 scripts/eco_frozen.py --removed $(ECO1)/reports/removed.txt --reasons eco/eco1.removed --start build/eco/lestes_orx.def \
	  --out $(ECO1)/frozen.toml
	@cmp -s $(ECO1)/frozen.toml signoff/lestes_orx_eco1.frozen.toml \
	  || { echo "eco1: signoff/lestes_orx_eco1.frozen.toml differs from this build's removed cells"; exit 1; }
	signoff run signoff/lestes_orx_eco1.toml $(ECO1_SIGNOFF_FLAGS) -j 10 --out build/signoff/lestes_orx_eco1

# Hand-off views and the project's own checks of the ECO database. They run the
# release's targets in a tree of their own, whose build folder holds the ECO's database,
# GDS and parasitics where the release keeps its own, its patched RTL and synthesis,
# and the release's placement for the scan chains, which the ECO leaves as they are.
# The database and GDS are marked old there, so that make builds nothing before them.
ECO1_TREE = $(ECO1)/tree
ECO1_HANDOFF = final views views-check views-check-bad clock-report-bad hold-share-bad \
  scan-sim-final scan-sim-bad reset-sim reset-sim-bad
ECO1_REPORT ?= $(CURDIR)/build/signoff/lestes_orx_eco1/report.json

.PHONY: eco1-handoff

eco1-handoff: eco1-final
	rm -rf $(ECO1_TREE)
	mkdir -p $(ECO1_TREE)/build/eco $(ECO1_TREE)/build/final
	for item in Makefile make flow scripts tools constraints tests signoff design.json model eco doc; do \
	  ln -s $(CURDIR)/$$item $(ECO1_TREE)/$$item; done
	ln -s $(CURDIR)/$(ECO1)/src/rtl $(ECO1_TREE)/rtl
	ln -s $(CURDIR)/$(ECO1)/src/tb $(ECO1_TREE)/tb
	ln -s $(CURDIR)/$(ECO1)/synth $(ECO1_TREE)/build/synth
	ln -s $(CURDIR)/build/place $(ECO1_TREE)/build/place
	for file in lestes_orx.odb lestes_orx.def lestes_orx.v; do \
	  ln -s $(CURDIR)/$(ECO1)/final/$$file $(ECO1_TREE)/build/eco/$$file; done
	ln -s $(CURDIR)/$(ECO1)/parasitics $(ECO1_TREE)/build/eco/parasitics
	ln -s $(CURDIR)/$(ECO1)/final/lestes_orx.gds $(ECO1_TREE)/build/final/lestes_orx.gds
	$(MAKE) -C $(ECO1_TREE) -o build/eco/lestes_orx.def -o build/final/lestes_orx.gds -o build/synth/lestes_orx.v \
	  -o build/place/lestes_orx.def $(ECO1_HANDOFF) SIGNOFF_REPORT=$(ECO1_REPORT) R10_SRC=.
