# Malvern-DVC C8, the eight-channel derivative, on the updated kit
include = ["signoff/malvern_dvc_c8.limits.toml", "signoff/malvern_dvc_c8.sources.toml",
    "signoff/malvern_dvc.common.toml"]
design = "design_c8.json"

[files]
synth = "build/c8/flow/synth.v"
odb = "build/c8/flow/final.odb"
gds = "build/c8/flow/final.gds"

# Extraction rules of the kit update (make kit-update)
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

# Outline fixed at the first full pass (run r14): 52% starting utilization in a 4:1 core,
# die 4367.04 x 1096.20 um
[[goal]]
figure = "die_area_um2"
min = 4786400
max = 4787900
