# Oland-OCT

Oland-OCT is the geometry front end of a point-cloud encoder for automotive lidar recorders. It voxelizes a 64-bit AXI4-Stream of points into 10-bit tile coordinates, deals each tile of up to 1,024 points to one of six identical octree engines, and merges the engines' occupancy bytes, with a header for each tile, onto a 32-bit AXI4-Stream to the entropy coder. It is built in ASAP7 at 1.0 GHz as two levels: the engine `oct_engine`, hardened once and placed six times, and the top `oland_oct`, which holds the spine logic west of the engine column.

![Routed top level, revision A: spine on the west, six engines in a column, engine 0 at the south](runs/oland_oct_routed.png) ![Routed top level, revision B, 14.202 um narrower](runs/oland_oct_b_routed.png)

The specification is in doc/: the Oland-OCT plan, the Oland-OCT interface (every port and register), the design review table and the integration notes.

## Status

The RTL is frozen at commit 8767b62. The engine's RTL is unchanged since commit 8e2e32d. The top's RTL changed once after it, at commits 25bede9 and 8767b62, where the occupancy stream buffers take their ready from a flop of their own, so that no reset or merged flop reaches the engines' `oc_ready` across the die. Revision B of both levels places revision A's netlist in an outline 14.202 um narrower, with no new synthesis, and the frozen logic and port checks prove it the same.

Release 1.0 is the release run (record: runs/release_1_0.rst): `make signoff SIGNOFF_FLAGS=--record JOBS=6` in a fresh clone with an empty build folder, made of three invocations of the same command that resume by the stages' content keys, the last at commit c833dbe. It built both revisions of both levels to GDS at the pinned thread counts, and all four sign-off configurations gave SIGNOFF PASS on those layouts, and again with `signoff run --release` (each with its own output folder): `oct_engine` (28 passed), `oct_engine_revb` (29), `oland_oct` (29) and `oland_oct_revb` (30). Every project script passed on all four layouts except the clock report's R8 balance on both tops, which stays open, and `make compare-pins` and `make handoff` passed. `make signoff` itself ended with exit status 2, from those R8 items and from revision A's top target, whose own sign-off run stopped with SIGNOFF ERROR because a separate `make oland_oct-signoff` of the same layout held its output folder; that run gave SIGNOFF PASS. The figures below come from that run. `.ci/run` on a fresh clone of 33cc890, with an empty HOME, passed in 373 s on this machine (the commit after it changes this line only).

