include = "signoff/malvern_dvc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and chain stitching are added by the flow after synthesis"
