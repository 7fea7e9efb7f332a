# Stream restart bench, with resets and handshakes across stopped clocks, on the RTL in RTL_DIR

RTL_DIR ?= rtl
RESTART_BUILD ?= build/restart_bench
RESTART_SEEDS ?= $(shell seq 1 24)
RESTART_SOURCES = $(KIT_MODELS) $(sort $(wildcard $(RTL_DIR)/*.sv)) tb/restart_stop_tb.sv
RESTART_RUNS = stop_reset port_stop select_stop \
  $(foreach seed,$(RESTART_SEEDS),power_up.$(seed) power_up_early.$(seed))
RESTART_LOGS = $(addprefix $(RESTART_BUILD)/,$(addsuffix .log,$(RESTART_RUNS)))

.PHONY: restart-bench

# A run is named by its test, and a power-up run also by the seed of its random start
# state after the dot. The other runs start from the unknown state.
restart_seed = $(subst .,,$(suffix $(1)))

$(RESTART_BUILD)/%.log: FORCE
	@mkdir -p $(@D)
	@test -n "$(wildcard $(RTL_DIR)/*.sv)" || { echo "restart-bench: no RTL in $(RTL_DIR)"; exit 1; }
	@$(call simulate_rtl,restart_stop_tb,$(if $(call restart_seed,$*),$(call random_start,$(call restart_seed,$*))) \
	  $(RESTART_SOURCES)) +test=$(basename $*) +seed=$(or $(call restart_seed,$*),1) > $@ 2>&1; echo $$? > $@.status
	@grep -E "^RESTART BENCH" $@ || echo "restart-bench: $* printed no verdict"

# The simulator's exit status and the bench's last line must both show a pass.
restart-bench: $(RESTART_LOGS)
	@failed=0; \
	for log in $(RESTART_LOGS); do \
	  if test "$$(cat $$log.status)" -ne 0 || \
	    ! grep "^RESTART BENCH" $$log | tail -n 1 | grep -q "^RESTART BENCH PASS"; then \
	    echo "restart-bench: $$log did not pass"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "restart-bench: $(words $(RESTART_LOGS)) runs passed on $(RTL_DIR)"
