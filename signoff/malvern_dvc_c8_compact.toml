# Malvern-DVC C8 compact: revision B's netlist laid out afresh in at most 85% of C8's die area
include = ["signoff/malvern_dvc_c8_compact.limits.toml", "signoff/malvern_dvc_c8_compact.sources.toml",
    "signoff/malvern_dvc.common.toml"]
name = "malvern_dvc_c8_compact"
design = "design_c8b.json"

# Revision B's synthesis, which the first stage copies (make VARIANT=c8 rev-b-synth)
[files]
synth = "build/c8_compact/flow/synth.v"
odb = "build/c8_compact/flow/final.odb"
gds = "build/c8_compact/flow/final.gds"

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

# Outline fixed at the first full pass: 61.5% starting utilization in a 4:1 core of
# 4004.16 x 1001.70 um, die 4013.76 x 1009.26 um
[[goal]]
figure = "die_area_um2"
min = 4050200
max = 4051700
