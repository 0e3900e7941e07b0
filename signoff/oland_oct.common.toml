patience = 4

# MODES
[[mode]]
name = "func"
sdc = ["constraints/oland_oct.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oland_oct.sdc"]

# MEMORIES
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
