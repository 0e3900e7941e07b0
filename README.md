# Oland-OCT

Oland-OCT is the geometry front end of a point-cloud encoder for automotive lidar recorders. It voxelizes a 64-bit AXI4-Stream of points into 10-bit tile coordinates, deals each tile of up to 1,024 points to one of six identical octree engines, and merges the engines' occupancy bytes, with a header for each tile, onto a 32-bit AXI4-Stream to the entropy coder. It is built in ASAP7 at 1.0 GHz as two levels: the engine `oct_engine`, hardened once and placed six times, and the top `oland_oct`, which holds the spine logic west of the engine column.

![Routed top level: spine on the west, six engines in a column, engine 0 at the south](runs/oland_oct_routed.png)

The specification is in doc/: the Oland-OCT plan, the Oland-OCT interface (every port and register), the design review table and the integration notes.

## Status

The RTL is frozen at commit 8767b62. The engine's RTL is unchanged since commit 8e2e32d. The top's RTL changed once after it, at commits 25bede9 and 8767b62, where the occupancy stream buffers take their ready from a flop of their own, so that no reset or merged flop reaches the engines' `oc_ready` across the die; the top's bench, mutants, coverage, equivalence and RTL checks pass on it (top run 3). The engine is signed off: `make oct_engine-signoff` gave SIGNOFF PASS and passed every project script on the layout of engine sign-off run 5, and its ECO stage, rerun at pinned threads with the shared ECO procedures, gave the same DEF and netlist; a repeat of its sign-off in this state passed 29 checks. The engine's views now carry the engine's own derates on their setup and hold checks and a file of its mean clock insertion.

The top's figures come from its third whole sign-off run, `make oland_oct-signoff JOBS=10 SIGNOFF_FLAGS=--record`, on the layout built under make with the flow of commit 5ff27ad (record: runs/oland_oct_signoff_3.rst). The sign-off command passes every check but `slack`: setup misses by 17.7 ps at SS on two endpoints behind `m_occ_tready`. Its `clocks` and `drc` checks now pass, and flat timing across both levels passes. The top is not signed off. The clock stage has changed since that run (commit fb506e9, see Closed and open), and that change has been run only as a trial through its own reroute. No clean `make signoff` from an empty build/ has been run in this state. `.ci/run` on a fresh clone of commit d6d411b, with an empty HOME, passed in 521 s on this machine.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | engine: +12.5 ps; top: -17.7 ps on 2 endpoints from `m_occ_tready`, also the worst path without latch borrowing | engine run 5; top run 3 |
| hold at FF | slack >= 0 | engine: +7.5 ps; top: +9.8 ps | engine run 5; top run 3 |
| flat timing across both levels | slack >= 0 | setup 0.0 ps at SS (a lockup latch borrows; +1.2 ps flop to flop), hold +3.1 ps at FF | `scripts/flat_timing.py` on top run 3 |
| throughput, `tile_cycles` on the workload | at most 16,384 cycles | 7,687 | testbench `+test=workload` |
| engine size | about 24,000 cells, 9 macros | 25,255 synthesized cells, 9 macros | engine run 5 |
| top size | about 14,000 cells | 9,153 cells at synthesis, with the six engines as black boxes | top run 3 |
| detailed routing | no marker | engine 0; top 0, after its route and after each ECO stage | top run 3 |
| macros | 54 | 54 (six engines of nine) | RTL |
| die area | engine at most 14,100 um2, top at most 112,600 um2 | engine 13,902.8 um2; top 112,555.5 um2 | engine run 5; top run 3 |
| engine outline, revision A | about 1.6 to 1, 50% utilization | 148.392 x 93.69 um die, 50.6% of the 146.232 x 91.53 um core | engine run 5, floorplan check on the final layout |
| top outline, revision A | | 185.112 x 608.04 um die, 77.0% of the core with the engines | top run 3 |
| engine utilization, revision B | 56% | not built in the project's flow; the plan derives a 14.202 um strip | |
| channels between engines | at most 10 um | 5.67 and 9.99 um | floorplan check |
| static IR drop | 1.0% engine, 2.0% top | engine 0.44%; top 1.32% | engine run 5; top run 3 |
| clock balance (R8) | engines and spine groups within 20 ps at SS and FF | clk: engines 10.9 to 20.7 ps early at SS, 7.5 to 17.0 ps late at FF; port registers -28.4 to +38.3 ps at SS; ring_clk engines up to 41.6 ps early at SS | flow's extraction of top run 3 |
| clock slew | at most 60 ps | engine 48.7 ps at SS; top 49.6 ps at TT (sign-off); no tree pin over 60 ps at any corner in either mode, the worst 56.7 ps at SS | sign-off; `scripts/clock_report.py` on top run 3 |
| SLVT share | at most 25% of cells | 0% of 177,143 cells across both levels (LVT only) | `scripts/vt_share.py` on top run 3 |
| SRAM power | 2 mW and 0.5 mW an instance | 0.84 mW at most (256x32), 0.15 mW (64x28) | `scripts/sram_power.py` on engine run 5 |
| mutants | 26 of 30, 14 of 20 in control | top 29 of 30, 20 of 20 | top run 3 |
| coverage | 90% of lines and branches | 100% and 99.7% | top run 3 |

