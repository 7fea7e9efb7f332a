# Signals that the patch changes where synthesis spreads them over many register inputs:
# name :: value in release 1.0 :: value after the patch :: script that drives it, where
# the new driver is written out by hand. R("name") is a register output.
sweep_start :: (~R("u_restart.stream_run") & (R("u_sequencer.in_dwell") | R("u_sequencer.sw_settle")) & (R("u_cfg_regs.acquire") | R("u_aligner.u_sweep.running"))) | (R("u_state_store.load") & R("u_state_store.load_sweep")) :: (~R("u_restart.stream_run") & (R("u_sequencer.in_dwell") | R("u_sequencer.sw_settle")) & ~(R("u_sequencer.swap_start") | R("u_state_store.state[0]") | R("u_state_store.state[1]") | R("u_state_store.state[2]") | R("u_state_store.load")) & (R("u_cfg_regs.acquire") | R("u_aligner.u_sweep.running"))) | (R("u_state_store.load") & R("u_state_store.load_sweep")) :: eco/eco1_start.tcl
