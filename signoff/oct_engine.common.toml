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

# Each chain leaves through a lockup latch that opens half a period after the
# edge, so the boundary between two segments is split 35% to scan_out and 65% to
# scan_in, 3.5 ns and 6.5 ns in shift mode.
[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 35.0]

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 65.0]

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

# Each chain ends in a lockup latch, transparent while its clock is low.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of the scan chains, so that the next segment's hold does not rest on clock skew"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_settings.ack", "u_ring.u_settings.need", "u_ring.u_settings.request", "u_ring.u_snapshot.ack", "u_ring.u_snapshot.pending"]
reason = "request and acknowledge of the settings and snapshot handshakes, each through a two-flop bit_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stages"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through the two flops of u_core_reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stages"]
modes = ["func"]
reason = "the ring reset asserts asynchronously and is released through the two flops of u_ring_reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_settings.hold"]
to = ["u_ring.u_settings.word"]
reason = "the settings word is held from the request until the acknowledge, and the core loads it only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_snapshot.holding"]
to = ["u_ring.u_snapshot.status"]
reason = "the snapshot is held from its capture until the next request, and the ring side loads it only when the synchronized acknowledge arrives"
