# Release 3.0's scan capture check on the placed netlist, and its bad case

.PHONY: r3-scan-capture r3-scan-capture-bad

R3_SCAN_NETLIST ?= $(R3_BUILD)/place/lestes_orx.v
R3_SCAN_LOG ?= $(R3_BUILD)/place/place.log
R3_SCAN_CHECKS ?= $(R3_BUILD)/checks

# Loads the chains of netlist $(2), gives one capture edge and unloads, in folder $(1).
define r3_capture_run
	rm -rf $(1)
	mkdir -p $(1)
	python3 scripts/scan_flush.py $(R3_SCAN_LOG) $(1)/chains.args
	python3 scripts/scan_capture.py $(2) $(1)/scan_capture_netlist.svh
	$(call simulate_netlist,scan_capture_tb,$(KIT_MODELS) $(2) +incdir+$(1) tests/scan/scan_capture_tb.sv) \
	  $$(cat $(1)/chains.args) > $(1)/scan_capture.log 2>&1; echo $$? > $(1)/status
	@grep -E "^(scan capture|ERROR)" $(1)/scan_capture.log | head -60
endef

r3-scan-capture:
	$(call r3_capture_run,$(R3_SCAN_CHECKS)/scan_capture,$(R3_SCAN_NETLIST))
	@test $$(cat $(R3_SCAN_CHECKS)/scan_capture/status) -eq 0 \
	  && grep -q "^scan capture: PASS" $(R3_SCAN_CHECKS)/scan_capture/scan_capture.log

# With every gate's test input on test_mode, as in release 2.0, the gates with GATE low
# pulse in capture and their registers load. Load and unload must still pass.
r3-scan-capture-bad:
	rm -rf $(R3_SCAN_CHECKS)/scan_capture_bad
	mkdir -p $(R3_SCAN_CHECKS)/scan_capture_bad
	python3 tests/cases/scan_capture_bad/sce_on_test_mode.py $(R3_SCAN_NETLIST) $(R3_SCAN_CHECKS)/scan_capture_bad/lestes_orx.v
	$(call r3_capture_run,$(R3_SCAN_CHECKS)/scan_capture_bad/run,$(R3_SCAN_CHECKS)/scan_capture_bad/lestes_orx.v)
	@log=$(R3_SCAN_CHECKS)/scan_capture_bad/run/scan_capture.log; \
	  test $$(cat $(R3_SCAN_CHECKS)/scan_capture_bad/run/status) -ne 0 \
	  && grep -q "^scan capture: failed, [0-9]* gates pulsed with GATE low" $$log \
	  && grep -q "^scan capture: failed, [0-9]* registers loaded with GATE low" $$log \
	  && ! grep "^scan capture: failed, " $$log | grep -q -v -E "with GATE low|cases missing" \
	  && echo "r3-scan-capture-bad: the gates that pulse with GATE low were found"
