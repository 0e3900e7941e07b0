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

# Each spine segment of a chain ends in a lockup latch, transparent while its
# clock is low.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of the spine's scan segments, so that the engines' hold does not rest on the skew between the two levels' trees"

# IR DROP
# One feed point a rail in each 50 um square of the outline, the VSS points 25
# um north-east of the VDD points, on the M9 strap of the rail nearest the
# point, as the Oland-OCT integration notes, section Power, assume the chip's
# bumps.
[power]
sources.VDD = [
  ["M9", 26.68, 25], ["M9", 69.88, 25], ["M9", 134.68, 25], ["M9", 156.28, 25],
  ["M9", 26.68, 75], ["M9", 69.88, 75], ["M9", 134.68, 75], ["M9", 156.28, 75],
  ["M9", 26.68, 125], ["M9", 69.88, 125], ["M9", 134.68, 125], ["M9", 156.28, 125],
  ["M9", 26.68, 175], ["M9", 69.88, 175], ["M9", 134.68, 175], ["M9", 156.28, 175],
  ["M9", 26.68, 225], ["M9", 69.88, 225], ["M9", 134.68, 225], ["M9", 156.28, 225],
  ["M9", 26.68, 275], ["M9", 69.88, 275], ["M9", 134.68, 275], ["M9", 156.28, 275],
  ["M9", 26.68, 325], ["M9", 69.88, 325], ["M9", 134.68, 325], ["M9", 156.28, 325],
  ["M9", 26.68, 375], ["M9", 69.88, 375], ["M9", 134.68, 375], ["M9", 156.28, 375],
  ["M9", 26.68, 425], ["M9", 69.88, 425], ["M9", 134.68, 425], ["M9", 156.28, 425],
  ["M9", 26.68, 475], ["M9", 69.88, 475], ["M9", 134.68, 475], ["M9", 156.28, 475],
  ["M9", 26.68, 525], ["M9", 69.88, 525], ["M9", 134.68, 525], ["M9", 156.28, 525],
  ["M9", 26.68, 575], ["M9", 69.88, 575], ["M9", 134.68, 575], ["M9", 156.28, 575]
]
sources.VSS = [
  ["M9", 46.28, 50], ["M9", 89.48, 50], ["M9", 154.28, 50],
  ["M9", 46.28, 100], ["M9", 89.48, 100], ["M9", 154.28, 100],
  ["M9", 46.28, 150], ["M9", 89.48, 150], ["M9", 154.28, 150],
  ["M9", 46.28, 200], ["M9", 89.48, 200], ["M9", 154.28, 200],
  ["M9", 46.28, 250], ["M9", 89.48, 250], ["M9", 154.28, 250],
  ["M9", 46.28, 300], ["M9", 89.48, 300], ["M9", 154.28, 300],
  ["M9", 46.28, 350], ["M9", 89.48, 350], ["M9", 154.28, 350],
  ["M9", 46.28, 400], ["M9", 89.48, 400], ["M9", 154.28, 400],
  ["M9", 46.28, 450], ["M9", 89.48, 450], ["M9", 154.28, 450],
  ["M9", 46.28, 500], ["M9", 89.48, 500], ["M9", 154.28, 500],
  ["M9", 46.28, 550], ["M9", 89.48, 550], ["M9", 154.28, 550]
]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_settings_link.ack", "u_registers.u_settings_link.need", "u_registers.u_settings_link.request", "u_registers.u_snapshot_link.ack", "u_registers.u_snapshot_link.pending"]
reason = "request and acknowledge of the settings and snapshot handshakes, each through a two-flop bit_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stages"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through the two flops of u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stages"]
modes = ["func"]
reason = "the ring reset asserts asynchronously and is released through the two flops of u_ring_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_settings_link.hold"]
to = ["u_registers.u_settings_link.word"]
reason = "the settings word is held from the request until the acknowledge, and the core loads it only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_snapshot_link.holding"]
to = ["u_registers.u_snapshot_link.status"]
reason = "the snapshot is held from its capture until the next request, and the ring side loads it only when the synchronized acknowledge arrives"
