# Oland-OCT

Oland-OCT is the geometry front end of a point-cloud encoder for automotive lidar recorders. It voxelizes a 64-bit AXI4-Stream of points into 10-bit tile coordinates, deals each tile of up to 1,024 points to one of six identical octree engines, and merges the engines' occupancy bytes, with a header for each tile, onto a 32-bit AXI4-Stream to the entropy coder. It is built in ASAP7 at 1.0 GHz as two levels: the engine `oct_engine`, hardened once and placed six times, and the top `oland_oct`, which holds the spine logic west of the engine column.

![Top level of release 1.3, revision A: spine on the west, six engines in a column, engine 0 at the south](runs/oland_oct_trim_eco.png) ![Top level of release 1.3, revision B, 14.202 um narrower](runs/oland_oct_b_trim_eco.png)

The specification is in doc/: the Oland-OCT plan, the Oland-OCT interface (every port and register), the design review table and the integration notes.

## Status

The RTL changed at commits 6fb22ca, 7c76392 and 4cb35bf, in the settings and snapshot links that the top and all six engines use (record: runs/reset_handshakes.rst). After a core reset the settings link takes only a transfer that the ring side starts after the release, so the first packet uses every `COMMIT` written before the release, and an engine disabled during the reset takes no tile. The snapshot link's core side takes no core reset, so its holding register stays still until the ring side has loaded it, and an assertion says so. The testbench's runs `+test=reset_settings` and `+test=reset_snapshot` fail on the RTL before these commits and pass on it now, at both levels. The views stage now writes the top's abstract with the sensor bus tracks open (commit 464773d), flat timing holds `test_mode` at 0 in shift, so that it times the registers behind clock gates, and fails on unclocked or unconstrained endpoints (commit b6a59a7), and revision A's IR analysis feeds the top only on its supply pins (commit 0c54c32).

The engines are signed off on the current RTL; the tops are not, and no finished layout of both levels carries the five mends. The last one is release 1.3's, of commit 65ce232, built from the RTL before commit 6fb22ca and before the three flow and configuration mends above, so it carries none of the five: in it, the first packet after a core reset can use older settings, the snapshot's holding register can reload during a core reset, the tops' abstracts close the sensor bus tracks, flat timing in shift left the registers behind clock gates untimed, and revision A's top IR drop counts twelve VDD feeds on a strap that is not a supply pin. The table's figures are that layout's. The new layout of both revisions of both levels from the current commit (record: runs/release_1_4.rst) stands thus:

- Both engines, in a clean clone at commit 39b5db3 with the engine change stage of commit 50bfffd (`flow/oct_engine/eco.tcl`, record: runs/oct_engine_eco.rst): SIGNOFF PASS `oct_engine` (27 passed; setup +3.8 ps at SS, hold +7.1 ps at FF, worst slew 262.6 ps against 320) and `oct_engine_revb` (28 passed, the frozen check included; setup +10.7 ps, hold +6.9 ps), every project script passing on both.
- Revision A's top, through commit b21534c's flow on those engines: SIGNOFF PASS (28 passed), flat timing passed, and every project script passed except the clock report, which read 63.3 ps of clock slew at SS, in func and shift, at `u_registers.u_ring_node.reg_write_data[1]`, against the 60 ps limit. Commit b0777f1 gave the trim ECO a clock edge step, which sized the two drivers over 58 ps on that top (62.3 to 57.5 ps and 59.7 to 57.6 ps at SS); the trim ECO's first run then ended with 0 markers, setup 0.0 ps at SS where a lockup latch borrows, and hold +27.6 ps at SS and +13.7 ps at FF. That top did not reach sign-off or the clock report.
- Revision B's top, at commit b0777f1: its repair stage missed setup by 3.0 ps and left one edge at 324.5 ps against the Liberty limit of 320 ps at SS; its trim runs left every item within 20 ps (worst 19.4 ps). Its sign-off run showed the `electrical` check failing on 11 of its 13 items by the run's progress lines; the items were not read before the run stopped, and whether the trim mended the 324.5 ps edge is not known.
- The build folder that held these stages was lost when the machine was replaced, by 2026-12-30 14:58 UTC, and again by 22:23 UTC with the stages of a second invocation (commit b0777f1, from 14:59 UTC), whose progress was not recorded. None of the layouts above exists any more.
- `make signoff SIGNOFF_FLAGS=--record JOBS=6` started a third time from an empty build folder at 22:25 UTC, at commit 6f67174, with commits fab24ea and 84de8d4 taken in while its engines ran. By 03:50 UTC on 2026-12-31 it had built both engines again with the same figures as before, and both engines' sign-off targets gave SIGNOFF PASS again (`oct_engine` 27 passed, `oct_engine_revb` 28), every project script passing on both. Revision A's top was in its detailed route and revision B's top had just begun its own, each with the same global route figures as before; neither has reached its change stages. These runs stop with the session, and each finished stage stands by its key only where the build folder lasts.

