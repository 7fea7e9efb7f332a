# Command lines of the equivalence check and the simulator, included by make/checks.mk

CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CHECK_LIBERTY = $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# equivalence: the reference from the RTL without the scan outputs
# $(call equiv_reference,REFERENCE,FINDINGS)
equiv_reference = gatesyn ref --top lestes_orx -G EQ_TAPS=$(EQ_TAPS) --threads $(TOOL_THREADS) \
  --remove-port scan_out $(addprefix --lib ,$(CHECK_LIBERTY)) --findings $(2) -o $(1) $(RTL)

# job file, with the Liberty files as one quoted list
check_comma := ,
check_empty :=
check_space := $(check_empty) $(check_empty)
equiv_libraries = $(subst $(check_space),$(check_comma)$(check_space),$(strip $(patsubst %,'%',$(CHECK_LIBERTY))))

# $(call equiv_job,JOB[,TEMPLATE])
equiv_job = sed -e "s|@LIBERTY@|$(equiv_libraries)|" -e "s|@THREADS@|$(TOOL_THREADS)|" $(or $(2),tools/equiv.yaml.in) > $(1)

# Release 2.0: the middle netlist of the proof, built by the same script without clock
# gates, and the job that pairs its registers with those of the gated netlist
SYNTHESIZE_UNGATED = SYNTH_CLOCK_GATING=off $(SYNTHESIZE)
EQUIV_GATES_JOB = tools/equiv_r2.yaml.in

# The proof refuses inputs in its own folder and any path through a link, so it runs in the
# resolved folder with its inputs in in/. It exits 0 for equal, 1 for different and 2 when
# the budget ends without an answer.
EQUIV_PROVE = eqcheck --config job.yaml
EQUIV_SUMMARY = grep -h -E "Verdict|diagnosis: suspect"
EQUIV_EQUAL = 0
EQUIV_DIFFERENT = 1

# simulation, in four states with one seed
SIMULATE = poppy sim --threads $(TOOL_THREADS) --seed 1

# $(call simulate_rtl,TOP,FILES)
simulate_rtl = $(SIMULATE) --top $(1) -G EQ_TAPS=$(EQ_TAPS) -nospecify $(2)

# Every flop's outputs move 0.1 ns after its clock edge, so that a flop behind a clock gate,
# whose edge comes later in zero delay, still takes the value from before the edge.
# $(call simulate_netlist,TOP,FILES)
simulate_netlist = $(SIMULATE) --top $(1) +define+NETLIST -sdf $(1).dut=tests/netlist/flop_delay.sdf \
  +notimingchecks $(2)

# Random start state of every register of the block, drawn from seed $(1). The block's
# assertions are left out, because at the first core edge the reset stage still holds its
# random value, and they fire there on state that the reset clears one edge later.
random_start = --two-state=random:$(1) --two-state-module lestes_orx --two-state-no-assert