The layout figures rest on the SRAMs' typical-only views and are estimates where a path or the power passes through a macro.

## Closed and open

Closed:
- The specification (the plan, the interface, the review table with R1 to R16, the integration notes) and the Python reference model with its lidar workload generator and generated cases.
- The RTL of both levels at full size, and a self-checking testbench of twelve runs from the specification, which passes at both levels, with mutants and coverage in CI. The bench checks the stack macro's access order and the settings answer after a core reset.
- The engine from synthesis to GDS and hand-off views, with a scripted ECO stage on the routed database, signed off with every project script passing.
- The top from synthesis to GDS under make at pinned thread counts, with scan stitching through both levels, clock trees split to a 60 um reach, a clean detailed route, two scripted ECO stages, and a whole sign-off run in which every check of the command but `slack` passes, DRC and clock slew included.
- Flat timing across both levels (FLAT TIMING PASS on top run 3), after the stream buffers' ready became a flop and the engine's views took its derates on their checks.
- The power grid's strap ends, checked on the grid's own geometry by `scripts/check_strap_ends.tcl` on both levels.
- The pin comparison between two revisions, `scripts/compare_pins.py`, which the acceptance of revision B rests on, with its bad and good cases in `make script-tests`.

Open (each stands in `signoff/pending` with its figure):
- The top's setup, -17.7 ps at SS on two endpoints behind `m_occ_tready`, whose capture register sees the edge 24 ps before the register mean after the route. The repair stage has no setup repair.
- The top's clock balance (R8), with the figures above. The spine's register groups drift up to 38 ps apart between the tree stage and the route, and the engines sit about 30 ps later at FF than at SS against the spine. Since run 3 the clock stage also delays each spine group to the latest one on the extracted arrivals at both corners: run as a trial through its reroute on run 3's route, it brought the port registers to -22.3 to +8.4 ps at SS and -8.6 to +12.1 ps at FF, with the engines still up to 24.1 ps early at SS. That stage has not been through a whole build.
- Revision B of both levels, and with it the pin comparison of the two revisions, the hand-off folders and the release.
- One clean `make signoff` from an empty build/ has not been run since the flow changes of this state.
- Mutant survivor 23 of the top's draw (a synchronizer's reset value) changes no output: a miter proved with SymbiYosys outside the project's checks says so, while the sign-off command's own proof timed out.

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

Build results go to build/, which is never committed. Most of a whole `make signoff` from a clean checkout goes to detailed routing: on this machine the engine's route took 58 minutes at four threads and its ECO stage's 33 minutes at eight, and the top's route took 24 minutes at eight, its clock stage 29 and its repair stage 29 (top run 3). Every stage runs at a thread count that its level pins in the Makefile, so that a rebuild repeats the layout. `SIGNOFF_FLAGS=--record` writes a sign-off run's figures to runs/signoff.csv.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, engine, top |
| tb/ | the top-level testbench and simulation models |
| model/ | the Python reference model, workload generator and case generator, with its tests |
| tests/cases/ | generated test cases, and hand-written inputs for the flow's checks and the project's scripts |
| constraints/ | SDC of each level, both modes |
| flow/ | ORFS synthesis settings and the project's Tcl stages |
| scripts/ | the project's own checks: floorplan, four-state run, scan shift, clocks (slew and R8 balance), flat timing, SRAM power, SLVT share, supply strap ends, pin comparison between revisions |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the run table, run records, layout pictures |
