# Oland-OCT

Oland-OCT is the geometry front end of a point-cloud encoder for automotive lidar recorders. It voxelizes a 64-bit AXI4-Stream of points into 10-bit tile coordinates, deals each tile of up to 1,024 points to one of six identical octree engines, and merges the engines' occupancy bytes, with a header for each tile, onto a 32-bit AXI4-Stream to the entropy coder. It is built in ASAP7 at 1.0 GHz as two levels: the engine `oct_engine`, hardened once and placed six times, and the top `oland_oct`, which holds the spine logic west of the engine column.

![Placed top level: spine on the west, six engines in a column, engine 0 at the south](runs/oland_oct_placed.png)

The specification is in doc/: the Oland-OCT plan, the Oland-OCT interface (every port and register), the design review table and the integration notes.

## Status

The RTL is that of commit 8e2e32d (the engine's small-node path and one-hot level select). The function figures come from the CI run of commit 60d9295, the engine's layout figures from its third whole sign-off run on commit 8e2e32d with the flow of 60d9295, and the top's from its placement on that engine. Neither level is signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | engine routed: -30.6 ps, only where the lockup latches drive `scan_out`; top placed: +32.3 ps (estimate, engine placed view) | engine sign-off run 3; top placement |
| hold at FF | slack >= 0 | engine routed: -12.0 ps on a few input paths | engine sign-off run 3 |
| throughput, `tile_cycles` on the workload | at most 16,384 cycles | 7,687 | testbench `+test=workload` |
| engine size | about 24,000 cells, 9 macros | 24,031 at the first synthesis (`QUEUE_DEPTH` 8), 25,255 with the small-node path; 9 macros | first synthesis; sign-off run 3 |
| top size | about 14,000 cells | 9,093 cells with the six engines as black boxes, at the first synthesis | top synthesis |
| macros | 54 | 54 (six engines of nine) | RTL |
| engine utilization, revision A | 50% | 50.5% routed, on a 146.232 x 91.53 um core | engine sign-off run 3 |
| engine utilization, revision B | 56% | not run on this RTL | |
| channels between engines | at most 10 um | 5.67 and 9.99 um | top placement, floorplan check |
| reserved M7 tracks | every third track free | 901 of 2,703 M7 tracks blocked over the outline | top placement, floorplan check |
| static IR drop, engine share | at most 1.0% | 0.44% | engine sign-off run 3 |
| SLVT share | at most 25% of cells | 0% (LVT only) | synthesis |
| SRAM power | 2 mW and 0.5 mW an instance | not checked per instance; 6.65 mW for the engine's nine macros | engine sign-off run 3 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | CI |
| coverage | 90% of lines and branches | 100% and 99.7% | CI |

The layout figures rest on the SRAMs' typical-only views and are estimates where a path or the power passes through a macro.

## Closed and open

Closed:
- The specification (the plan, the interface, the review table with R1 to R10 and six later cases, the integration notes) and the Python reference model with its lidar workload generator and generated cases.
- The RTL of both levels at full size, and a self-checking testbench of twelve runs from the specification, which passes at both levels, with mutants and coverage in CI.
- The engine's flow from synthesis to GDS and views, and the top's flow through detailed placement on the engine's outline; both levels are placed within 5% of the period.

Open (each stands in `signoff/pending` with its figure):
- The engine's sign-off misses: setup and hold slack and the port skew of the lockup latches, with no ECO stage yet; six clock-tree pins over 60 ps at SS in the project's clock report.
- The top's clock tree, routing and whole sign-off run on the current RTL, with the scan output flops of each chain and the flat timing across levels.
- Revision B of both levels on the current RTL, the pin comparison, the SRAM power script and the SLVT count.
- RTL freeze has not been declared.

## Tools

The project needs these installed tools, and installs nothing else but pytest:

| tool | use |
|---|---|
| `signoff` (1.6d) | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD (26Q2) and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform | synthesis (through ORFS), floorplan to GDS (the project's own stages) |
| Yosys 0.69 with read_slang | synthesis, and the four-state run's RTL conversion |
| Verilator 5.046 | the testbench, through `signoff` |
| Icarus Verilog 13 | the four-state reset run |
| KLayout 0.30 | GDS and layout pictures |
| Python 3.11 with pytest | reference model, case generator and the project's checks |

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | continuous integration: runs `make ci` |
| `make ci` | model tests, case check, four-state run, function checks of both levels, mutants and coverage, the engine through global placement with its floorplan check, the top's synthesis, and `signoff run --early` on both levels |
| `make cases` | regenerates tests/cases/ from the reference model |
| `make oct_engine-place`, `make oland_oct-place` | each level through detailed placement, with the floorplan check and a picture |
| `make oct_engine-final` | the engine to GDS and its hand-off views (LEF, Liberty a corner, netlist, SPEF, SDC) |
| `make oct_engine-signoff` | the engine's whole sign-off run, then the project's scan shift and clock scripts |

Build results go to build/, which is never committed.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, engine, top |
| tb/ | the top-level testbench and simulation models |
| model/ | the Python reference model, workload generator and case generator, with its tests |
| tests/cases/ | generated test cases, and hand-written bad inputs for the flow under flow/ |
| constraints/ | SDC of each level, both modes |
| flow/ | ORFS synthesis settings and the project's Tcl stages |
| scripts/ | the project's own checks: floorplan, four-state run, scan shift, clocks, flat timing |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the run table, run records, layout pictures |
