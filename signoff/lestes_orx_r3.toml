# Lestes-ORX release 3.0, release 2.1's function laid out again for a 153.6 MHz core
# clock on release 2.0's outline and boundary; the limits are the specification's
name = "lestes_orx-r3"
include = ["signoff/lestes_orx.limits.toml", "signoff/lestes_orx_r2.feed.toml"]
design = "design.json"

[files]
synth = "build/r3/build/synth/lestes_orx.v"
def = "build/r3/build/eco/lestes_orx.def"
gds = "build/r3/build/final/lestes_orx.gds"

# Goals of release 3.0, set before its first sign-off run. Power: only release 2.0's clock
# tree (5.92 mW) and the clock pins of its 500 ungated registers (about 2.5 mW) follow
# clk_core, while the macros, the logic and the gated registers follow the sample rate,
# so 2.0's 27.15 mW becomes about 28.1 mW at 153.6 MHz, plus about 4% for sizing. Cell
# area: 2.0's 922,840 um2 plus 5%, spare cells included. Period: the period that the
# layout achieves at the slow corner in func, at most the 6.510 ns of 153.6 MHz.
[[goal]]
figure = "power_mw"
max = 29.5

[[goal]]
figure = "cell_area_um2"
max = 969000

[[goal]]
figure = "achieved_period_ns"
value = "period_ns - setup_slack_func_slow_1p08V_125C_ns"
max = 6.510

# clk_core at 153.6 MHz, 1.25 times the sample clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.510
uncertainty_ns = [0.05, 0.22]

# Power is taken over the sustained workload alone, the bench's first run, as for
# release 2.0.
[power]
workload = "test=workload,seed=1"

# Release 2.0's boundary: ports, pin shapes, pin order and outline, so that the chip
# takes 3.0 in its place. Cells, clock tree and wiring are new.
[frozen]
start = "build/r2/build/eco/lestes_orx.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Sign-off leaves the kit's extra DRC rules out of every run of a block over 10,000 cells,
# a release included. They are run on their own with a copy of this file that sets them on
# (make extra-drc).
[decks]
extra_rules = false

# modes
[[mode]]
name = "func"
sdc = ["constraints/r3/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/r3/shift.sdc"]

# The layout is made with the kit's own technology and cell LEFs.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# scan ports in both modes, on the chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# functional budgets held in shift too, since the SDC keeps them
[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.3, 3.7]

[[timing.port]]
name = "obs_*"
modes = ["shift"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = "cap_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "sw_*"
modes = ["shift"]
output_ns = [0.0, 2.9]

# every input driven by a buf_4, every output loaded with 20 fF
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

# Clock-domain crossings. Each reset port enters through its own reset synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ref_n", "rst_obs_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released through a two-stage reset synchronizer in its own domain"

# Held data, sampled only after its request has crossed through a synchronizer.
[[crossing]]
scheme = "qualified"
from = ["u_sequencer.switch_index", "u_sequencer.sw_chain"]
to = ["u_ref_delay.u_select.pending_index", "u_ref_delay.u_select.pending_chain"]
reason = "chain and switch index are held from the switch until the acknowledge, and the reference side takes them when select_req arrives through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.command_we", "u_cfg_port.command_addr", "u_cfg_port.command_wdata", "u_cfg_port.read_hold"]
reason = "the four-phase register port holds command and read data stable while the request or acknowledge crosses through its synchronizer"

# Gray-coded counts and level handshakes, each bit into its own two-stage synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.command_req", "u_cfg_port.core_state", "u_obs_fifo.u_restart.ack", "u_obs_fifo.u_restart.request", "u_obs_fifo.u_restart.write_count_gray", "u_ref_delay.u_restart.ack", "u_ref_delay.u_restart.request", "u_ref_delay.u_restart.write_count_gray", "u_ref_delay.u_select.select_ack", "u_restart.hold", "u_rst_obs.stages", "u_rst_ref.stages", "u_sequencer.select_req", "u_sequencer.sw_chain"]
reason = "write counts are Gray-coded so one bit moves at a time; requests, acknowledges and the restart hold are levels of a four-phase handshake; a write side's reset is a level that the core reads beside its acknowledge; the chain level is read only while the reference side waits in a restart, when it does not change"
