# Kit update ECO on the frozen database: the updated extraction rules at every corner
include = ["signoff/malvern_dvc.limits.toml", "signoff/malvern_dvc.sources.toml",
    "signoff/malvern_dvc.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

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

# Only sizes and buffers may change, and no cell of the start may move. The fillers and decap cells
# that new cells displace need no entry here: the check leaves physical-only cells out, and the ECO
# lists the ones it removed in removed_spacers.txt of its build folder.
[frozen]
start = "build/flow/final.odb"
keep = ["logic", "placement", "pins", "pin_order", "outline"]

# At most 5% of the 109970 instances of the start (fillers and decap aside) added, removed, resized or
# moved. The start is release 1.0's database as the graph rebuilds it (run r27 at eb03235 counted them);
# make check-kit-eco fails when the divisor is not the start's count.
[[goal]]
figure = "changed_instance_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / 109970.0"
max = 0.05
