# Checks of the netlists: equivalence, scan shift and the four-state reset run

include tools/checks.mk

.PHONY: equiv equiv-bad scan-sim scan-sim-final scan-sim-bad reset-sim reset-sim-bad

KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(CHECK_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v)

# Proves a netlist against the RTL in folder $(1) and passes when the proof ends with exit
# status $(3). The stages of the netlist's synthesis are in $(4), build/synth/stages if
# none is given. The scan outputs are left out of both sides, and scan_en is held at 0.
define equiv_run
	rm -rf $(1)
	mkdir -p $(1)/in
	$(call equiv_reference,$(1)/in/ref.v,$(1)/in/findings.txt) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
	python3 scripts/drop_output.py $(2) scan_out $(1)/in/net.v
	@test -f $(or $(4),build/synth/stages)/ladder.txt || { echo "equiv: synthesis wrote no stages"; exit 1; }
	cp -r $(or $(4),build/synth/stages) $(1)/in/stages
	$(call equiv_job,$(1)/job.yaml)
	$(call equiv_prove,$(1),$(3))
endef

# Proves a netlist with clock gates of synthesis against the build without them, register
# by register, in folder $(1), and passes when the proof ends with exit status $(3).
define equiv_gates_run
	rm -rf $(1)
	mkdir -p $(1)/in
	python3 scripts/drop_output.py build/synth/ungated/lestes_orx.v scan_out $(1)/in/ungated.v
	python3 scripts/drop_output.py $(2) scan_out $(1)/in/net.v
	$(call equiv_job,$(1)/job.yaml,$(EQUIV_GATES_JOB))
	$(call equiv_prove,$(1),$(3))
endef

define equiv_prove
	@status=0; cd $$(realpath $(1)) && $(EQUIV_PROVE) > prove.log 2>&1 || status=$$?; \
	  $(EQUIV_SUMMARY) prove.log; echo "equiv: exit status $$status, $(2) expected"; \
	  test $$status -eq $(2)
endef

ifeq ($(EQUIV_GATES),)

# equivalence of the last netlist of the flow
equiv: build/synth/lestes_orx.v build/place/lestes_orx.def
	$(call equiv_run,build/checks/equiv,build/place/lestes_orx.v,$(EQUIV_EQUAL))

# The same proof must find the one gate that was changed.
equiv-bad: build/synth/lestes_orx.v build/place/lestes_orx.def
	mkdir -p build/checks/equiv_bad
	python3 tests/cases/equiv_gate/change_gate.py build/place/lestes_orx.v build/checks/equiv_bad/changed.v
	$(call equiv_run,build/checks/equiv_bad/proof,build/checks/equiv_bad/changed.v,$(EQUIV_DIFFERENT))

else

# With clock gates from synthesis the proof takes two steps, through a build of the same
# script without them. A single proof against the RTL runs out of time: its guide through
# the stages fails where registers behind new gates feed the enables of the RTL's own
# clock gates, and the search without the guide does not get through the products.
build/synth/ungated/lestes_orx.v: build/synth/lestes_orx.v
	mkdir -p build/synth/ungated
	$(SYNTHESIZE_UNGATED) $@ constraints/func.sdc $(EQ_TAPS) $(RTL) > build/synth/ungated/synth.log 2>&1 \
	  || { tail -25 build/synth/ungated/synth.log; exit 1; }

equiv: build/synth/ungated/lestes_orx.v build/place/lestes_orx.def
	$(call equiv_run,build/checks/equiv/rtl,build/synth/ungated/lestes_orx.v,$(EQUIV_EQUAL),build/synth/ungated/stages)
	$(call equiv_gates_run,build/checks/equiv/gates,build/place/lestes_orx.v,$(EQUIV_EQUAL))

# The changed gate lies in the placed netlist, which only the second step reads.
equiv-bad: build/synth/ungated/lestes_orx.v build/place/lestes_orx.def
	mkdir -p build/checks/equiv_bad
	python3 tests/cases/equiv_gate/change_gate.py build/place/lestes_orx.v build/checks/equiv_bad/changed.v
	$(call equiv_gates_run,build/checks/equiv_bad/proof,build/checks/equiv_bad/changed.v,$(EQUIV_DIFFERENT))

endif

