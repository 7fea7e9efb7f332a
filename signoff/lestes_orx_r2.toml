# Lestes-ORX release 2.0, the function of release 1.2 laid out again for power on the same
# outline; the limits are the specification's
name = "lestes_orx-r2"
include = ["signoff/lestes_orx.limits.toml", "signoff/lestes_orx_r2.feed.toml"]
design = "releases/2.0/design.json"

[files]
synth = "build/r2/build/synth/lestes_orx.v"
def = "build/r2/build/eco/lestes_orx.def"
gds = "build/r2/build/final/lestes_orx.gds"

# Goals of release 2.0, set before its first sign-off run: power over the sustained
# workload at least 10% below release 1.2's 38.1 mW, and nearer the power plan's estimate
# of about 28 mW; cell area at most 2% above release 1.2's 910,558 um2, spare cells
# included.
[[goal]]
figure = "power_mw"
max = 31.0

[[goal]]
figure = "cell_area_um2"
max = 929000

# Power is taken over the sustained workload alone, the bench's first run, as for
# releases 1.0 and 1.2.
[power]
workload = "test=workload,seed=1"

# The boundary of release 1.2: ports, pin shapes, pin order and outline. Cells, clock
# tree and wiring are new.
[frozen]
start = "build/eco2/final/lestes_orx.def"
keep = ["ports", "pins", "pin_order", "outline"]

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
