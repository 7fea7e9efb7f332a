# ECO 3 on the routed database of release 2.0, metal-only: the sources patched from
# release 2.0's rtl/ and tb/, their synthesis in a tree of its own, the hand edits that wire spare
# cells, and the GDS, views and checks of the result

ECO3 = build/eco3
ECO3_PATCH = eco/eco3.patch
ECO3_EDITS = eco/eco3_edits.tcl
ECO3_MAP = eco/eco3_registers.txt
ECO3_START = $(R2_BUILD)/eco
ECO3_TREE = $(ECO3)/tree
ECO3_RTL = $(addprefix $(ECO3)/src/rtl/,$(notdir $(wildcard $(R2_SOURCES)/rtl/*.sv)))

.PHONY: eco3-src eco3-synth eco3-edits eco3-edits-bad eco3 eco3-final eco3-tree
ECO3_SIGNOFF_FLAGS ?= --release

eco3-src: $(ECO3)/src/applied
eco3-synth: $(ECO3_TREE)/build/synth/lestes_orx.v
eco3-edits: $(ECO3)/edits/report.txt
eco3: $(ECO3)/final/lestes_orx.def
eco3-final: $(ECO3)/final/lestes_orx.gds

# ECO 3 starts from release 2.0's routed database, which 2.0's own tree builds where it
# is missing (make eco3 on an empty build folder).
$(ECO3_START)/lestes_orx.def: | r2-tree
	$(R2_MAKE) eco

# The patch applies to copies of release 2.0's RTL and bench.
$(ECO3)/src/inputs.sha256: $(wildcard $(R2_SOURCES)/rtl/*.sv) $(R2_SOURCES)/tb/lestes_orx_tb.sv $(ECO3_PATCH) FORCE
	$(call input_stamp,patch -p1)

$(ECO3)/src/applied: $(ECO3)/src/inputs.sha256
	rm -rf $(ECO3)/src/rtl $(ECO3)/src/tb
	mkdir -p $(ECO3)/src
	cp -r $(R2_SOURCES)/rtl $(R2_SOURCES)/tb $(ECO3)/src/
	cd $(ECO3)/src && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO3_PATCH) > patch.log \
	  || { cat patch.log; exit 1; }
	@grep -c "^patching file" $(ECO3)/src/patch.log | sed 's/^/eco3: patched files: /'
	touch $@

# The tree is release 2.0's, with the patched sources in place of rtl/ and tb/, so that
# the patched RTL is synthesized with 2.0's script and settings.
eco3-tree: $(ECO3)/src/applied r2-tree
	@mkdir -p $(ECO3_TREE)/build
	@for item in $$(ls -A $(R2)); do \
	  case $$item in build|rtl|tb) ;; *) ln -sfn $$(readlink -f $(R2)/$$item) $(ECO3_TREE)/$$item;; esac; done
	@ln -sfn $(CURDIR)/$(ECO3)/src/rtl $(ECO3_TREE)/rtl
	@ln -sfn $(CURDIR)/$(ECO3)/src/tb $(ECO3_TREE)/tb

ECO3_MAKE = $(MAKE) -C $(ECO3_TREE) $(R2_SETTINGS)

# It follows the operator choices of 2.0's synthesis, so that its multipliers and adders
# take the form that 2.0's layout carries, and the proof of the layout's netlist against
# it can close (run 20's equivalence check left 76 product registers undecided without).
ECO3_GUIDE = $(CURDIR)/$(R2_BUILD)/synth/choices.txt

$(ECO3_TREE)/build/synth/lestes_orx.v: eco3-tree r2-synth
	$(ECO3_MAKE) synth SYNTH_GUIDE=$(ECO3_GUIDE)

# The edits are written out by hand. Their check applies them to the netlist of release
# 2.0's routed database, names each synthesized register by the spare flop that carries
# it, and compares every register input with the synthesis of the patched RTL; it must
# fail on the edits without one line.
ECO3_CHECK = python3 scripts/eco_edits.py --new $(ECO3_TREE)/build/synth/lestes_orx.v --layout $(ECO3_START)/lestes_orx.v \
  --liberty $(ECO2_LIBERTY) --metal-only --register-map $(ECO3_MAP)

$(ECO3)/edits/inputs.sha256: scripts/eco_edits.py $(ECO3_EDITS) $(ECO3_MAP) $(ECO3_TREE)/build/synth/lestes_orx.v \
  $(ECO3_START)/lestes_orx.def FORCE
	$(call input_stamp,python3)

$(ECO3)/edits/report.txt: $(ECO3)/edits/inputs.sha256
	$(ECO3_CHECK) --edits $(ECO3_EDITS) --report $(ECO3)/edits/check.txt
	cp $(ECO3)/edits/check.txt $@

eco3-edits-bad: $(ECO3_TREE)/build/synth/lestes_orx.v
	@mkdir -p $(ECO3)/edits
	grep -v '^eco_connect _064592_ A1 ' $(ECO3_EDITS) > $(ECO3)/edits/bad_edits.tcl
	@if $(ECO3_CHECK) --edits $(ECO3)/edits/bad_edits.tcl --report $(ECO3)/edits/bad_check.txt \
	  > $(ECO3)/edits/bad_check.log 2>&1; then echo "eco3-edits-bad: the check passed edits without the pass term's rewire"; exit 1; fi
	@grep -qx 'differs register:u_cfg_port.command_req/D' $(ECO3)/edits/bad_check.txt \
	  || { echo "eco3-edits-bad: the check failed for another reason"; tail -5 $(ECO3)/edits/bad_check.log; exit 1; }
	@echo "eco3-edits-bad: failed as expected"

# the metal-only stage on the routed database
$(ECO3)/final/inputs.sha256: flow/metal_eco.tcl $(ECO3_EDITS) $(ECO3)/edits/report.txt $(ECO3_START)/lestes_orx.def $(ROUTE_COMMON) FORCE
	$(call input_stamp,$(LAYOUT))

$(ECO3)/final/lestes_orx.def: private TOOL_THREADS = 8
$(ECO3)/final/lestes_orx.def: $(ECO3)/final/inputs.sha256
	ECO_NAME=eco3 ECO_START=$(ECO3_START)/lestes_orx.odb ECO_EDITS=$(ECO3_EDITS) \
	  $(call layout_step,flow/metal_eco.tcl,placement routed route_violations antennas clocked,$(ECO3)/final/eco3.log)
	@grep -E "^eco3" $(ECO3)/final/eco3.log | grep -v " with changed pins"

$(ECO3)/final/lestes_orx.odb $(ECO3)/final/lestes_orx.v $(ECO3)/final/chains.log: $(ECO3)/final/lestes_orx.def ;

$(ECO3)/final/gds.sha256: scripts/gds.py $(ECO3)/final/lestes_orx.def FORCE
	$(call input_stamp,$(PYTHON_EXE))

$(ECO3)/final/lestes_orx.gds: $(ECO3)/final/gds.sha256
	$(PYTHON_EXE) scripts/gds.py --def $(ECO3)/final/lestes_orx.def --top lestes_orx --out $@ \
	  > $(ECO3)/final/gds.log 2>&1 || { tail -25 $(ECO3)/final/gds.log; exit 1; }
	@grep -E "^gds" $(ECO3)/final/gds.log

# Floorplan and scan check of the final layout: the unused spare flops are on no chain,
# and the spare flop in use is on chain 7. The bad case takes it off its chain.
ECO3_FLOW_CHECK = python3 scripts/check_floorplan.py --floorplan $(R2_BUILD)/floorplan/lestes_orx.def \
  $(R2_FLOW_CHECK_OPTIONS) --used-edits $(ECO3_EDITS)

.PHONY: eco3-flow-check eco3-flow-check-bad eco3-spares-check eco3-spares-check-bad eco3-signoff eco3-handoff eco3-checks

eco3-flow-check: $(ECO3)/final/lestes_orx.def
	$(ECO3_FLOW_CHECK) --placed $(ECO3)/final/lestes_orx.def

eco3-flow-check-bad: $(ECO3)/final/lestes_orx.def
	@mkdir -p $(ECO3)/checks
	python3 tests/cases/scan_unstitched/unstitch_spare.py $(ECO3)/final/lestes_orx.def $(ECO3)/checks/unstitched.def spare_39_flop0
	@if $(ECO3_FLOW_CHECK) --placed $(ECO3)/checks/unstitched.def > $(ECO3)/checks/unstitched.log; then \
	  echo "eco3-flow-check-bad: a spare flop in use on no chain passed"; exit 1; fi
	@grep -q "^FAIL scan_chains: 1 scan flops in no chain, such as spare_39_flop0" $(ECO3)/checks/unstitched.log \
	  && test $$(grep -c "^FAIL" $(ECO3)/checks/unstitched.log) -eq 1 \
	  || { echo "eco3-flow-check-bad: the check failed for another reason"; grep FAIL $(ECO3)/checks/unstitched.log; exit 1; }
	@echo "eco3-flow-check-bad: failed as expected"

# Spare cells of the final layout: those that the edits name are in use, the rest tied
# and unloaded, and every cell within reach of an unused one.
eco3-spares-check: $(ECO3)/final/lestes_orx.def
	@mkdir -p $(ECO3)/spares
	cd scripts && python3 check_spares.py --def ../$(ECO3)/final/lestes_orx.def --used-edits ../$(ECO3_EDITS) \
	  --list ../$(ECO3)/spares/spare_cells.csv

eco3-spares-check-bad: $(ECO3)/final/lestes_orx.def
	@mkdir -p $(ECO3)/spares
	python3 tests/cases/spares_bad/break_spares.py $(ECO3)/final/lestes_orx.def $(ECO3)/spares/bad.def
	cd scripts && python3 check_spares.py --def ../$(ECO3)/spares/bad.def --used-edits ../$(ECO3_EDITS) \
	  --expect-failures ../tests/cases/spares_bad/expected.txt

# Stand-in for sign-off's equivalence check on the registers that it leaves undecided
# (the 'tool:' row of tb/pending): the bits of the equalizer's low products of taps 0 and
# 1, whose multipliers the layout keeps from release 2.0's synthesis and a synthesis of
# the patched RTL builds otherwise. The data-pin logic of these registers in the final
# netlist and in that synthesis runs on every value of its 41 inputs, one tap at a time,
# and must be equal; the bad case turns one NAND2 of the final netlist into a NOR2.
.PHONY: eco3-cones eco3-cones-bad
ECO3_CONE_THREADS = 12
ECO3_CONE_TAPS = 0 1
ECO3_CONES = python3 scripts/cone_exhaustive.py --golden $(ECO3_TREE)/build/synth/lestes_orx.v \
  --candidate $(ECO3)/final/lestes_orx.v --liberty $(ECO2_LIBERTY) --threads $(ECO3_CONE_THREADS)
eco3_cone_registers = "u_aligner.u_equalizer.re_low_q1[$(1)]*" "u_aligner.u_equalizer.im_low_q1[$(1)]*"

eco3-cones: $(ECO3)/final/lestes_orx.def $(ECO3_TREE)/build/synth/lestes_orx.v
	@mkdir -p $(ECO3)/cones
	@for tap in $(ECO3_CONE_TAPS); do \
	  $(ECO3_CONES) --registers $(call eco3_cone_registers,$$tap) --work $(ECO3)/cones/tap$$tap \
	    > $(ECO3)/cones/tap$$tap.log 2>&1; status=$$?; cat $(ECO3)/cones/tap$$tap.log; \
	  [ $$status -eq 0 ] || { echo "eco3-cones: tap $$tap: status $$status"; exit 1; }; done

eco3-cones-bad: $(ECO3)/final/lestes_orx.def $(ECO3_TREE)/build/synth/lestes_orx.v
	@mkdir -p $(ECO3)/cones
	@$(ECO3_CONES) --registers $(call eco3_cone_registers,0) --work $(ECO3)/cones/bad \
	  --flip 'u_aligner.u_equalizer.im_low_q1[0][12]' > $(ECO3)/cones/bad.log 2>&1; status=$$?; \
	  head -3 $(ECO3)/cones/bad.log; \
	  [ $$status -eq 1 ] && grep -q "the cones differ" $(ECO3)/cones/bad.log \
	  || { echo "eco3-cones-bad: status $$status, where a difference was expected"; exit 1; }
	@echo "eco3-cones-bad: failed as expected"

# Sign-off of release 2.1 in its own folder
eco3-signoff: eco3-final
	signoff run signoff/lestes_orx_eco3.toml $(ECO3_SIGNOFF_FLAGS) -j 10 --out build/signoff/lestes_orx_eco3

# Hand-off views and the project's own checks of the ECO database, run by release 2.0's
# targets in the synthesis tree, whose build folder then holds the ECO's database, GDS
# and parasitics where the release keeps its own, and the ECO's chain report in place of
# placement's. The database and GDS are marked old there, so that make builds nothing
# before them.
ECO3_HANDOFF = final views views-check views-check-bad clock-report-bad hold-share-bad \
  scan-sim-final scan-sim-bad reset-sim reset-sim-final reset-sim-bad
ECO3_REPORT ?= $(CURDIR)/build/signoff/lestes_orx_eco3/report.json


eco3-handoff: eco3-final eco3-tree
	rm -rf $(ECO3_TREE)/build/eco $(ECO3_TREE)/build/final $(ECO3_TREE)/build/place
	mkdir -p $(ECO3_TREE)/build/eco $(ECO3_TREE)/build/final $(ECO3_TREE)/build/place
	for file in lestes_orx.odb lestes_orx.def lestes_orx.v; do \
	  ln -s $(CURDIR)/$(ECO3)/final/$$file $(ECO3_TREE)/build/eco/$$file; done
	ln -s $(CURDIR)/$(ECO3)/parasitics $(ECO3_TREE)/build/eco/parasitics
	ln -s $(CURDIR)/$(ECO3)/final/lestes_orx.gds $(ECO3_TREE)/build/final/lestes_orx.gds
	for file in lestes_orx.def lestes_orx.v; do \
	  ln -s $(CURDIR)/$(R2_BUILD)/place/$$file $(ECO3_TREE)/build/place/$$file; done
	ln -s $(CURDIR)/$(ECO3)/final/chains.log $(ECO3_TREE)/build/place/place.log
	CLOCK_REPORT_USED=spare_39_flop0 $(ECO3_MAKE) -o build/eco/lestes_orx.def -o build/final/lestes_orx.gds -o build/synth/lestes_orx.v \
	  -o build/place/lestes_orx.def $(ECO3_HANDOFF) SIGNOFF_REPORT=$(ECO3_REPORT)
	$(MAKE) eco3-spares-check
	cp $(ECO3)/spares/spare_cells.csv $(ECO3_TREE)/build/views/spare_cells.csv
	python3 scripts/compare_abstract_pins.py --reference $(R2_BUILD)/views/lestes_orx.lef \
	  --candidate $(ECO3_TREE)/build/views/lestes_orx.lef

# The own checks of release 2.1 with their bad cases
eco3-checks: eco3-final
	$(MAKE) eco3-edits eco3-edits-bad eco3-flow-check eco3-flow-check-bad eco3-spares-check eco3-spares-check-bad
	$(MAKE) eco3-cones eco3-cones-bad
	$(MAKE) masks-check masks-check-bad MASKS_REFERENCE=$(R2_BUILD)/final/lestes_orx.gds MASKS_CANDIDATE=$(ECO3)/final/lestes_orx.gds

# Picture of the ECO's area for its run record (runs/20_eco_area.png): the nets that
# the edits name, and the nets of the spare cells in use, over the cells
.PHONY: eco3-picture
eco3-picture: $(ECO3)/final/lestes_orx.def
	@mkdir -p $(ECO3)/picture
	PICTURE_DEF=$(ECO3)/final/lestes_orx.def PICTURE_EDITS=$(ECO3_EDITS) PICTURE_AREA="1020 640 1420 780" \
	  PICTURE_OUT=$(ECO3)/picture/eco_area.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash flow/picture_eco.tcl > $(ECO3)/picture/picture.log 2>&1 \
	  || { tail -25 $(ECO3)/picture/picture.log; exit 1; }
	@grep -E "^picture:" $(ECO3)/picture/picture.log

# The kit's extra DRC rules on 2.1's GDS, as extra-drc runs them for 1.0: a copy of the
# configuration that turns them on, sign-off's DRC check alone, on four cores
.PHONY: eco3-extra-drc
eco3-extra-drc: eco3-final
	@mkdir -p build/extra_drc
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/lestes_orx_eco3.toml > build/extra_drc/lestes_orx_eco3.toml
	@grep -q '^extra_rules = true$$' build/extra_drc/lestes_orx_eco3.toml || { echo "eco3-extra-drc: the copy does not set extra_rules"; exit 1; }
	signoff run build/extra_drc/lestes_orx_eco3.toml --only drc -j 4 --out build/signoff-extra-drc-eco3
