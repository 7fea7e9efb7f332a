# Lestes-ORX release 2.1, ECO 3 on the routed database of release 2.0: spare cells wired
# into the register port, metal only; the limits are the specification's
name = "lestes_orx-eco3"
include = ["signoff/lestes_orx.limits.toml", "signoff/lestes_orx_r2.feed.toml"]
design = "eco/lestes_orx_eco3.json"

[files]
synth = "build/eco3/tree/build/synth/lestes_orx.v"
def = "build/eco3/final/lestes_orx.def"
gds = "build/eco3/final/lestes_orx.gds"

# Goals of release 2.1, set before its first sign-off run: power at most 1% above
# release 2.0's 27.15 mW, cell area at most 2.0's 922,840 um2, since no cell is added,
# and no cell added, removed, moved or resized. The edits change the pins of 19 nets
# (17 once the review moved the record onto command_req); the bound on rerouted nets
# leaves room for about 11 neighbours that the router may move.
[[goal]]
figure = "power_mw"
max = 27.4

[[goal]]
figure = "cell_area_um2"
max = 922841

[[goal]]
figure = "nets_rerouted"
max = 30

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Power is taken over the sustained workload alone, the bench's first run, as for
# release 2.0.
[power]
workload = "test=workload,seed=1"

# Release 2.0's routed layout stays as it is below the wiring: the same cells in the
# same places, the boundary, the clock tree and the grid's layers. Metal5 and Via4 are
# not held: two of the nets that the edits change, cfg_req's and req_q's, ran on Metal5
# in release 2.0 and are routed again.
[frozen]
start = "build/r2/build/eco/lestes_orx.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["spare_39_flop0"]
reason = "the spare flop that carries the register port's request_passed joins the clk_cfg leaf clknet_leaf_9_clk_cfg"

# A held request that was passed is not passed again. The fault takes the record out of
# the pass, as in release 2.0, and the bench must fail.
[[fault]]
patch = "tests/faults/eco3_pass_again.patch"
needs = ["build/eco3/src/rtl/cfg_port.sv"]
fails = "bench"

# Sign-off leaves the kit's extra DRC rules out of every run of a block over 10,000 cells,
# a release included. They are run on their own with a copy of this file that sets them on
# (make extra-drc).
[decks]
extra_rules = false

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
from = ["u_cfg_port.command_req", "u_cfg_port.core_state", "u_obs_fifo.u_restart.ack", "u_obs_fifo.u_restart.request", "u_obs_fifo.u_restart.write_count_gray", "u_ref_delay.u_restart.ack", "u_ref_delay.u_restart.request", "u_ref_delay.u_restart.write_count_gray", "u_ref_delay.u_select.select_ack", "u_restart.hold", "u_sequencer.select_req", "u_sequencer.sw_chain"]
reason = "write counts are Gray-coded so one bit moves at a time; requests, acknowledges and the restart hold are levels of a four-phase handshake; the chain level is read only while the reference side waits in a restart, when it does not change"