Every change stage and ECO script in the tree runs in `make signoff`; no script or patch of an earlier layout's ECO or metal change is kept outside it.

Release 1.3 (record: runs/release_1_3.rst) adds a last change stage to the top, which swaps LVT cells of the top for their RVT twins, with the same outline, pins and metal, on paths whose flat hold slack at FF is under 5 ps, and leaves every wire as it is. On revision B's top it swapped seven AO21x1 cells on the paths from engines 2 and 3 into the spine's stream buffers, and flat timing there, which read hold -1.7 ps at FF in release 1.2, reads +0.9 ps; on revision A's top it found nothing to swap and kept its input. Everything before that stage is release 1.2's layouts (runs/release_1_2.rst), built in the release run's clone and resumed by their content keys. One invocation of `make signoff SIGNOFF_FLAGS=--record JOBS=6` at commit 65ce232 built the hold stage, the final databases and views, and ran everything after them, in 78 min 37 s with exit status 0. All four sign-off configurations gave SIGNOFF PASS: `oct_engine` (27 passed), `oct_engine_revb` (28), `oland_oct` (28) and `oland_oct_revb` (29). Every project script passed on all four layouts, flat timing and the clock report's R8 balance on both tops included, and so did `make compare-pins` and `make handoff`. The figures below come from that invocation unless the run column names another. `signoff run --release` on the same layouts, each with its own output folder, gave SIGNOFF PASS on all four: 28, 29, 29 and 30 passed. `.ci/run` on a fresh clone of b1c96b7, with an empty HOME, passed in 447 s on this machine; on 65ce232, the release's commit, it passed in 631 s beside the release run, on 4cb35bf in 855 s beside the new layout run, on 6aec047 in 704 s, on d4574f1 in 563 s beside the engines' detailed routes, on b21534c in 597 s beside two top runs, and on fab24ea, the last commit that changes what CI runs (the clock edge cases in `make script-tests`), in 843 s beside the engines' routes.

