# Netlist edits of ECO 2 on the routed database of release 1.1, written out by hand.
# Nets and instances are named as in the database's netlist; the comments give the
# value that each start net carries, in the names of the RTL. The check of the edits
# (make eco2-edits) applies this script to the start netlist and compares every
# register input with a synthesis of the twice-patched RTL; the equivalence check
# proves the netlist that the ECO stage writes.
#
# Start nets used here:
#   net5157   rst, the synchronized core reset, near the register port
#   net5035   !rst, there too
#   net1428   !rst_cfg, the synchronized host-side reset
#   _005997_  !(core_state == BUSY && access_done)
#   _013156_  the term whose inverses hold read_hold (BUSY && access_done || rst)
#   _013508_  the term that holds the other bits of read_hold, !rst && !(BUSY && access_done)
#   net4897   rst, there too
#   _005876_  !core_state_sync[0]
#   _006477_  !command_req
#   _005996_  !(set || clear) of cfg_ack, which also steers cfg_rdata
#   _014105_  rst_cfg || waiting && core_state_sync == ACK, which clears waiting
#   _019273_  !(restart && in_sequence && (acquire || running)), the sweep's restart start
#   _010637_  !(load && load_sweep), its load start
#   _004475_, net8945 to net8950, net1638, delay_out[20]  delay_out[23:16] where the
#             restart and update term of delay_x_next takes them (_004376_ is !delay_out[22])

# Register port, core side. The read data keeps its value through a core reset: the
# load term BUSY && access_done && !rst takes the place of the reset term in the
# enables that hold the register.
eco_split _013156_ eco2_net_read_hold_old
eco_gate eco2_read_load sg13g2_nor2_1 {A _005997_ B net5157 Y _013156_}
eco_split _013508_ eco2_net_read_hold_old2
eco_gate eco2_read_keep sg13g2_or2_1 {A _005997_ B net4897 X _013508_}

# The request synchronizer loses its reset.
eco_connect {u_cfg_port.u_req_sync.stage1$_SDFF_PP0_} D u_cfg_port.command_req
eco_connect {u_cfg_port.u_req_sync.stage2$_SDFF_PP0_} D u_cfg_port.u_req_sync.stage1

# core_state[1]: in reset it is kept only from BUSY (to IDLE), so ACK, IDLE and CLEAR
# go to CLEAR; out of reset BUSY keeps it until access_done, and CLEAR leaves for IDLE
# only with the request low. core_state[0] is unchanged.
eco_gate eco2_busy_stay sg13g2_nand2_1 {A net5035 B u_cfg_regs.access_done Y eco2_net_busy_stay}
eco_gate eco2_state1_busy sg13g2_and2_1 {A u_cfg_port.core_state[1] B eco2_net_busy_stay X eco2_net_state1_busy}
eco_gate eco2_idle_go sg13g2_nor2b_1 {A u_cfg_port.core_state[1] B_N u_cfg_port.u_req_sync.stage2 Y eco2_net_idle_go}
eco_gate eco2_state1_idle sg13g2_nor2_1 {A net5157 B eco2_net_idle_go Y eco2_net_state1_idle}
eco_gate eco2_state1_next sg13g2_mux2_1 {A0 eco2_net_state1_idle A1 eco2_net_state1_busy S u_cfg_port.core_state[0] X eco2_net_state1_next}
eco_connect {u_cfg_port.core_state[1]$_SDFFE_PP1P_} D eco2_net_state1_next

