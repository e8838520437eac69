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
