# Oland-OCT

Oland-OCT is the geometry front end of a point-cloud encoder for automotive lidar recorders. It voxelizes a 64-bit AXI4-Stream of points into 10-bit tile coordinates, deals each tile of up to 1,024 points to one of six identical octree engines, and merges the engines' occupancy bytes, with a header for each tile, onto a 32-bit AXI4-Stream to the entropy coder. It is built in ASAP7 at 1.0 GHz as two levels: the engine `oct_engine`, hardened once and placed six times, and the top `oland_oct`, which holds the spine logic west of the engine column.

![Routed top level: spine on the west, six engines in a column, engine 0 at the south](runs/oland_oct_routed.png)

The specification is in doc/: the Oland-OCT plan, the Oland-OCT interface (every port and register), the design review table and the integration notes.

## Status

The RTL is frozen at commit 8e2e32d (the engine's small-node path and one-hot level select); later changes are scripted stages on the databases. The engine is signed off: `make oct_engine-signoff` gave SIGNOFF PASS and passed every project script on the layout built with the flow of commit 14a65e4 (engine sign-off run 5). The top's figures come from its second whole sign-off run, `make oland_oct-signoff JOBS=10 SIGNOFF_FLAGS=--record`, on the layout built on that engine with the flow of commit 4c7fdb0 (record: runs/oland_oct_signoff_2.rst). Its repair stage was run by hand with the committed script and settings and installed in the build, and the clock stage's key was renewed by hand; the record says why. The sign-off command passes 27 checks of the top and leaves `clocks` and `drc` open, so the top is not signed off. Of the project's scripts on the top, the scan shift, the SLVT share and the floorplan rules pass, and flat timing and the clock report fail. The function figures come from the CI run of commit 60d9295, whose RTL and testbench are unchanged since.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | engine: +12.5 ps; top: 0.0 ps (a lockup latch borrows) | engine run 5; top run 2 |
| hold at FF | slack >= 0 | engine: +7.5 ps; top: +3.3 ps | engine run 5; top run 2 |
| flat timing across both levels | slack >= 0 | setup -44.7 ps at SS (the top's synchronized reset into engine 5), hold -2.3 ps at FF | `scripts/flat_timing.py` on top run 2 |
| throughput, `tile_cycles` on the workload | at most 16,384 cycles | 7,687 | testbench `+test=workload` |
| engine size | about 24,000 cells, 9 macros | 25,255 synthesized cells, 9 macros | engine run 5 |
| top size | about 14,000 cells | 9,087 cells at synthesis, with the six engines as black boxes | top run 2 |
| detailed routing | no marker | engine 0; top 0, after its route and after each ECO stage | top run 2 |
| macros | 54 | 54 (six engines of nine) | RTL |
| engine outline, revision A | about 1.6 to 1, 50% utilization | 148.392 x 93.69 um die (13,903 um2), 50.6% of the 146.232 x 91.53 um core | engine run 5, floorplan check on the final layout |
| top outline, revision A | | 185.112 x 608.04 um die (112,556 um2), 76.9% of the core with the engines | top run 2 |
| engine utilization, revision B | 56% | not built on the frozen RTL | |
| channels between engines | at most 10 um | 5.67 and 9.99 um | floorplan check |
| reserved M7 tracks | every third track free | 964 of 2,892 M7 tracks blocked over the outline | floorplan check on the final layout |
| static IR drop | 1.0% engine, 2.0% top | engine 0.44%; top 1.32% (VDD) | engine run 5; top run 2 |
| clock balance (R8) | engines and spine groups within 20 ps at SS and FF | clk: engines 0.9 to 21.7 ps before the top's register mean at SS, 0.6 to 14.5 ps after it at FF; ring_clk engines up to 55.9 ps early at SS | flow's extraction of top run 2 |
| SLVT share | at most 25% of cells | 0% of 176,056 cells across both levels (LVT only) | `scripts/vt_share.py` on top run 2 |
| SRAM power | 2 mW and 0.5 mW an instance | 0.84 mW at most (256x32), 0.15 mW (64x28) | `scripts/sram_power.py` on engine run 5 |
| clock slew | at most 60 ps | engine 48.7 ps at SS; top 344 tree pins over at some corner, up to 91.4 ps on clk and 203.0 ps on ring_clk at SS | `scripts/clock_report.py` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | CI |
| coverage | 90% of lines and branches | 100% and 99.7% | CI |

The layout figures rest on the SRAMs' typical-only views and are estimates where a path or the power passes through a macro.

## Closed and open

Closed:
- The specification (the plan, the interface, the review table with R1 to R10 and six later cases, the integration notes) and the Python reference model with its lidar workload generator and generated cases.
- The RTL of both levels at full size, frozen, and a self-checking testbench of twelve runs from the specification, which passes at both levels, with mutants and coverage in CI.
- The engine from synthesis to GDS and hand-off views, with a scripted ECO stage on the routed database, signed off with every project script passing (scan shift through all eight chains, clock slew at every tree pin, each SRAM's power, SLVT share, floorplan rules on the final layout).
- The top from synthesis to GDS and views on the signed-off engine, with scan stitching through both levels and an output flop a chain, a clean detailed route, two scripted ECO stages on the routed database (tree balance, then repeaters, slew and hold), and a whole sign-off run that passes every check of the command but two.

Open (each stands in `signoff/pending` with its figure):
- The top's sign-off: `clocks` (the ring_clk chain's lockup latch sees a 64.0 ps edge at TT against 60) and `drc` (six V7.M7.EN.1 markers where the north-most M8 straps cross the ends of the M7 straps, from the denser M8 of this run).
- The top's clock balance (R8), flat timing and clock slew at every tree pin, with the figures above.
- Revision B of both levels on the frozen RTL, and the comparison of the two revisions' pins.

## Tools

The project needs these installed tools, and installs nothing else but pytest:

| tool | use |
|---|---|
| `signoff` (1.6d) | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD (26Q2) and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform | synthesis (through ORFS), floorplan to GDS (the project's own stages) |
| OpenSTA (`sta`) | flat timing across both levels |
| Yosys 0.69 with read_slang | synthesis, the four-state run's RTL conversion, cell models for the scan shift |
| Verilator 5.046 | the testbench, through `signoff` |
| Icarus Verilog 13 | the four-state reset run and the scan shift |
| KLayout 0.30 | GDS and layout pictures |
| Python 3.11 with pytest | reference model, case generator and the project's checks |

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | continuous integration: runs `make ci` |
| `make ci` | model tests, case check, four-state run, the project scripts on bad and good inputs, function checks of both levels, mutants and coverage, the engine through global placement with its floorplan check, the top's synthesis, and `signoff run --early` on both levels |
| `make cases` | regenerates tests/cases/ from the reference model |
| `make oct_engine-place`, `make oland_oct-place` | each level through detailed placement, with the floorplan check and a picture |
| `make oct_engine-final`, `make oland_oct-final` | each level to GDS and its hand-off views (LEF, Liberty a corner, netlist, SPEF, SDC), through each level's ECO stages on the routed database |
| `make oct_engine-signoff`, `make oland_oct-signoff` | a level's whole sign-off run, then the project's scripts on its final layout |
| `make signoff` | both levels from the committed files to GDS, and both sign-off targets |
| `make script-tests` | the project's own scripts on bad and good inputs from tests/cases/scripts |

Build results go to build/, which is never committed. Most of a whole `make signoff` from a clean checkout goes to detailed routing: on this machine the engine's route took 58 minutes at four threads and its ECO stage's 33 minutes at eight, and the top's route took 24 minutes at eight, its clock stage 27 and its repair stage about 27. `SIGNOFF_FLAGS=--record` writes a sign-off run's figures to runs/signoff.csv.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, engine, top |
| tb/ | the top-level testbench and simulation models |
| model/ | the Python reference model, workload generator and case generator, with its tests |
| tests/cases/ | generated test cases, and hand-written inputs for the flow's checks and the project's scripts |
| constraints/ | SDC of each level, both modes |
| flow/ | ORFS synthesis settings and the project's Tcl stages |
| scripts/ | the project's own checks: floorplan, four-state run, scan shift, clocks, flat timing, SRAM power, SLVT share |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the run table, run records, layout pictures |
