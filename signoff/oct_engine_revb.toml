include = ["signoff/oct_engine.limits.toml", "signoff/oct_engine.common.toml"]
design = "designs/oct_engine.json"
name = "oct_engine_revb"

# Revision B places revision A's netlist in the narrower outline, without a
# synthesis of its own.
[files]
synth = "build/oct_engine/1_synth.v"
odb = "build/oct_engine_b/6_final.odb"
gds = "build/oct_engine_b/6_final.gds"

# The scan chains keep revision A's order. The engineering change stage hangs
# each clk chain's lockup latch on the clock leaf whose falling edge comes
# nearest the port registers, so the gate behind a latch's leaf can differ from
# revision A's. Every clock gate runs while test_mode is 1, and a latch drives
# only its chain's scan_out, which the functional comparison leaves out.
[frozen]
start = "build/oct_engine/6_final.v"
keep = ["logic", "ports"]
except = ["scan_lockup_*"]
reason = "a lockup latch's clock leaf is chosen by arrival in each layout; every clock gate runs in test mode, and the latch feeds only scan_out"

# The east strip is sized for 56% of the narrower core.
[[goal]]
figure = "utilisation_pct"
min = 55.5
max = 56.5
