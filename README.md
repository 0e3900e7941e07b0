# Oland-OCT

Oland-OCT is the geometry front end of a point-cloud encoder for automotive lidar recorders. It voxelizes a 64-bit AXI4-Stream of points into 10-bit tile coordinates, deals each tile of up to 1,024 points to one of six identical octree engines, and merges the engines' occupancy bytes, with a header for each tile, onto a 32-bit AXI4-Stream to the entropy coder. It is built in ASAP7 at 1.0 GHz as two levels: the engine `oct_engine`, hardened once and placed six times, and the top `oland_oct`, which holds the spine logic west of the engine column.

![Routed top level: spine on the west, six engines in a column, engine 0 at the south](runs/oland_oct_routed.png)

The specification is in doc/: the Oland-OCT plan, the Oland-OCT interface (every port and register), the design review table and the integration notes.

## Status

The RTL is frozen at commit 8767b62. The engine's RTL is unchanged since commit 8e2e32d. The top's RTL changed once after it, at commits 25bede9 and 8767b62, where the occupancy stream buffers take their ready from a flop of their own, so that no reset or merged flop reaches the engines' `oc_ready` across the die.

Both levels were built from an empty build folder under make at pinned thread counts, with the flow of commit c11e04d, and signed off in top run 4 (record: runs/oland_oct_signoff_4.rst): `make oct_engine-signoff` and `make oland_oct-signoff`, the two halves of `make signoff`, ran side by side with `SIGNOFF_FLAGS=--record`. The engine gave SIGNOFF PASS with every project script passing, on a layout identical to engine run 5. The top gave SIGNOFF PASS, with setup at +28.7 ps at SS and hold at +11.4 ps at FF, and flat timing, the scan shift through all eight chains, the SLVT share, the strap ends and the floorplan rules pass. The project's clock report still fails the R8 balance on seven items, each with its cause in the record, so R8 stays open. The top's figures in the table come from that run, with the top's SDC as it was before commit e304645.

Revision B's engine, which places revision A's netlist with revision A's scan chain order in the 14.202 um narrower outline, gave SIGNOFF PASS (29 checks) with every project script passing, at 55.8% utilization (record: runs/revision_b.rst). Its pins compare equal to revision A's on the abstract and the final DEF. Revision B's top is not signed off. Its first layout (flow of commit 7930d47) failed sign-off on setup from the reset inputs (-5.7 ps at SS), recovery (-2.7 ps) and slew at three buffers (343.6 ps against 320), and flat timing read -1.1 ps at a clock gate enable. Each was traced to its cause and fixed in commit e304645: the reset inputs' SDC counted a register's clock arrival as their launch time, the repair stage now re-drives loads that a detoured buffer run feeds on paths under its setup margin, and it upsizes buffers whose own output breaks the slew limit. A trial of the fixes, from the first layout's clock-stage database in a scratch copy of the build folder, passed every design check of sign-off (setup +20.6 ps at SS, hold +4.4 ps at FF, slew, drc, lvs, ir and the netlist checks) and flat timing (setup +23.1 ps), after one more fix that it found (commit a83fe08: each new repeater had its net's name, which the netlist can't hold). It is a trial on stages made with the earlier SDC, not a layout that make built, so it signs nothing off.

