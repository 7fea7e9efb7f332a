# Netlist edits of ECO 1 on the routed database of release 1.0, written out by hand.
# Nets and instances are named as in the database's netlist; the comments give the
# value that each start net carries, in the names of the RTL. The check of the edits
# (make eco1-edits) applies this script to the start netlist and compares every
# register input with a synthesis of the patched RTL; the equivalence check proves
# the netlist that the ECO stage writes.
#
# Start nets used here:
#   _003344_  state == FINISH && reads_done (state store)
#   _003345_  its complement, which feeds load and dwell_chain
#   _019086_  the term that takes state[2] low (state store's next state)
#   _014110_  !(stream_run && (ref_request_sync || obs_request_sync)), restart begin
#   _006170_  !(releasing && !ref_ack_sync && !obs_ack_sync), restart end
#   _001071_  rst, the synchronized core reset
#   _019272_  restart && in_sequence, the sweep's restart term
#   _070951_  the gate that takes the restart term into the sweep's start term
#   _071245_  the gate that takes the restart term into the residual's clear

# Load and restart. load_next = state == FINISH && reads_done && !restarted takes the
# place of FINISH && reads_done in load, load_sweep and dwell_chain; the override of
# the taps keeps the old term, as in the RTL.
eco_gate eco1_load_next sg13g2_nor2b_1 {A u_restart.restarted B_N _003344_ Y eco1_net_load_next}
eco_undrive _003345_
eco_gate eco1_load_wait sg13g2_nand2b_1 {A_N u_restart.restarted B _003344_ Y _003345_}
eco_connect _061870_ B2 eco1_net_load_next
eco_connect _061872_ B2 eco1_net_load_next
eco_connect _061934_ A eco1_net_load_next

# The state stays at FINISH while a restart runs: state[2] is kept high then.
eco_gate eco1_finish_wait sg13g2_nand2_1 {A _003344_ B u_restart.restarted Y eco1_net_finish_wait}
eco_gate eco1_state2_leave sg13g2_and2_1 {A _019086_ B eco1_net_finish_wait X eco1_net_state2_leave}
eco_connect _070765_ B eco1_net_state2_leave

# A restart waits one cycle for a load that is due: its begin term is held off by
# load_next, in hold, stream_run and restarted alike.
eco_split _014110_ eco1_net_restart_begin_n
eco_gate eco1_restart_wait sg13g2_or2_1 {A eco1_net_restart_begin_n B eco1_net_load_next X _014110_}

# restarted is high for the whole restart: set at its begin, kept until both write
# sides run again, cleared by the core reset.
eco_gate eco1_restarted_keep sg13g2_nand2_1 {A u_restart.restarted B _006170_ Y eco1_net_restarted_keep_n}
eco_gate eco1_restarted_next sg13g2_a21oi_1 {A1 _014110_ A2 eco1_net_restarted_keep_n B1 _001071_ Y eco1_net_restarted_next}
eco_connect {u_restart.restarted$_SDFF_PP0_} D eco1_net_restarted_next

# The sweep starts again in a restart only outside a swap: in_sequence becomes
# (adapt_allow || blanking) && !swapping, with swapping = swap_start || swap_busy and
# swap_busy = state != IDLE || load. The swap term is decoded anew from the register
# outputs, since the state store's own decode is five gates deep, and gates the
# restart term where the start term and the residual's clear take it.
eco_gate eco1_state_idle sg13g2_nor3_1 {A u_state_store.state[0] B u_state_store.state[1] C u_state_store.state[2] Y eco1_net_state_idle}
eco_gate eco1_swap_quiet sg13g2_nor2_1 {A u_sequencer.swap_start B u_state_store.load Y eco1_net_swap_quiet}
eco_gate eco1_sweep_restart sg13g2_and3_1 {A _019272_ B eco1_net_state_idle C eco1_net_swap_quiet X eco1_net_restart_in_sequence}
eco_connect _070951_ B1 eco1_net_restart_in_sequence
eco_connect _071245_ C eco1_net_restart_in_sequence
