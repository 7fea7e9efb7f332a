# Read window bench: first adapting pair after a restart, a load and a sweep step, on the RTL in RTL_DIR

RTL_DIR ?= rtl
WINDOW_BUILD ?= build/window_bench
WINDOW_RESTART_SEEDS ?= $(shell seq 1 9)
WINDOW_SEEDS ?= 1 2 3
WINDOW_PERIODS = 7_272 6_510
WINDOW_TAPS = 3 2
WINDOW_SOURCES = $(KIT_MODELS) $(sort $(wildcard $(RTL_DIR)/*.sv)) tb/window_start_tb.sv

# A run is named TEST.kTAPS.pPERIOD.sSEED, with the clk_core period in ns and an underscore
# for its point. The seed draws the clock phases and the random start state.
window_runs = $(foreach period,$(WINDOW_PERIODS),$(foreach taps,$(WINDOW_TAPS),\
  $(foreach seed,$(2),$(1).k$(taps).p$(period).s$(seed))))
WINDOW_RUNS = $(call window_runs,restart_first_pair,$(WINDOW_RESTART_SEEDS)) \
  $(call window_runs,load_first_pair,$(WINDOW_SEEDS)) \
  $(call window_runs,sweep_lock,$(WINDOW_SEEDS))
WINDOW_LOGS = $(addprefix $(WINDOW_BUILD)/,$(addsuffix .log,$(WINDOW_RUNS)))

window_field = $(patsubst $(1)%,%,$(filter $(1)%,$(wordlist 2,4,$(subst ., ,$(2)))))

.PHONY: window-bench

$(WINDOW_BUILD)/%.log: EQ_TAPS = $(call window_field,k,$*)

$(WINDOW_BUILD)/%.log: FORCE
	@mkdir -p $(@D)
	@test -n "$(wildcard $(RTL_DIR)/*.sv)" || { echo "window-bench: no RTL in $(RTL_DIR)"; exit 1; }
	@$(call simulate_rtl,window_start_tb,$(call random_start,$(call window_field,s,$*)) $(WINDOW_SOURCES)) \
	  +test=$(firstword $(subst ., ,$*)) +seed=$(call window_field,s,$*) \
	  +period_ns=$(subst _,.,$(call window_field,p,$*)) > $@ 2>&1; echo $$? > $@.status
	@grep -E "^WINDOW BENCH" $@ || echo "window-bench: $* printed no verdict"

# The simulator's exit status and the bench's last verdict line must both show a pass.
window-bench: $(WINDOW_LOGS)
	@passed=0; \
	for log in $(WINDOW_LOGS); do \
	  if test "$$(cat $$log.status)" = 0 && \
	    grep "^WINDOW BENCH" $$log | tail -n 1 | grep -qx "WINDOW BENCH PASS"; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "window-bench: $$log did not pass"; \
	  fi; \
	done; \
	echo "window-bench: $$passed of $(words $(WINDOW_LOGS)) runs passed on $(RTL_DIR)"; \
	test $$passed -eq $(words $(WINDOW_LOGS))