The release run, `make signoff SIGNOFF_FLAGS=--record` in a clean clone, has made two invocations and resumes from its content keys (record: runs/release_1_0.rst). Both engines, rebuilt there from an empty folder, equal the signed-off engine layouts of revision A (engine run 5) and revision B byte for byte in their databases, netlists, LEF and Liberty, and both gave SIGNOFF PASS there with every project script passing. Commit e304645 changed the top's SDC, which enters every top stage, so both tops are rebuilt in it: both are routed with no marker, and their clock and repair stages, their sign-offs, the pin comparison, the hand-off and `signoff run --release` remain. Neither top has a sign-off at the current commit. `.ci/run` on a fresh clone of 54c05ea, with an empty HOME, passed in 611 s on this machine.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | engine: +12.5 ps; top: +28.7 ps, no latch borrowing | engine run 5, repeated in top run 4; top run 4 |
| hold at FF | slack >= 0 | engine: +7.5 ps; top: +11.4 ps | engine run 5; top run 4 |
| flat timing across both levels | slack >= 0 | setup +12.5 ps at SS, hold +3.1 ps at FF | `scripts/flat_timing.py` on top run 4 |
| throughput, `tile_cycles` on the workload | at most 16,384 cycles | 7,687 | testbench `+test=workload` |
| engine size | about 24,000 cells, 9 macros | 25,255 synthesized cells, 9 macros | engine run 5 |
| top size | about 14,000 cells | 9,153 cells at synthesis, with the six engines as black boxes | top run 4 |
| detailed routing | no marker | engine 0; top 0, after its route and after each ECO stage | top run 4 |
| macros | 54 | 54 (six engines of nine) | RTL |
| die area | engine at most 14,100 um2, top at most 112,600 um2 | engine 13,902.8 um2; top 112,555.5 um2 | top run 4 |
| engine outline, revision A | about 1.6 to 1, 50% utilization | 148.392 x 93.69 um die, 50.6% of the 146.232 x 91.53 um core | engine run 5, floorplan check on the final layout |
| top outline, revision A | | 185.112 x 608.04 um die, 77.0% of the core with the engines | top run 4 |
| engine, revision B | 56% utilization, the same limits | 55.8% of the 132.03 x 91.53 um core (die 134.19 x 93.69 um, 12,572.3 um2); setup +20.8 ps at SS, hold +5.2 ps at FF, clock slew 55.8 ps, IR 0.37%, 11.24 mW, no routing marker; SIGNOFF PASS | engine revision B sign-off (runs/revision_b.rst) |
| channels between engines | at most 10 um | 5.67 and 9.99 um | floorplan check |
| static IR drop | 1.0% engine, 2.0% top | engine 0.44%; top 1.32% | top run 4 |
| clock balance (R8) | engines and spine groups within 20 ps at SS and FF | 7 items over 20 ps (343 in run 3): clk lockup latches +83.9 ps at SS by their falling edge; ring_clk's chain output flop +36.4 ps at SS and +57.0 ps at FF; ring_clk engines 4 and 5 -25.3 and -24.4 ps at SS. clk engines -18.0 to -7.8 ps at SS and +8.6 to +19.5 ps at FF | `scripts/clock_report.py` on top run 4 |
| clock slew | at most 60 ps | engine 48.7 ps at SS; top 43.3 ps (sign-off); no tree pin over 60 ps at any corner in either mode, the worst 50.3 ps at SS | sign-off; `scripts/clock_report.py` on top run 4 |
| SLVT share | at most 25% of cells | 0% of 177,443 cells across both levels (LVT only) | `scripts/vt_share.py` on top run 4 |
| SRAM power | 2 mW and 0.5 mW an instance | 0.84 mW at most (256x32), 0.15 mW (64x28) | `scripts/sram_power.py` on the engine in top run 4 |
| mutants | 26 of 30, 14 of 20 in control | top 29 of 30, 20 of 20 | top run 4 |
| coverage | 90% of lines and branches | 100% and 99.7% | top run 4 |

The layout figures rest on the SRAMs' typical-only views and are estimates where a path or the power passes through a macro.

## Closed and open

Closed:
- The specification (the plan, the interface, the review table with R1 to R16, the integration notes) and the Python reference model with its lidar workload generator and generated cases.
- The RTL of both levels at full size, and a self-checking testbench of twelve runs from the specification, which passes at both levels, with mutants and coverage in CI. The bench checks the stack macro's access order and the settings answer after a core reset.
- Revision A of both levels from an empty build folder to GDS and hand-off views under make at pinned thread counts, each signed off (SIGNOFF PASS) in top run 4, with scan stitching through both levels, clock trees split to a 60 um reach, clean detailed routes, scripted ECO stages on the routed databases, and flat timing across both levels.
- The power grid's strap ends, checked on the grid's own geometry by `scripts/check_strap_ends.tcl` on both levels.
- The pin comparison between two revisions, `scripts/compare_pins.py`, which the acceptance of revision B rests on, and `make handoff`, which collects each level's and revision's views, per-mode SDC and sign-off reports with a manifest; both with bad and good cases in `make script-tests`. `make handoff-a` collected both levels of revision A from top run 4's clean build, 70 files each, with sign-off verdict PASS.
- Revision B's sign-off configurations, with `[frozen]` tables on revision A's netlists, and the outline: the engine's 14.202 um strip derived in the plan, and supply pins that both revisions share.
- Revision B of the engine, signed off (SIGNOFF PASS, every project script passing), with revision A's scan chains kept by the stitching stage's `CHAIN_ORDER`, so that the frozen logic check passes with no exception.

