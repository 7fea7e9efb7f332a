# Lestes-ORX release 3.0 scan shift mode

# clocks, every one at the tester's 25 MHz
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ref -period 40.0 [get_ports clk_ref]
create_clock -name clk_obs -period 40.0 [get_ports clk_obs]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]

# Shift selects the scan input of every scan flop, so only the chains are timed into flops.
set_case_analysis 1 [get_ports scan_en]
# Shift with test mode opens every clock gate, so gated registers shift too.
set_case_analysis 1 [get_ports test_mode]

set scan_input_max 10.0
set scan_output_max 10.0
source constraints/r3/common.sdc