# Register port, host side. A waiting host side that sees CLEAR withdraws its request
# (command_req clears on waiting && !core_state_sync[1]), and once it sees IDLE with
# the request withdrawn it acknowledges the dropped access: waiting clears and cfg_ack
# rises, with cfg_rdata left at 0.
eco_gate eco2_waiting_n sg13g2_inv_1 {A u_cfg_port.waiting Y eco2_net_waiting_n}
eco_gate eco2_command_clear sg13g2_o21ai_1 {A1 u_cfg_port.u_state_sync.stage2[1] A2 eco2_net_waiting_n B1 net1428 Y eco2_net_command_clear}
eco_connect _074284_ A2 eco2_net_command_clear
eco_gate eco2_dropped_n sg13g2_nand4_1 {A u_cfg_port.waiting B _006477_ C u_cfg_port.u_state_sync.stage2[1] D _005876_ Y eco2_net_dropped_n}
eco_gate eco2_dropped sg13g2_inv_1 {A eco2_net_dropped_n Y eco2_net_dropped}
eco_gate eco2_waiting_clear sg13g2_or2_1 {A _014105_ B eco2_net_dropped X eco2_net_waiting_clear}
eco_connect _074255_ A eco2_net_waiting_clear
eco_gate eco2_ack_idle sg13g2_and2_1 {A _005996_ B eco2_net_dropped_n X eco2_net_ack_idle}
eco_connect _065785_ B_N eco2_net_ack_idle

# Write counts that come apart. gap = obs_wcount[4:0] - ref_wcount[4:0] by a borrow
# chain (borrow into bit i + 1 is ref[i] where the bits differ, else the borrow into
# bit i), and the streams are apart when gap[4] and gap[3] differ. The counts are taken through buffers of their own, because they also form the
# pairs on the core's longest paths.
eco_gate eco2_obs_count0 sg13g2_buf_1 {A u_obs_fifo.write_count[0] X eco2_net_obs_count0}
eco_gate eco2_obs_count1 sg13g2_buf_1 {A u_obs_fifo.write_count[1] X eco2_net_obs_count1}
eco_gate eco2_obs_count2 sg13g2_buf_1 {A u_obs_fifo.write_count[2] X eco2_net_obs_count2}
eco_gate eco2_obs_count3 sg13g2_buf_1 {A u_obs_fifo.write_count[3] X eco2_net_obs_count3}
eco_gate eco2_obs_count4 sg13g2_buf_1 {A u_obs_fifo.write_count[4] X eco2_net_obs_count4}
eco_gate eco2_ref_count0 sg13g2_buf_1 {A u_ref_delay.ref_wcount[0] X eco2_net_ref_count0}
eco_gate eco2_ref_count1 sg13g2_buf_1 {A u_ref_delay.ref_wcount[1] X eco2_net_ref_count1}
eco_gate eco2_ref_count2 sg13g2_buf_1 {A u_ref_delay.ref_wcount[2] X eco2_net_ref_count2}
eco_gate eco2_ref_count3 sg13g2_buf_1 {A u_ref_delay.ref_wcount[3] X eco2_net_ref_count3}
eco_gate eco2_ref_count4 sg13g2_buf_1 {A u_ref_delay.ref_wcount[4] X eco2_net_ref_count4}

eco_gate eco2_gap_differ1 sg13g2_xor2_1 {A eco2_net_obs_count1 B eco2_net_ref_count1 X eco2_net_gap_differ1}
eco_gate eco2_gap_differ2 sg13g2_xor2_1 {A eco2_net_obs_count2 B eco2_net_ref_count2 X eco2_net_gap_differ2}
eco_gate eco2_gap_differ3 sg13g2_xor2_1 {A eco2_net_obs_count3 B eco2_net_ref_count3 X eco2_net_gap_differ3}
eco_gate eco2_gap_differ4 sg13g2_xor2_1 {A eco2_net_obs_count4 B eco2_net_ref_count4 X eco2_net_gap_differ4}
eco_gate eco2_gap_borrow1 sg13g2_nor2b_1 {A eco2_net_obs_count0 B_N eco2_net_ref_count0 Y eco2_net_gap_borrow1}
eco_gate eco2_gap_borrow2 sg13g2_mux2_1 {A0 eco2_net_gap_borrow1 A1 eco2_net_ref_count1 S eco2_net_gap_differ1 X eco2_net_gap_borrow2}
eco_gate eco2_gap_borrow3 sg13g2_mux2_1 {A0 eco2_net_gap_borrow2 A1 eco2_net_ref_count2 S eco2_net_gap_differ2 X eco2_net_gap_borrow3}
eco_gate eco2_gap_borrow4 sg13g2_mux2_1 {A0 eco2_net_gap_borrow3 A1 eco2_net_ref_count3 S eco2_net_gap_differ3 X eco2_net_gap_borrow4}
eco_gate eco2_gap3 sg13g2_xor2_1 {A eco2_net_gap_differ3 B eco2_net_gap_borrow3 X eco2_net_gap3}
eco_gate eco2_gap4 sg13g2_xor2_1 {A eco2_net_gap_differ4 B eco2_net_gap_borrow4 X eco2_net_gap4}
eco_gate eco2_streams_apart sg13g2_xor2_1 {A eco2_net_gap3 B eco2_net_gap4 X eco2_net_streams_apart}

