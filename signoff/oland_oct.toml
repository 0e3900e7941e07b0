include = ["signoff/oland_oct.limits.toml", "signoff/oland_oct.common.toml"]
design = "design.json"

[files]
synth = "build/oland_oct/1_synth.v"
odb = "build/oland_oct/6_final.odb"
gds = "build/oland_oct/6_final.gds"

# HARDENED ENGINE
[[macro]]
name = "oct_engine"
lef = "build/oct_engine/oct_engine.lef"
gds = "build/oct_engine/6_final.gds"
lib = { slow = "build/oct_engine/oct_engine_slow.lib", fast = "build/oct_engine/oct_engine_fast.lib", typical = "build/oct_engine/oct_engine_typical.lib" }

# IR DROP
# The chip's bumps as the Oland-OCT integration notes, section Power, assume
# them: a 50 um lattice a rail from the block's origin, VSS at (50i, 50j) and
# VDD at (25 + 50i, 25 + 50j), each on the M9 strap of its rail nearest the
# bump, and held 0.8 um inside the straps' ends. The chip feeds the block only
# through its supply pins, so the column of VDD bumps at x = 175 um, whose
# nearest strap is not a pin, has no feed point.
[power]
sources.VDD = [
  ["M9", 26.68, 25], ["M9", 69.88, 25], ["M9", 134.68, 25],
  ["M9", 26.68, 75], ["M9", 69.88, 75], ["M9", 134.68, 75],
  ["M9", 26.68, 125], ["M9", 69.88, 125], ["M9", 134.68, 125],
  ["M9", 26.68, 175], ["M9", 69.88, 175], ["M9", 134.68, 175],
  ["M9", 26.68, 225], ["M9", 69.88, 225], ["M9", 134.68, 225],
  ["M9", 26.68, 275], ["M9", 69.88, 275], ["M9", 134.68, 275],
  ["M9", 26.68, 325], ["M9", 69.88, 325], ["M9", 134.68, 325],
  ["M9", 26.68, 375], ["M9", 69.88, 375], ["M9", 134.68, 375],
  ["M9", 26.68, 425], ["M9", 69.88, 425], ["M9", 134.68, 425],
  ["M9", 26.68, 475], ["M9", 69.88, 475], ["M9", 134.68, 475],
  ["M9", 26.68, 525], ["M9", 69.88, 525], ["M9", 134.68, 525],
  ["M9", 26.68, 575], ["M9", 69.88, 575], ["M9", 134.68, 575]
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