# Shifts a random pattern through every chain of the stitched netlist in folder $(1).
define scan_run
	rm -rf $(1)
	mkdir -p $(1)
	python3 scripts/scan_flush.py build/place/place.log $(1)/chains.args
	$(call simulate_netlist,scan_flush_tb,$(KIT_MODELS) $(2) tests/scan/scan_flush_tb.sv) \
	  $$(cat $(1)/chains.args) > $(1)/scan_flush.log 2>&1; echo $$? > $(1)/status
	@grep -E "^(scan flush|ERROR)" $(1)/scan_flush.log | head -30
endef

scan-sim: build/place/lestes_orx.def
	$(call scan_run,build/checks/scan,build/place/lestes_orx.v)
	@test $$(cat build/checks/scan/status) -eq 0 && grep -q "^scan flush: PASS" build/checks/scan/scan_flush.log

# The netlist that ships, with the clock trees, hold buffers and ECO cells on the chains.
# Stitching ends at placement, so the chains are those that placement reported.
scan-sim-final: build/eco/lestes_orx.def
	$(call scan_run,build/checks/scan_final,build/eco/lestes_orx.v)
	@test $$(cat build/checks/scan_final/status) -eq 0 && grep -q "^scan flush: PASS" build/checks/scan_final/scan_flush.log

# A chain one flop shorter than reported must fail, and only that chain.
scan-sim-bad: build/place/lestes_orx.def
	mkdir -p build/checks/scan_bad
	python3 tests/cases/scan_short_chain/skip_flop.py build/place/lestes_orx.v build/checks/scan_bad/lestes_orx.v
	$(call scan_run,build/checks/scan_bad/run,build/checks/scan_bad/lestes_orx.v)
	@test $$(cat build/checks/scan_bad/run/status) -ne 0 && grep -q "chain 6 gave" build/checks/scan_bad/run/scan_flush.log \
	  && ! grep -q -E "chain [0-57] gave" build/checks/scan_bad/run/scan_flush.log \
	  && echo "scan-sim-bad: the short chain 6 was found"

# Runs the reset testbench on the RTL in $(2) or on a netlist, logging to $(1).
define reset_run
	$(call $(3),reset_x_tb,$(KIT_MODELS) $(2) tests/reset_x/reset_x_tb.sv) > $(1) 2>&1; echo $$? > $(1).status
	@grep -E "^(reset x|ERROR)" $(1) | head -30
endef

reset-sim: build/synth/lestes_orx.v
	rm -rf build/checks/reset
	mkdir -p build/checks/reset
	$(call reset_run,build/checks/reset/rtl.log,$(RTL),simulate_rtl)
	@test $$(cat build/checks/reset/rtl.log.status) -eq 0 && grep -q "^reset x: PASS" build/checks/reset/rtl.log
	$(call reset_run,build/checks/reset/netlist.log,build/synth/lestes_orx.v,simulate_netlist)
	@test $$(cat build/checks/reset/netlist.log.status) -eq 0 && grep -q "^reset x: PASS" build/checks/reset/netlist.log

# The netlist that ships, with the clock trees, hold buffers and any spare flop that an
# ECO put to use
.PHONY: reset-sim-final
reset-sim-final: build/eco/lestes_orx.def
	rm -rf build/checks/reset_final
	mkdir -p build/checks/reset_final
	$(call reset_run,build/checks/reset_final/netlist.log,build/eco/lestes_orx.v,simulate_netlist)
	@test $$(cat build/checks/reset_final/netlist.log.status) -eq 0 && grep -q "^reset x: PASS" build/checks/reset_final/netlist.log

# RTL without the reset of cfg_ack must fail on cfg_ack.
reset-sim-bad:
	rm -rf build/checks/reset_bad
	mkdir -p build/checks/reset_bad/rtl
	cp $(RTL) build/checks/reset_bad/rtl/
	patch -s -p1 -d build/checks/reset_bad < tests/cases/reset_x_cfg_ack/no_ack_reset.patch
	$(call reset_run,build/checks/reset_bad/rtl.log,$(addprefix build/checks/reset_bad/rtl/,$(notdir $(RTL))),simulate_rtl)
	@test $$(cat build/checks/reset_bad/rtl.log.status) -ne 0 && grep -q "cfg_ack is unknown" build/checks/reset_bad/rtl.log \
	  && echo "reset-sim-bad: the missing reset of cfg_ack was found"
