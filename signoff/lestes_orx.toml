# Lestes-ORX sign-off configuration; the limits are the specification's
include = ["signoff/lestes_orx.limits.toml", "signoff/lestes_orx.feed.toml"]
design = "design.json"

[files]
synth = "build/synth/lestes_orx.v"
def = "build/eco/lestes_orx.def"
gds = "build/final/lestes_orx.gds"

# The extra rules of the kit's deck run at a release, as they do for every block of this size.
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