| target | specification | revision A | revision B | run |
|---|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | engine +12.5 ps; top +31.6 ps | engine +20.8 ps; top +12.7 ps | release run, sign-off |
| hold at FF | slack >= 0 | engine +7.5 ps; top +11.4 ps | engine +5.2 ps; top +11.4 ps | release run, sign-off |
| flat timing across both levels | slack >= 0 | setup +12.5 ps at SS, hold +3.1 ps at FF | setup +12.7 ps at SS, hold +2.5 ps at FF | release run, `scripts/flat_timing.py` |
| throughput, `tile_cycles` on the workload | at most 16,384 cycles | 7,687 | 7,687 (same netlist) | release run, sign-off bench `+test=workload` |
| engine size | about 24,000 cells, 9 macros | 25,255 synthesized cells, 27,456 placed, 9 macros | same netlist, 27,077 placed | release run, sign-off |
| top size | about 14,000 cells | 9,153 cells at synthesis with the engines as black boxes, 12,707 placed | same netlist, 14,260 placed | release run, sign-off |
| detailed routing | no marker | engine 0; top 0 after its route and each change stage | engine 0; top 0 | release run |
| macros | 54 | 54 (six engines of nine) | 54 | RTL |
| die area | engine at most 14,100 um2, top at most 112,600 um2 | engine 13,902.8 um2; top 112,555.5 um2 | engine 12,572.3 um2; top 103,920.1 um2 | release run, sign-off goals |
| engine outline | about 1.6 to 1 at 50% utilization (A); 56% (B) | 148.392 x 93.69 um die, 50.6% of the 146.232 x 91.53 um core | 134.19 x 93.69 um die, 55.8% of the 132.03 x 91.53 um core | release run, floorplan check |
| top outline | the engine column, channels of at most 10 um, the spine | 185.112 x 608.04 um die, 77.0% of the core with the engines | 170.91 x 608.04 um die, 75.8% | release run, sign-off |
| channels between engines | at most 10 um | 5.67 and 9.99 um | 5.67 and 9.99 um | release run, floorplan check |
| pins between revisions | only east-edge pins move | | engine: 87 pins, none moved; top: 153 pins, the 43 east pins moved with the east edge in their order, none added or lost; PIN COMPARISON PASS on the LEF and the final DEF of each level | release run, `make compare-pins` |
| static IR drop | 1.0% engine, 2.0% top | engine 0.43%; top 1.32% | engine 0.37%; top 1.38% | release run, sign-off |
| clock slew | at most 60 ps | sign-off: engine 36.2 ps, top 43.3 ps; no tree pin over 60 ps at any corner or mode (worst 50.3 ps at SS) | sign-off: engine 55.8 ps, top 46.1 ps; no tree pin over 60 ps at any corner or mode (worst 56.4 ps at SS) | release run, sign-off and `scripts/clock_report.py` |
| clock balance (R8) | engines and spine groups within 20 ps at SS and FF | 7 items over 20 ps: clk lockup latches +83.9 ps at SS by their falling edge; ring_clk's chain output flop +36.4 ps at SS and +57.0 ps at FF; ring_clk engines 4 and 5 -25.3 and -24.4 ps at SS | 23 items over 20 ps. At SS: clk at engines 4 and 5 -27.0 and -26.9 ps; three clk groups of 1, 2 and 4 sinks at +74.9 to +77.4 ps (the seven clk lockup latches, counted by their falling edge); ring_clk's chain output flop and its group +30.2 ps, and one ring_clk group +26.3 ps. At FF: the seven clk chain output flops and their group +30.6 to +30.8 ps; ring_clk's chain output flop and its group +53.4 ps; clk engine 0 +20.4 ps; four clk groups +21.8 to +38.6 ps | release run, `scripts/clock_report.py` |
| SLVT share | at most 25% of cells | 0% of 177,443 cells across both levels | 0% of 176,722 cells across both levels | release run, `scripts/vt_share.py` |
| SRAM power | 2 mW and 0.5 mW an instance | 9 instances within budget | 9 instances within budget | release run, `scripts/sram_power.py` on each engine |
| power | | engine 11.18 mW; top 72.6 mW with its engines | engine 11.24 mW; top 74.2 mW | release run, sign-off (TT) |
| mutants | 26 of 30, 14 of 20 in control | engine 26 of 30, 17 of 20; top 29 of 30, 20 of 20 | the same draw | release run, sign-off |
| coverage | 90% of lines and branches | top 100% and 99.7% | the same | release run, sign-off |

The layout figures rest on the SRAMs' typical-only views and are estimates where a path or the power passes through a macro.

## Release 1.0

Version 1.0 contains both revisions of both levels, A and B, built from the committed files by `make signoff`: for each, its GDS, LEF abstract, Liberty at SS, TT and FF, functional and scan netlists with a file of each chain's order and length, SPEF at each corner, one whole SDC a mode (`func`, `shift`), and the sign-off report of the run that passed, collected by `make handoff` under build/handoff with a manifest that names the commit and run of each file. The integration notes cover both revisions. Nothing built is committed; the release is rebuilt from commit c833dbe or later by the commands below.

What was run, in the release run (runs/release_1_0.rst): every stage of both revisions of both levels from an empty build folder; `signoff` on the four configurations with `--record`, and again with `--release`; on each of the four layouts the project's scripts (scan shift through every chain, flat timing across both levels, the clock report with slew and R8, SRAM power, SLVT share, strap ends, floorplan rules); `make compare-pins` on both levels; `make handoff`.

