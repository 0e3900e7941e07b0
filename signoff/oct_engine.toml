include = ["signoff/oct_engine.limits.toml", "signoff/oct_engine.common.toml"]
design = "designs/oct_engine.json"

[files]
synth = "build/oct_engine/1_synth.v"
odb = "build/oct_engine/6_final.odb"
gds = "build/oct_engine/6_final.gds"
