include = ["signoff/malvern_dvc.limits.toml", "signoff/malvern_dvc.sources.toml",
    "signoff/malvern_dvc.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
