include = "signoff/oland_oct.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/oland_oct/1_synth.v"
odb = "build/oland_oct/6_final.odb"
gds = "build/oland_oct/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/oland_oct.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oland_oct.sdc"]

# HARDENED ENGINE AND ITS MEMORIES
[[macro]]
name = "oct_engine"
lef = "build/oct_engine/oct_engine.lef"
gds = "build/oct_engine/6_final.gds"
lib = { slow = "build/oct_engine/oct_engine_slow.lib", fast = "build/oct_engine/oct_engine_fast.lib", typical = "build/oct_engine/oct_engine_typical.lib" }

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplanning, and the chains are stitched after placement"