# The restart begin term takes the streams coming apart beside the write sides'
# requests, in hold, stream_run and restarted alike.
eco_gate eco2_restart_request sg13g2_or2_1 {A u_restart.u_side_sync.stage2[1] B eco2_net_streams_apart X eco2_net_restart_request}
eco_connect _065788_ A1 eco2_net_restart_request

# A sweep that starts in a restart's last cycle: the restart term of delay_x_next
# takes D = 2 with the tracker, so delay_out[23:16] is forced to 2 where that term
# takes it. With no restart a sweep starts only at a load, which that term then
# does not select. !sweep_start is decoded again from the two terms of the start
# gate, because that gate lies on the core's longest paths and takes no more load.
eco_gate eco2_sweep_start_copy sg13g2_and2_1 {A _019273_ B _010637_ X eco2_net_sweep_start_copy}
eco_gate eco2_sweep_start_n sg13g2_buf_2 {A eco2_net_sweep_start_copy X eco2_net_sweep_start_n}
eco_gate eco2_restart_delay16 sg13g2_and2_1 {A _004475_ B eco2_net_sweep_start_n X eco2_net_restart_delay16}
eco_connect _092064_ B1 eco2_net_restart_delay16
eco_gate eco2_restart_delay17 sg13g2_nand2b_1 {A_N net8945 B eco2_net_sweep_start_n Y eco2_net_restart_delay17}
eco_connect _092173_ B1 eco2_net_restart_delay17
eco_gate eco2_restart_delay18 sg13g2_and2_1 {A net8946 B eco2_net_sweep_start_n X eco2_net_restart_delay18}
eco_connect _092069_ B1 eco2_net_restart_delay18
eco_gate eco2_restart_delay19 sg13g2_and2_1 {A net8947 B eco2_net_sweep_start_n X eco2_net_restart_delay19}
eco_connect _092070_ A2 eco2_net_restart_delay19
eco_gate eco2_restart_delay20 sg13g2_and2_1 {A u_aligner.u_tracker.delay_out[20] B eco2_net_sweep_start_n X eco2_net_restart_delay20}
eco_connect _092113_ A2 eco2_net_restart_delay20
eco_gate eco2_restart_delay21 sg13g2_and2_1 {A net1638 B eco2_net_sweep_start_n X eco2_net_restart_delay21}
eco_connect _092078_ B1 eco2_net_restart_delay21
eco_gate eco2_restart_delay22_n sg13g2_nand2_1 {A u_aligner.u_tracker.delay_out[22] B eco2_net_sweep_start_n Y eco2_net_restart_delay22_n}
eco_connect _096586_ A1 eco2_net_restart_delay22_n
eco_gate eco2_restart_delay23 sg13g2_and2_1 {A net8950 B eco2_net_sweep_start_n X eco2_net_restart_delay23}
eco_connect _092072_ A2 eco2_net_restart_delay23
