# Chip-side constraints at the ports of a top that holds one lestes_orx of release 3.0

# clocks
if {$mode eq "func"} {
  create_clock -name clk_core -period 6.510 [get_ports clk_core]
  create_clock -name clk_ref -period 8.138 [get_ports clk_ref]
  create_clock -name clk_obs -period 8.138 [get_ports clk_obs]
  create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
  set scan_max 2.0
} else {
  create_clock -name clk_core -period 40.0 [get_ports clk_core]
  create_clock -name clk_ref -period 40.0 [get_ports clk_ref]
  create_clock -name clk_obs -period 40.0 [get_ports clk_obs]
  create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
  set scan_max 10.0
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the block's registers. The top has no
# tree of its own here, so each delay is moved by the block's insertion, late for -max
# and early for -min, which the script sets in insertion(CLOCK,max) and (CLOCK,min).
proc budget_in {clock low high ports args} {
  set_input_delay -clock $clock -max [expr {$high + $::insertion($clock,max)}] {*}$args $ports
  set_input_delay -clock $clock -min [expr {$low + $::insertion($clock,min)}] {*}$args $ports
}
proc budget_out {clock low high ports} {
  set_output_delay -clock $clock -max [expr {$high - $::insertion($clock,min)}] $ports
  set_output_delay -clock $clock -min [expr {$low - $::insertion($clock,max)}] $ports
}

# reference, observation and capture on the north edge
budget_in clk_ref 0.3 3.7 [get_ports {ref_data[*] ref_valid[*]}]
budget_in clk_obs 0.0 4.1 [get_ports {obs_data[*] obs_valid}]
budget_in clk_core 0.0 3.3 [get_ports cap_ready]
budget_out clk_core 0.0 3.3 [get_ports {cap_data[*] cap_valid}]

# register port and switch driver on the west edge
budget_in clk_cfg 0.0 16.0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
budget_out clk_cfg 0.0 16.0 [get_ports {cfg_ack cfg_rdata[*]}]
budget_out clk_core 0.0 2.9 [get_ports {sw_chain[*] sw_settle}]

# scan chains
foreach {chain clock} {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_ref 6 clk_obs 7 clk_cfg} {
  budget_in $clock 0.0 $scan_max [get_ports "scan_in\[$chain\]"]
  budget_out $clock 0.0 $scan_max [get_ports "scan_out\[$chain\]"]
}

# Resets, released from a register of their own clock. The models carry the recovery and
# removal checks of each synchronizer as setup and hold, so a release is timed like data.
foreach {reset clock} {rst_core_n clk_core rst_ref_n clk_ref rst_obs_n clk_obs rst_cfg_n clk_cfg} {
  budget_in $clock 0.0 0.0 [get_ports $reset]
}

# scan enable and test mode, switched from each clock that they reach in shift
if {$mode eq "shift"} {
  foreach clock {clk_core clk_ref clk_obs clk_cfg} {
    budget_in $clock 0.0 0.0 [get_ports scan_en] -add_delay
  }
  budget_in clk_core 0.0 0.0 [get_ports test_mode]
}
