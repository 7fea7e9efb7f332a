# Command lines of synthesis and layout, included by the Makefile

TOOL_THREADS ?= 4

# synthesis: netlist, SDC, EQ_TAPS, then the sources
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_SUMMARY = grep -E "FLOW-040"

# layout: one flow/ script a run, stopping at anything dropped or guessed
LAYOUT = laypnr -no_splash -threads $(TOOL_THREADS) --no-guess -exit tools/stage.tcl
run_stage = STAGE_SCRIPT=$(1) STAGE_CHECKS='$(2)' $(LAYOUT)
