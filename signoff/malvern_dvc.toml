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

# Port budgets in shift, where the limits give none: the functional figures, and 40% of the
# 40 ns shift period for the chain ends
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "epoch_strobe"
modes = ["shift"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
