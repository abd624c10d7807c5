# Malvern-DVC C8 revision B: IRQ_ENABLE's bank masks and the new ID, made in the metal layers from
# spare cells on release 1.1's rebuilt database (make VARIANT=c8 rev-b)
include = ["signoff/malvern_dvc_c8.limits.toml", "signoff/malvern_dvc_c8.sources.toml",
    "signoff/malvern_dvc.common.toml"]
name = "malvern_dvc_c8b"
design = "design_c8b.json"

# The patched RTL's synthesis is the reference for equivalence; it is never laid out
[files]
synth = "build/c8b/synth/synth.v"
odb = "build/c8b/flow/final.odb"
gds = "build/c8b/flow/final.gds"

# Release 1.1 as the committed flow rebuilds it; its GDS is compared with run r15's own by
# make VARIANT=c8 check-gds-layers
[frozen]
start = "build/c8/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["TopMetal1"]

[[corner]]
name = "slow_1p08V_125C"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

# A metal-only change: every cell of release 1.1 where it was, and no cell more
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
