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
hold = { scan_en = 0, test_mode = 0, "u_engine*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplanning, and the chains are stitched after placement through the spine and each engine; the RTL ties the engines' scan inputs low, and functional mode, with scan_en at 0, reads them nowhere"

# In functional mode each chain's output flop still toggles, and keeps half a
# period of its clock as output delay.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 50.0]

# Both loads of a packer beat write 1 to bit 0 of its keep, so synthesis keeps
# no register for it.
[[retimed]]
registers = ["u_merger.g_engine*.u_packer.beat_keep*0*"]
reason = "bit 0 of each packer's beat keep is loaded with 1 on both its header and payload beats, and synthesis replaces the register by a constant"

# Each spine segment of a chain ends in a lockup latch, transparent while its
# clock is low.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of the spine's scan segments, so that the engines' hold does not rest on the skew between the two levels' trees"

# IR DROP
# The chip's bumps as the Oland-OCT integration notes, section Power, assume
# them: a 50 um lattice a rail from the block's origin, VSS at (50i, 50j) and
# VDD at (25 + 50i, 25 + 50j), each on the M9 strap of its rail nearest the
# bump, and held 0.8 um inside the straps' ends.
[power]
sources.VDD = [
  ["M9", 26.68, 25], ["M9", 69.88, 25], ["M9", 134.68, 25], ["M9", 177.88, 25],
  ["M9", 26.68, 75], ["M9", 69.88, 75], ["M9", 134.68, 75], ["M9", 177.88, 75],
  ["M9", 26.68, 125], ["M9", 69.88, 125], ["M9", 134.68, 125], ["M9", 177.88, 125],
  ["M9", 26.68, 175], ["M9", 69.88, 175], ["M9", 134.68, 175], ["M9", 177.88, 175],
  ["M9", 26.68, 225], ["M9", 69.88, 225], ["M9", 134.68, 225], ["M9", 177.88, 225],
  ["M9", 26.68, 275], ["M9", 69.88, 275], ["M9", 134.68, 275], ["M9", 177.88, 275],
  ["M9", 26.68, 325], ["M9", 69.88, 325], ["M9", 134.68, 325], ["M9", 177.88, 325],
  ["M9", 26.68, 375], ["M9", 69.88, 375], ["M9", 134.68, 375], ["M9", 177.88, 375],
  ["M9", 26.68, 425], ["M9", 69.88, 425], ["M9", 134.68, 425], ["M9", 177.88, 425],
  ["M9", 26.68, 475], ["M9", 69.88, 475], ["M9", 134.68, 475], ["M9", 177.88, 475],
  ["M9", 26.68, 525], ["M9", 69.88, 525], ["M9", 134.68, 525], ["M9", 177.88, 525],
  ["M9", 26.68, 575], ["M9", 69.88, 575], ["M9", 134.68, 575], ["M9", 177.88, 575]
]
sources.VSS = [
  ["M9", 3.08, 1.871], ["M9", 46.28, 1.871], ["M9", 89.48, 1.871], ["M9", 154.28, 1.871],
  ["M9", 3.08, 50], ["M9", 46.28, 50], ["M9", 89.48, 50], ["M9", 154.28, 50],
  ["M9", 3.08, 100], ["M9", 46.28, 100], ["M9", 89.48, 100], ["M9", 154.28, 100],
  ["M9", 3.08, 150], ["M9", 46.28, 150], ["M9", 89.48, 150], ["M9", 154.28, 150],
  ["M9", 3.08, 200], ["M9", 46.28, 200], ["M9", 89.48, 200], ["M9", 154.28, 200],
  ["M9", 3.08, 250], ["M9", 46.28, 250], ["M9", 89.48, 250], ["M9", 154.28, 250],
  ["M9", 3.08, 300], ["M9", 46.28, 300], ["M9", 89.48, 300], ["M9", 154.28, 300],
  ["M9", 3.08, 350], ["M9", 46.28, 350], ["M9", 89.48, 350], ["M9", 154.28, 350],
  ["M9", 3.08, 400], ["M9", 46.28, 400], ["M9", 89.48, 400], ["M9", 154.28, 400],
  ["M9", 3.08, 450], ["M9", 46.28, 450], ["M9", 89.48, 450], ["M9", 154.28, 450],
  ["M9", 3.08, 500], ["M9", 46.28, 500], ["M9", 89.48, 500], ["M9", 154.28, 500],
  ["M9", 3.08, 550], ["M9", 46.28, 550], ["M9", 89.48, 550], ["M9", 154.28, 550],
  ["M9", 3.08, 600], ["M9", 46.28, 600], ["M9", 89.48, 600], ["M9", 154.28, 600]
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
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_engine*.rst_n", "u_engine*.ring_rst_n"]
modes = ["func"]
reason = "each engine takes both resets asynchronously at its pins and releases them through its own two-flop synchronizers, which the engine's sign-off judges as reset crossings"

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
