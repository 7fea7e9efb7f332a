# Lestes-ORX release 3.0 constraints shared by every mode

# margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_max_fanout 8 [current_design]

# drive and load at the boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers, which the sign-off helper
# turns into a reference pin once the clock tree exists.
source /opt/signoff/sdc.tcl

# clk_ref: reference bus from the DFE
set ref_inputs [get_ports {ref_data[*] ref_valid[*]}]
set_input_delay {*}[at_mean_arrival clk_ref] -max 3.7 $ref_inputs
set_input_delay {*}[at_mean_arrival clk_ref] -min 0.3 $ref_inputs

# clk_obs: observation from the feedback ADC
set obs_inputs [get_ports {obs_data[*] obs_valid}]
set_input_delay {*}[at_mean_arrival clk_obs] -max 4.1 $obs_inputs
set_input_delay {*}[at_mean_arrival clk_obs] -min 0.0 $obs_inputs

# clk_core: capture port
set_input_delay {*}[at_mean_arrival clk_core] -max 3.3 [get_ports cap_ready]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports cap_ready]
set cap_outputs [get_ports {cap_data[*] cap_valid}]
set_output_delay {*}[at_mean_arrival clk_core] -max 3.3 $cap_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $cap_outputs

# clk_core: RF switch driver
set sw_outputs [get_ports {sw_chain[*] sw_settle}]
set_output_delay {*}[at_mean_arrival clk_core] -max 2.9 $sw_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $sw_outputs

# clk_cfg: register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}[at_mean_arrival clk_cfg] -max 16.0 $cfg_inputs
set_input_delay {*}[at_mean_arrival clk_cfg] -min 0.0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}[at_mean_arrival clk_cfg] -max 16.0 $cfg_outputs
set_output_delay {*}[at_mean_arrival clk_cfg] -min 0.0 $cfg_outputs

# scan chains, each on its own domain's clock
foreach {chain clock} {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_ref 6 clk_obs 7 clk_cfg} {
  set_input_delay {*}[at_mean_arrival $clock] -max $scan_input_max [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}[at_mean_arrival $clock] -max $scan_output_max [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# resets
# Each reset counts from its own domain's clock only so that its synchronizer input is an
# endpoint. The bound below replaces the cycle check.
foreach {reset clock} {rst_core_n clk_core rst_ref_n clk_ref rst_obs_n clk_obs rst_cfg_n clk_cfg} {
  set_input_delay {*}[at_mean_arrival $clock] 0.0 [get_ports $reset]
}
set reset_inputs [get_ports {rst_core_n rst_ref_n rst_obs_n rst_cfg_n}]
# The resets are asynchronous and enter through a reset synchronizer, so only their wire is bounded.
set_max_delay 7.0 -ignore_clock_latency -from $reset_inputs
# A reset synchronizer has no hold requirement against an asynchronous source.
set_false_path -hold -from $reset_inputs

# clock crossings
# A Gray-coded state or count can step on consecutive clk_core edges, so every crossing is
# bounded by one core period less the skew of the launching registers (0.6 ns), of the
# first stages (0.6 ns) and a sampling aperture (0.1 ns). The bits of one code are then
# never seen a whole step apart.
set crossing_max 5.2
foreach {launch capture} {clk_core clk_ref clk_ref clk_core clk_core clk_obs clk_obs clk_core clk_core clk_cfg clk_cfg clk_core} {
  # Every crossing ends in a synchronizer or a handshake, so the bound only keeps the wire short.
  set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # The clocks are asynchronous, so hold has no meaning across a crossing.
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
