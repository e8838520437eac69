include = "signoff/halite_fcmp.limits.toml"
design = "designs/halite_fcmp.json"
patience = 4

[files]
synth = "build/halite_fcmp/synth.v"
odb = "build/halite_fcmp/final.odb"
gds = "build/halite_fcmp/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and scan_mode at 0"

# Resets are released on their own clock by the chip's reset controller
[[timing.port]]
name = "rst_*"
input_ns = [0.0, 2.9]

# Scan ports carry a pixel-stream budget in func, where the chains are idle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# The tester's budget on every port while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