Open (the first two stand in `signoff/pending` with their figures):
- The top's clock balance (R8): seven items over 20 ps in top run 4, from the tree's duty-cycle distortion at the lockup latches, the far feed of ring_clk's chain output flop, and the reroute of ring_clk's north wires in the repair stage. Revision B's first top layout failed 25 items of the same kinds, and also clk at engines 4 and 5 (-27.7 ps at SS).
- Revision B of the top: not signed off. Its first layout failed sign-off (see Status), the fixes of commit e304645 were tried on it from its clock-stage database, and the layout is rebuilt under make in the release run. The top's pin comparison, its revision B hand-off folder and the revision B columns of the integration notes' top tables wait for that layout.
- One `make signoff` from a clean checkout has not finished. The release run has rebuilt both engines from an empty folder (identical to the signed-off layouts) and was building the tops at commit e304645 when this state was recorded; its first invocation, at commit 7930d47, lost revision A's engine change stage to the kernel's out-of-memory killer while trials ran beside it, and the stage was built again by the second. `signoff run --release` has not been run on any configuration, and the README's table does not yet give both revisions side by side.
- The engine's SDC still gives its reset inputs an input delay against its mean-arrival register, so its one-period bound from the pin is shortened by that register's clock arrival. The engine meets the shorter bound, and changing its SDC would rebuild both engines, so it was left.
- Mutant survivor 23 of the top's draw (a synchronizer's reset value) changes no output: a miter proved with SymbiYosys outside the project's checks says so, while the sign-off command's own proof timed out.
- In revision B's first top layout the flow's engineering change stages, which read the SDC again after each extraction, did not show the reset input paths that the views stage (one corner a session) and sign-off showed at -5.7 ps. With the resets no longer referenced to a register, the question did not arise again in the trial; why those stages lost the paths was not traced.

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
| `make signoff` | both revisions of both levels from the committed files to GDS, the four sign-off targets, `make compare-pins` and `make handoff` |
| `make compare-pins` | the pin comparison of the two revisions at each level, on the abstracts and the final DEF |
| `make integration-tables` | the integration notes' tables (outlines, pins, clock insertion, scan chains) from the four layouts |
| `make handoff`, `make handoff-a`, `make handoff-b` | each level's and revision's hand-off folder under build/handoff, from a passing sign-off run, with its manifest |
| `make script-tests` | the project's own scripts on bad and good inputs from tests/cases/scripts |

Build results go to build/, which is never committed. Most of a whole `make signoff` from a clean checkout goes to detailed routing and the ECO stages: in top run 4, with other runs beside it on this machine, the engine's route took 62 minutes at four threads and its ECO stage 43 at eight, and the top's route 29 minutes, its clock stage 47 and its repair stage 36 at eight. Every stage runs at a thread count that its level pins in the Makefile, so that a rebuild repeats the layout: the engine built from an empty folder matched engine run 5 file for file. `SIGNOFF_FLAGS=--record` writes a sign-off run's figures to runs/signoff.csv.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, engine, top |
| tb/ | the top-level testbench and simulation models |
| model/ | the Python reference model, workload generator and case generator, with its tests |
| tests/cases/ | generated test cases, and the project's own inputs for the flow's checks and the project's scripts |
| constraints/ | SDC of each level, both modes |
| flow/ | ORFS synthesis settings and the project's Tcl stages |
| scripts/ | the project's own checks: floorplan, four-state run, scan shift, clocks (slew and R8 balance), flat timing, SRAM power, SLVT share, supply strap ends, pin comparison between revisions |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the run table, run records, layout pictures |
