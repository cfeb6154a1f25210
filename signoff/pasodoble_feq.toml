# Release 1.0: the frozen flow's database (make gds)
include = ["signoff/pasodoble_feq.limits.toml", "signoff/pasodoble_feq.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
