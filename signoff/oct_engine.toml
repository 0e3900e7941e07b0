include = "signoff/oct_engine.limits.toml"
design = "designs/oct_engine.json"

[files]
synth = "build/oct_engine/1_synth.v"
odb = "build/oct_engine/6_final.odb"
gds = "build/oct_engine/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/oct_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oct_engine.sdc"]

# PORT BUDGETS
# Derived from the top's timing in the plan, section Engine port budgets.
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "oc_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# MACROS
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