What was not run or not judged: the build was three invocations, not one uninterrupted run (see the record); sign-off's `lock` check had no locked folder beside the clone and was not applicable there (`signoff run --only lock` in the working checkout passed on all four configurations, a partial run that signs nothing off); `antenna` was not applicable (the kit has no antenna rules), nor were `rebuilt` (no committed view is listed) and `faults` (no project fault is listed); the flow's own `make lvs`, which fails as installed, was not used (sign-off's `lvs` check was); the chip's drop from its bumps to the block's pins and any silicon measurement are outside this release.

Listed misses: the R8 clock balance on both tops, and the weaknesses in the open list below.

## Closed and open

Closed:
- The specification (the plan, the interface, the review table with R1 to R16, the integration notes) and the Python reference model with its lidar workload generator and generated cases.
- The RTL of both levels at full size, and a self-checking testbench of twelve runs from the specification, which passes at both levels, with mutants and coverage in CI. The bench checks the stack macro's access order and the settings answer after a core reset.
- Both revisions of both levels from an empty build folder to GDS and hand-off views under make at pinned thread counts, each signed off (SIGNOFF PASS, and SIGNOFF PASS with `--release`) in the release run, with scan stitching through both levels, clock trees split to a 60 um reach, clean detailed routes, scripted change stages on the routed databases, and flat timing across both levels.
- Revision B's sign-off configurations, with `[frozen]` tables on revision A's netlists; the engine's 14.202 um strip derived in the plan; supply pins that both revisions share; revision A's scan chains kept in revision B by the stitching stage's `CHAIN_ORDER`.
- The power grid's strap ends, checked on the grid's own geometry by `scripts/check_strap_ends.tcl` on all four layouts.
- The pin comparison between two revisions, `scripts/compare_pins.py`, which the acceptance of revision B rests on, and `make handoff`, which collects each level's and revision's views, per-mode SDC and sign-off reports with a manifest; both with bad and good cases in `make script-tests`, and both run by the release run.

Open (the first stands in `signoff/pending` with its figures):
- The top's clock balance (R8) fails on both revisions: revision A on seven items and revision B on 23 items over 20 ps. At SS: clk at engines 4 and 5 -27.0 and -26.9 ps; three clk groups of 1, 2 and 4 sinks at +74.9 to +77.4 ps (the seven clk lockup latches, counted by their falling edge); ring_clk's chain output flop and its group +30.2 ps, and one ring_clk group +26.3 ps. At FF: the seven clk chain output flops and their group +30.6 to +30.8 ps; ring_clk's chain output flop and its group +53.4 ps; clk engine 0 +20.4 ps; four clk groups +21.8 to +38.6 ps, from the tree's duty-cycle distortion at the lockup latches, the far feed of ring_clk's chain output flop, and the reroute of ring_clk's north wires in the repair stage. Three attempts are recorded in top run 4's record (runs/oland_oct_signoff_4.rst, Clock balance (R8)); none closed it. A fourth, a clock trim stage on the repaired top (`make oland_oct-trim`, outside the build chain unless `OLAND_OCT_TRIM=1`), was tried on revision A's top only (record: runs/oland_oct_trim_1.rst): it brought every engine and flop group within 17.1 ps at both corners, and ring_clk's chain output flop from +57.0 to within 12 ps, but left the lockup latches over (clk +24.0 ps and ring_clk +27.6 ps at SS), and its size step broke the clock slew limit at 10 pins (up to 76.7 ps at SS). A fifth, the same stage with the lockup latches on branches of inverter pairs of their own (commit fd40427, record: runs/oland_oct_trim_2.rst), ran on both tops in the release run's clone. On revision A's top it left one item over 20 ps: clk engine 0 at -21.8 ps at SS, with both latch branches within 12 ps, every other item within 20 ps, 0 markers and clock slew at most 58.2 ps; on that layout flat timing, scan shift, SLVT share, strap ends and the floorplan rules passed, and the sign-off command passed 27 checks and failed `levels`, because the engine's own sign-off had not yet been run in that clone (it then passed, and the top's `levels` check alone passed; the top's full sign-off was not run again), so that layout is not signed off. On revision B's top its stage count left two clk groups at -22.2 and -22.0 ps at SS; that top was not taken to its final database. The trim stays outside the chain.
- The release run is three invocations of one command across commits 7930d47, e304645 and c833dbe, not one uninterrupted run: the whole build takes about six and a half hours here. Its engines were built in the first two and stood by their keys in the third. In the third, the invocation's own revision A top sign-off stopped with SIGNOFF ERROR because a separate `make oland_oct-signoff` of the same layout held its output folder; that separate run gave SIGNOFF PASS, and the invocation's project scripts ran on the layout (see the record).
- The engine's SDC still gives its reset inputs an input delay against its mean-arrival register, so its one-period bound from the pin is shortened by that register's clock arrival. The engine meets the shorter bound, and changing its SDC would rebuild both engines, so it was left.
- Mutant survivor 23 of the top's draw (a synchronizer's reset value) changes no output: a miter proved with SymbiYosys outside the project's checks says so, while the sign-off command's own proof timed out.
- In revision B's first top layout the flow's change stages, which read the SDC again after each extraction, did not show the reset input paths that the views stage (one corner a session) and sign-off showed at -5.7 ps. With the resets no longer referenced to a register, the question did not arise again; why those stages lost the paths was not traced.
- Revision B's engine has 4.2 ps of clock slew left at its worst tree pin (55.8 ps against 60).
- At the start of a clean `make signoff`, the root Makefile's key computation prints "cat: ... oct_engine_scan_chains.txt: No such file" once, before the engine's chains exist. The revision B stages that read the file start after it exists, so it changes no result; the message stands.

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
| `make oland_oct-trim` | the top's clock trim trial on the repaired top (two runs, each routed again); `OLAND_OCT_TRIM=1` makes the final database take its result instead of the repair stage's |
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
