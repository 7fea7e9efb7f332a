# Netlist edits of ECO 3 on the routed database of release 2.0, written out by hand.
# Every gate comes from spare cluster 39, 26 um from the register port's host side.
# Nets and instances are named as in the database's netlist; the comments give the
# value that each start net carries, in the names of the RTL.
#
# Start nets used here:
#   _002252_                  !(req_q && !waiting && !cfg_ack && core_state_sync == IDLE), the pass term
#   u_cfg_port.command_req    command_req
#   u_cfg_port.req_q          req_q
#   net6976                   cfg_req after its input buffer
#   net7382                   cfg_ack, which also starts the next flop of scan chain 7
#   clknet_leaf_9_clk_cfg     a clk_cfg leaf without a clock gate, 3 sinks
#   scan_en_buffer_0_257_net  scan_en, at its fanout limit of 8
#
# Instances used here:
#   _064041_                  and2 of the reset into req_q's D (cfg_req && !rst_cfg)
#   _064592_                  a21oi of command_req's next state, A1 the pass term
#   u_cfg_port.command_wdata[13]  the flop after cfg_ack on scan chain 7

# constant 1 for the flop's asynchronous reset, from an inverter of the cluster's low tie
eco_drive spare_39_inv0 Y eco3_net_high

# request_passed <= req_q && (request_passed || command_req)
eco_drive spare_39_flop0 Q eco3_net_request_passed
eco_connect spare_39_flop0 CLK clknet_leaf_9_clk_cfg
eco_connect spare_39_flop0 RESET_B eco3_net_high
eco_drive spare_39_oai21 Y eco3_net_record_n
eco_connect spare_39_oai21 A1 eco3_net_request_passed
eco_connect spare_39_oai21 A2 u_cfg_port.command_req
eco_connect spare_39_oai21 B1 u_cfg_port.req_q
eco_drive spare_39_inv1 Y eco3_net_record
eco_connect spare_39_inv1 A eco3_net_record_n
eco_connect spare_39_flop0 D eco3_net_record

# A pass with request_passed set leaves command_req low.
eco_drive spare_39_mux2 X eco3_net_pass_n
eco_connect spare_39_mux2 A0 _002252_
eco_connect spare_39_mux2 A1 eco3_net_high
eco_connect spare_39_mux2 S eco3_net_request_passed
eco_connect _064592_ A1 eco3_net_pass_n

# req_q without the host side's reset. Both inputs of the and2 take cfg_req, so that
# the pin's path keeps its delay and hold.
eco_connect _064041_ B net6976

# Scan: the new flop follows cfg_ack on chain 7. Its scan enable comes through the
# cluster's buffer, which takes one load off a scan_en buffer that is at its limit.
eco_drive spare_39_buf X eco3_net_scan_en
eco_connect spare_39_buf A scan_en_buffer_0_257_net
eco_connect {u_cfg_port.command_wdata[13]$_SDFFE_PP0P_} SCE eco3_net_scan_en
eco_connect spare_39_flop0 SCE eco3_net_scan_en
eco_connect spare_39_flop0 SCD net7382
eco_connect {u_cfg_port.command_wdata[13]$_SDFFE_PP0P_} SCD eco3_net_request_passed
