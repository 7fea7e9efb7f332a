# Lestes-ORX release 3.0 functional mode

# clocks
create_clock -name clk_core -period 6.510 [get_ports clk_core]
create_clock -name clk_ref -period 8.138 [get_ports clk_ref]
create_clock -name clk_obs -period 8.138 [get_ports clk_obs]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]

# Scan is held off in functional operation, so only the data inputs of the scan flops are timed.
set_case_analysis 0 [get_ports scan_en]
# Clock gates gate normally in functional operation.
set_case_analysis 0 [get_ports test_mode]

set scan_input_max 2.0
set scan_output_max 2.0
source constraints/r3/common.sdc
