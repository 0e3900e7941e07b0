include = ["signoff/oct_engine.limits.toml", "signoff/oct_engine.common.toml"]
design = "designs/oct_engine.json"
name = "oct_engine_revb"

# Revision B places revision A's netlist in the narrower outline, without a
# synthesis of its own.
[files]
synth = "build/oct_engine/1_synth.v"
odb = "build/oct_engine_b/6_final.odb"
gds = "build/oct_engine_b/6_final.gds"

# The scan chains keep revision A's order (the stitching stage's CHAIN_ORDER),
# and the engineering change stage hangs the clk chains' lockup latches on
# leaves of the same gated trees as in revision A, so nothing is excepted.
[frozen]
start = "build/oct_engine/6_final.v"
keep = ["logic", "ports"]

# The east strip is sized for 56% of the narrower core.
[[goal]]
figure = "utilisation_pct"
min = 55.5
max = 56.5