| target | specification | revision A | revision B | run |
|---|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | engine +12.5 ps; top 0.0 ps, where a lockup latch borrows (+45.4 ps at the worst flop without borrowing, by release 1.2's trim ECO's extraction) | engine +20.8 ps; top +24.0 ps | release 1.3, sign-off |
| hold at FF | slack >= 0 | engine +7.5 ps; top +13.5 ps | engine +5.2 ps; top +12.7 ps | release 1.3, sign-off |
| flat timing across both levels | slack >= 0 | setup 0.0 ps at SS (a lockup latch borrowing), hold +7.5 ps at FF | setup +24.0 ps at SS, hold +0.9 ps at FF (func and shift), after the hold stage's seven RVT swaps | release 1.3, `scripts/flat_timing.py` of commit 65ce232, whose shift runs left the registers behind clock gates untimed |
| throughput, `tile_cycles` on the workload | at most 16,384 cycles | 7,687 | 7,687 (same netlist) | release 1.3, sign-off bench `+test=workload` |
| engine size | about 24,000 cells, 9 macros | 25,255 synthesized cells, 27,456 placed, 9 macros | same netlist, 27,077 placed | release 1.3 (release 1.0's engines), sign-off |
| top size | about 14,000 cells | 9,153 cells at synthesis with the engines as black boxes, 12,777 placed | same netlist, 14,367 placed, 7 of them RVT | release 1.3, sign-off |
| detailed routing | no marker | engine 0; top 0 after its route and each change stage, the trim's included | engine 0; top 0, the same | release 1.3 and the stages that it took from releases 1.0 to 1.2; the hold stage changes no wire |
| macros | 54 | 54 (six engines of nine) | 54 | RTL |
| die area | engine at most 14,100 um2, top at most 112,600 um2 | engine 13,902.8 um2; top 112,555.5 um2 | engine 12,572.3 um2; top 103,920.1 um2 | release 1.3, sign-off goals |
| engine outline | about 1.6 to 1 at 50% utilization (A); 56% (B) | 148.392 x 93.69 um die, 50.6% of the 146.232 x 91.53 um core | 134.19 x 93.69 um die, 55.8% of the 132.03 x 91.53 um core | release 1.3, floorplan check |
| top outline | the engine column, channels of at most 10 um, the spine | 185.112 x 608.04 um die, 77.0% of the core with the engines | 170.91 x 608.04 um die, 75.8% | release 1.3, sign-off |
| channels between engines | at most 10 um | 5.67 and 9.99 um | 5.67 and 9.99 um | release 1.3, floorplan check |
| pins between revisions | only east-edge pins move | | engine: 87 pins, none moved; top: 153 pins, the 43 east pins moved with the east edge in their order, none added or lost; PIN COMPARISON PASS on the LEF and the final DEF of each level | release 1.3, `make compare-pins` |
| static IR drop | 1.0% engine, 2.0% top | engine 0.43%; top 1.32%, with twelve VDD feeds on a strap that is not a supply pin, which the configuration no longer has | engine 0.37%; top 1.38% | release 1.3, sign-off |
| clock slew | at most 60 ps | sign-off: engine 36.2 ps, top 47.0 ps; no tree pin over 60 ps at any corner or mode (worst 58.2 ps at SS, on ring_clk's lockup latch branch) | sign-off: engine 55.8 ps, top 46.1 ps; no tree pin over 60 ps at any corner or mode (worst 56.7 ps at SS) | release 1.3, sign-off and `scripts/clock_report.py` |
| clock balance (R8) | engines and spine groups within 20 ps at SS and FF | PASS: every engine, group and port register within 20 ps at SS and FF; the furthest are clk engines 4 and 5 at -17.3 and -17.5 ps at SS | PASS: every engine, group and port register within 20 ps at SS and FF; the furthest, by the trim ECO's own extraction, is `clknet_leaf_17_clk_regs` at +19.7 ps at FF | release 1.3, `scripts/clock_report.py`; the furthest item from release 1.2's trim ECO second run, whose wires the hold stage keeps |
| SLVT share | at most 25% of cells | 0% of 177,513 cells across both levels, all LVT | 0% of 176,829 cells across both levels, 7 RVT and the rest LVT | release 1.3, `scripts/vt_share.py` |
| SRAM power | 2 mW and 0.5 mW an instance | 9 instances within budget | 9 instances within budget | release 1.3, `scripts/sram_power.py` on each engine |
| power | | engine 11.18 mW; top 72.6 mW with its engines | engine 11.24 mW; top 74.0 mW | release 1.3, sign-off (TT) |
| mutants | 26 of 30, 14 of 20 in control | engine 26 of 30, 17 of 20; top 29 of 30, 20 of 20 | the same draw | release 1.3, sign-off |
| coverage | 90% of lines and branches | top 100% and 99.7% | the same | release 1.3, sign-off |

The layout figures rest on the SRAMs' typical-only views and are estimates where a path or the power passes through a macro.

## Release 1.3

Version 1.3 contains both revisions of both levels, A and B, built from the committed files by `make signoff`: for each, its GDS, LEF abstract, Liberty at SS, TT and FF, functional and scan netlists with a file of each chain's order and length, SPEF at each corner, one whole SDC a mode (`func`, `shift`), and the sign-off report of the run that passed, collected by `make handoff` under build/handoff with a manifest that names the commit and run of each file. The integration notes cover both revisions; their tables come from release 1.3's layouts, and their section Cells names the RVT cells of revision B's top. Nothing built is committed; the release is rebuilt from commit 65ce232 by the commands below. Version 1.2 (commit 4a64a7d, runs/release_1_2.rst) differs only in revision B's top, whose seven AO21x1 cells were LVT and whose flat timing failed; revision A's top is the same layout in both. Version 1.1 (commit 9fcba34, runs/release_1_1.rst) took the first trim ECO run's tops, and version 1.0 (commit c833dbe, runs/release_1_0.rst) the repair stage's (`OLAND_OCT_TRIM=0` builds them again, with the hold stage after them).

What was run for release 1.3 (runs/release_1_3.rst): the stages of both revisions of both levels under make at their pinned thread counts, in the release run's clone, each resumed by its content key (the engines and the tops to their repair stages in release 1.0's invocations, the trim runs at commit fd40427, the first trim ECO run at commit 9fcba34, the second at commits 93a4923 (revision B) and 4a64a7d (revision A)); then, in one invocation of `make signoff SIGNOFF_FLAGS=--record JOBS=6` at commit 65ce232, the hold stage, the final databases and views, `signoff` on the four configurations with `--record`, on each of the four layouts the project's scripts (scan shift through every chain, flat timing across both levels, the clock report with slew and R8, SRAM power, the Vt share, strap ends, floorplan rules), `make compare-pins` on both levels and `make handoff`. Beside it, `signoff run --release` on the four configurations, each with its own output folder. Before the stage existed, two of the swaps were made by hand in a copy of release 1.2's revision B top, and `signoff run --only` passed its logic, timing, layout and decks groups on it.

What was not run or not judged: no single uninterrupted run from an empty folder built release 1.3 (see the open list); sign-off's `lock` check had no locked folder beside the clone and was not applicable there; `antenna` was not applicable (the kit has no antenna rules), nor were `rebuilt` (no committed view is listed) and `faults` (no project fault is listed); the flow's own `make lvs`, which fails as installed, was not used (sign-off's `lvs` check was); the chip's drop from its bumps to the block's pins and any silicon measurement are outside this release.

Listed misses: none of the targets; the weaknesses in the open list below stand, among them revision B's flat hold margin of 0.9 ps at FF and the engines' views, whose clock-to-output arcs at FF read above the engine's own paths.

## Closed and open

Closed:
- The specification (the plan, the interface, the review table with R1 to R16, the integration notes) and the Python reference model with its lidar workload generator and generated cases.
- The RTL of both levels at full size, and a self-checking testbench of twelve runs from the specification, which passes at both levels, with mutants and coverage in CI. The bench checks the stack macro's access order, the settings that the core starts with after a core reset, `COMMIT` writes during the reset included, and a snapshot that meets a core reset.
- Both revisions of both levels to GDS and hand-off views under make at pinned thread counts, each signed off (SIGNOFF PASS, and SIGNOFF PASS with `--release`) in releases 1.0, 1.1, 1.2 and 1.3, with scan stitching through both levels, clock trees split to a 60 um reach, clean detailed routes, scripted change stages on the routed databases, and flat timing across both levels.
- Revision B's sign-off configurations, with `[frozen]` tables on revision A's netlists; the engine's 14.202 um strip derived in the plan; supply pins that both revisions share; revision A's scan chains kept in revision B by the stitching stage's `CHAIN_ORDER`.
- The top's clock balance (R8) on both revisions: the clock trim (two trim runs, the lockup latches of each clock on a branch of inverter pairs of their own, then the trim ECO's dropped drivers and sizes on the extracted wires, run a second time on its own routed result where an item is still over) brings every item within 20 ps at SS and FF (revision A since release 1.1, revision B in release 1.2).
- Flat timing across both levels on all four layouts (release 1.3): the top's hold stage swaps LVT cells of the top for their RVT twins, with no wire changed, on paths whose flat hold slack at FF is under 5 ps, chosen on the flat design one corner a session; on revision B's top seven swaps lift the worst from -1.7 to +0.9 ps.
- The power grid's strap ends, checked on the grid's own geometry by `scripts/check_strap_ends.tcl` on all four layouts.
- The pin comparison between two revisions, `scripts/compare_pins.py`, which the acceptance of revision B rests on, and `make handoff`, which collects each level's and revision's views, per-mode SDC and sign-off reports with a manifest; both with bad and good cases in `make script-tests`, and both run by the release run.

Open (nothing stands in `signoff/pending`):
- The tops are not laid out and signed off on the current RTL (Status above), and no top figure in the table describes it. Still to run on the new layout: both tops' change stages, final databases and views, their sign-off runs with every project script (the clock report's slew and R8, flat timing in both modes with its endpoint check, the abstract check on the final LEF of both revisions, revision A's IR drop fed from its supply pins only), `make compare-pins`, `make handoff`, and the integration notes' tables and counts of feed points from that run. At commit 39b5db3's invocation the whole build took about six and a half hours without the top's clock trim, which added about three hours on revision A and five and a half on revision B; on this machine the stages take about twice as long, so the build takes more than one session, and it finishes only where the build folder lasts from one session to the next, each stage then standing by its key.
- Revision B's `electrical` failure (11 of 13 items, by the progress lines of its sign-off run at commit b0777f1) was not read item by item, and its cause is not known; it is to be read on the new final top and mended in the flow, or listed in `signoff/pending` with its figure and cause.
- The trim ECO's clock edge step (commit b0777f1) sized the two drivers over 58 ps on revision A's lost top; the clock report has not run on a top that has the step. Its procedures have cases in `make script-tests` (tests/cases/scripts/clock_edges), one of which runs the trim ECO as it was before the step and fails.
- The abstract check (`scripts/check_abstract_tracks.py`) has run on small cases and on one abstract that the views stage's abstract section wrote from revision A's placed top of commit 39b5db3's invocation, where it passed (965 reserved tracks clear of 68 M7 shapes, the nearest 32 nm away), not on a final top. Flat timing's endpoint check and its shift mode with `test_mode` at 0 ran, besides the small cases, on revision A's routed top of that invocation before its change stages (every one of its 55,226 endpoints in shift clocked and constrained, where the scripts without the `test_mode` hold find 49,302 unconstrained), and on revision A's final top at commit b21534c's flow, where flat timing passed; neither top exists any more.
- The top's change stages (clock, repair, trim and trim ECO) estimate clock nets with the platform's clock wire resistance, about 51 ohm/um, where the stages before them set M5's, about 19 ohm/um. On revision B's first trim run of commit b0777f1 the estimate of the lockup latch branches' long repeater nets read 44 to 97 ps later than their routed wires, against 9 to 23 ps with M5's resistance, and the run left 7 items over 20 ps (worst 57.7 ps); the second trim run, which times the branches on their extracted wires, brought every item within 20 ps (runs/release_1_4.rst). The setting was left as it is, since changing it changes every top stage from the clock stage on.
- Sign-off's bench takes at most twelve runs, so `+test=reset_settings` and `+test=reset_snapshot` took the places of `+test=core_reset +seed=2` and `+test=both_resets +seed=2`.
- The sweeps of minimum-length core resets in `+test=reset_settings` pass on the RTL before commit 6fb22ca too; only its long resets, with a `COMMIT` inside, catch that fault.
- Sign-off's bench allows no reference inside the design, so `+test=reset_snapshot` judges the snapshot at the ports: every status byte from one copy, before or after the reset, over a sweep of reset times. At the ports the fault before commit 6fb22ca, a second copy just before the ring side's load, does not show; the assertion in `snapshot_link.sv` catches it, and the holding register itself was watched only by a probe bench outside the repository (runs/reset_handshakes.rst).
- `scripts/check_abstract_tracks.py` fails on an M7 shape that covers any part of a reserved track's wire, and prints how close the nearest shape comes, but does not hold that distance to a spacing rule. The views stage takes the abstract's M7 obstructions from a second, unmerged abstract by the text layout that the installed OpenROAD writes, and stops if it cannot find that layout.
- The engines' Liberty views read clock-to-output above the engine's own paths at FF, which is optimistic for hold at the top, and the change stages repair hold on those views. On revision B's engine, the FF view's arc to `oc_data[4]` stands 9.0 ps above the path's maximum and 16.7 ps above its minimum at 5 fF; 2.8 ps of that is the SDC's port driver, which `set_drive 0` after the SDC's `set_driving_cell` leaves in every arc, and the rest above the maximum was not traced (runs/release_1_3.rst). Writing the views from an SDC without the driving cell is left out of the layout now being built, which takes only the repairs and the change stage's mends named in the status above. The hold stage closes flat timing instead.
- Revision B's worst flat hold at FF is +0.9 ps (func and shift), on `u_spine.g_stream[3].u_buffer.skid_data[4]`: a threshold swap adds about 2.5 ps on those paths, the only top cell on each, and a larger margin would need delay buffers and a route of the top, which moves the clock coupling (next item).
- Each trim change stage routes the whole top again, which lays anew the wires beside the clock wires that it keeps and moves their coupling: in release 1.1 two spine nets on revision B's top gained 2.5 and 2.7 fF with the same wires, and the groups below them came out 5 to 10 ps later than the trim ECO's estimate; in the second run the engines moved by up to 6.3 ps at SS. The second run leaves `clknet_leaf_17_clk_regs` 0.3 ps within the limit at FF, by its own extraction. Spacing rules on the spine's wires, which would hold that coupling, were not tried: they would rebuild the tops from their clock stage.
- A trim run that keeps its input writes it, from the trim's script, after its extraction, which drops the router's patches; the trim's rules copy the input database over such a run's output, and the script still writes the other. It is in the keys of the trim runs that the release keeps.
- The trim ECO takes the trim's procedures and its repair and routing sections from the trim's script as text, and its choice of the cells to size repeats 18 lines of the trim's size step: the trim's script is in the keys of both trim runs, whose layouts releases 1.1 and 1.2 keep, so it was not split into a shared file.
- `scripts/clock_report.py` and `scripts/flat_timing.py` each add the RVT twins of the LVT Liberty files in the same six lines (and `scripts/scan_shift.py` in a form of its own), next to the LVT lists that they already each had; no shared module was made, since release 1.3 ran the scripts as they are.
- The lockup latch branch of ring_clk on revision A's top has its repeaters up to 60 um apart, which gives 58.2 ps of edge at SS against the 60 ps limit.
- No release was built by one uninterrupted run: release 1.0 is three invocations of one command across commits 7930d47, e304645 and c833dbe, release 1.1 adds the trim stages (commits fd40427 and 9fcba34) and one more invocation at commit 9fcba34, and release 1.2 the second trim ECO run (commit 93a4923) and an invocation at commit 4a64a7d, and release 1.3 one invocation at commit 65ce232 for the hold stage and all after it; the whole build takes about six and a half hours here without the trim, and the trim adds about three hours on revision A and five and a half on revision B at eight threads with the other top beside it. In release 1.0 the engines were built in the first two invocations and stood by their keys in the third. In the third, the invocation's own revision A top sign-off stopped with SIGNOFF ERROR because a separate `make oland_oct-signoff` of the same layout held its output folder; that separate run gave SIGNOFF PASS, and the invocation's project scripts ran on the layout (see the record).
- The engine's SDC still gives its reset inputs an input delay against its mean-arrival register, so its one-period bound from the pin is shortened by that register's clock arrival. The engine meets the shorter bound, and changing its SDC would rebuild both engines, so it was left.
- The top's mutant draw on the current RTL (`make ci` at commit 4cb35bf: 29 of 30, control 20 of 20) leaves survivor 21, the reset value of the first flop of an engine's settings `need` synchronizer set to 1. We hold it equivalent by reasoning, not by proof: that value reaches `need_sync` only in the first cycle after a ring reset's release, when `pending` is 1 from the ring reset and the synchronized acknowledge 0 from its own, so the ring side starts its transfer at that edge either way and `request` masks the pulse in the next. The sign-off command did not prove it equivalent.
- In revision B's first top layout the flow's change stages, which read the SDC again after each extraction, did not show the reset input paths that the views stage (one corner a session) and sign-off showed at -5.7 ps. With the resets no longer referenced to a register, the question did not arise again; why those stages lost the paths was not traced.
- Revision B's engine has 4.2 ps of clock slew left at its worst tree pin (55.8 ps against 60).
- At the start of a clean `make signoff`, the root Makefile's key computation prints "cat: ... oct_engine_scan_chains.txt: No such file" once, before the engine's chains exist. The revision B stages that read the file start after it exists, so it changes no result; the message stands.

## Tools

The project needs these installed tools, and installs nothing else but pytest:

| tool | use |
|---|---|
| `signoff` (1.6d) | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD (26Q2) and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform | synthesis (through ORFS), floorplan to GDS (the project's own stages) |
| OpenSTA (`sta`) | flat timing across both levels, and the top's hold stage's choice of cells |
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
| `make oland_oct-trim` | the top's clock trim on the repaired top: two trim runs and two runs of the trim ECO, each routed again where it changes anything. It is in the chain: the hold stage takes the second trim ECO run's top, and `OLAND_OCT_TRIM=0` gives it the repair stage's top instead, as in release 1.0 |
| `make oland_oct-hold` | the top's last change stage: RVT twins for the LVT cells of the top on paths whose flat hold slack at FF is under 5 ps, chosen by sta on the flat design and kept where setup at SS keeps 25 ps, with no wire changed; the final database takes its top |
| `make oct_engine-signoff`, `make oland_oct-signoff` | a level's whole sign-off run, then the project's scripts on its final layout |
| `make signoff` | both revisions of both levels from the committed files to GDS, the four sign-off targets, `make compare-pins` and `make handoff` |
| `make compare-pins` | the pin comparison of the two revisions at each level, on the abstracts and the final DEF |
| `make integration-tables` | the integration notes' tables (outlines, pins, clock insertion, scan chains) from the four layouts |
| `make handoff`, `make handoff-a`, `make handoff-b` | each level's and revision's hand-off folder under build/handoff, from a passing sign-off run, with its manifest |
| `make script-tests` | the project's own scripts on bad and good inputs from tests/cases/scripts |

Build results go to build/, which is never committed. Most of a whole `make signoff` from a clean checkout goes to detailed routing and the ECO stages: in top run 4, with other runs beside it on this machine, the engine's route took 62 minutes at four threads and its ECO stage 43 at eight, and the top's route 29 minutes, its clock stage 47 and its repair stage 36 at eight. The top's clock trim adds, at eight threads with another top beside it, 60 and 64 minutes for its two runs and 53 for the trim ECO on revision A, and 90, 88 and 85 minutes on revision B; the trim ECO's second run took 3.5 minutes on revision A, where it kept its input, and 74 on revision B. The hold stage took 8 and 9 minutes on the two tops side by side. Every stage runs at a thread count that its level pins in the Makefile, so that a rebuild repeats the layout: the engine built from an empty folder matched engine run 5 file for file. `SIGNOFF_FLAGS=--record` writes a sign-off run's figures to runs/signoff.csv.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, engine, top |
| tb/ | the top-level testbench and simulation models |
| model/ | the Python reference model, workload generator and case generator, with its tests |
| tests/cases/ | generated test cases, and the project's own inputs for the flow's checks and the project's scripts |
| constraints/ | SDC of each level, both modes |
| flow/ | ORFS synthesis settings and the project's Tcl stages |
| scripts/ | the project's own checks: floorplan, four-state run, scan shift, clocks (slew and R8 balance), flat timing, SRAM power, SLVT share, supply strap ends, the sensor bus tracks in the top's abstract, pin comparison between revisions |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the run table, run records, layout pictures |
