Release 1.2: the trim ECO's second run
======================================

.. image:: oland_oct_trim_eco.png
   :alt: Revision A's top after the trim ECO: spine on the west, six engines in a column

.. image:: oland_oct_b_trim_eco.png
   :alt: Revision B's top after the trim ECO's second run, 14.202 um narrower

Release 1.2 runs the trim ECO a second time (``5_8_trim_eco``) on its own routed and extracted result, where an item is still over the limit, and the final database takes that run's top. On revision A's top no item was over, and the run kept its input; on revision B's it brought the two leaf groups over the limit back within it. Everything before the trim ECO's second run is that of release 1.1 (runs/release_1_1.rst). This record gives why release 1.1's groups came out late, the second run, a fault in the kept input that the first invocation found, and the release's invocation.

How the layouts were built
--------------------------

Every stage ran in the release run's clone, on this machine, and resumed by its content key:

- the engines of both revisions, and both tops up to the repair stage: release 1.0's invocations (commits 7930d47, e304645 and c833dbe);
- both tops' two trim runs: commit fd40427; both tops' first trim ECO run: commit 9fcba34 (runs/release_1_1.rst);
- revision B's second trim ECO run: ``make oland_oct-trim`` at commit 93a4923, eight threads, 4,460 s;
- revision A's second trim ECO run: at commit 4a64a7d, inside the invocation below (208 s); it kept its input, and its database is a copy of the first run's, byte for byte;
- the final databases and views, and everything after them: ``make signoff SIGNOFF_FLAGS=--record JOBS=6`` at commit 4a64a7d, started 2026-12-28 03:37:37 UTC with ``runs/signoff.csv`` as committed (below).

Why release 1.1's groups came out late
--------------------------------------

In release 1.1, the trim ECO had made the drivers of ``clknet_leaf_17_clk_regs`` and ``clknet_leaf_18_clk_regs`` smaller on revision B's top, and once routed the two groups stood 5.9 / 3.7 and 9.6 / 6.9 ps (SS / FF) later than the stage's estimate, 0.0 and 0.3 ps over the limit at FF. This release read both databases again, outside the flow, with the stage's own procedures (estimate-only runs at four threads, each extracted at both corners):

- Between the second trim run's top and the trim ECO's, the two groups' sinks and the cells on their paths for ten stages up, their masters and places were the same, but for the resized drivers; the leaf nets' resistance and capacitance differed by under 5%.
- Resizing the five leaf drivers that the stage had made smaller, on the second trim run's extracted top, gave the stage's estimate again to 0.2 ps, and reading the parasitics afresh after the resize gave the same to 0.1 ps: the estimate was not stale.
- Along each group's path from the clock root, the routed top's arrival left the estimate's at two spine nets, ``clk_reach_spine_28_net1717`` and ``clk_reach_spine_6_net1695``: their resistance was the same to the milliohm, so their wires had stayed, and their capacitance had risen from 7.68 to 10.17 fF and from 19.03 to 21.75 fF. The added capacitance comes from the wires beside them, which the full route laid again; the edge at the next buffer's input grew from 27.7 to 33.5 ps at SS, and at the groups' sinks the arrival stood 8.8 ps (``clknet_leaf_18_clk_regs``) and 5.2 ps (``clknet_leaf_17_clk_regs``) later at SS than on the estimate's parasitics.
- Of the 189 items, the 176 whose driver kept its size moved by -0.5 / -0.2 ps on average (standard deviation 1.3 / 0.9 ps); of the twelve edited groups, nine came within 2.3 ps of their estimate, and three 5 to 10 ps later: the two below those spine nets and ``clknet_leaf_9_clk_regs`` (+5.1 / +3.3 ps), whose path was not read.

So the estimate on the kept wires was right for the cells that it changed, and the full route that follows it moves the coupling of wires that it keeps. A second run of the stage reads the routed result, and touches only what is near the limit.

The trim ECO's second run
-------------------------

The stage (``flow/oland_oct/trim_eco.tcl``, unchanged) runs again on the first run's routed top, with ``TRIM_WINDOW`` 17 in place of 12, so that only items within 3 ps of the limit are edited; it keeps its input where no item is over the limit. An estimate-only run at 12 (``TRIM_ROUTE=0``) made the same edits to the items near the limit, and two more sizes on engines 2 and 4 that stood within the limit.

On revision B's top it started with 2 items over, at 20.3 ps, and made five edits:

- clk engine 1 (-0.1 / +17.6 ps) dropped its BUFx3 driver, predicted -17.7 / +7.6 ps, and the buffer ahead of it went from BUFx6f to BUFx5 (-12.0 / +11.1 ps);
- ``clknet_leaf_9_clk_regs`` (-10.6 / +18.9 ps): driver BUFx2 to BUFx3, -16.7 / +16.1 ps;
- ``clknet_leaf_17_clk_regs`` (-10.6 / +20.0 ps): driver BUFx10 to BUFx6f, -11.8 / +18.7 ps;
- ``clknet_leaf_18_clk_regs`` (+2.8 / +20.3 ps): driver BUFx4 to BUFx6f, -10.4 / +12.8 ps.

Clk engine 0 (-0.1 / +19.3 ps) took no edit: its driver is a hold buffer, not among the sizes, and no size of the buffer ahead moved it by 1 ps. Placed: 0 items over, worst 19.4 ps (engine 0); hold repair added 1 hold buffer and setup repair resized 6 cells; 22 nets got new guides. Routed: 0 markers, 0 items over, worst 19.7 ps (``clknet_leaf_17_clk_regs`` at -10.1 / +19.7 ps); ``clknet_leaf_18_clk_regs`` -7.8 / +14.5 ps, ``clknet_leaf_9_clk_regs`` -11.9 / +18.5 ps, engine 0 -5.3 / +15.7 ps. Setup +24.0 ps at SS, hold +13.2 ps at FF by the stage's extraction. The route again moved items that it did not edit: the engines by up to 6.3 ps at SS (engine 5), earlier, and the 185 items whose driver kept its size by -0.1 / -0.1 ps on average (standard deviation 1.4 / 0.9 ps).

The kept input
--------------

The first invocation, at commit 93a4923 (02:55 UTC), built revision A's second run, which kept its input. The trim's script writes a kept input after its extraction, and ``extract_parasitics`` drops the router's patches: sign-off on that top failed ``routing`` (10,564 minimum-area markers on M2 and 1,078 on M3 to M6, 469 corner spacing markers on M2 to M5, and 15 other spacing markers on M3) and ``lvs`` read three M2 wires of the database missing from the GDS (the log does not name the top; revision B's, the same layout in both invocations, passed ``lvs`` in the second). The invocation was stopped before the tops' reports were written. The trim's rules now copy the input database over such a run's output (commit 4a64a7d); the script stays as it is, since it is in the keys of the trim runs that the release keeps. No earlier trim run had kept its input.

The invocation at commit 4a64a7d
--------------------------------

``make signoff SIGNOFF_FLAGS=--record JOBS=6`` ran in the same clone after ``git pull``, with revision A's top stages from the second trim ECO run on, and everything after them, removed from the stopped invocation, and with every other stage standing by its key. It took 72 min 47 s of wall time (peak resident 9.0 GB) and ended with exit status 2, from revision B's top target, whose flat timing failed.

.. list-table::
   :header-rows: 1

   * - check
     - engine A
     - engine B
     - top A
     - top B
   * - sign-off (``--record``)
     - PASS, 27 passed
     - PASS, 28 passed
     - PASS, 28 passed
     - PASS, 29 passed
   * - ``signoff run --release``, own ``--out``
     - PASS, 28 passed
     - PASS, 29 passed
     - PASS, 29 passed
     - PASS, 30 passed
   * - setup at SS, hold at FF (sign-off)
     - +12.5, +7.5 ps
     - +20.8, +5.2 ps
     - 0.0 ps (a lockup latch borrowing), +13.5 ps
     - +24.0, +12.7 ps
   * - flat timing (setup SS, hold FF)
     -
     -
     - PASS: 0.0 (a latch borrowing), +7.5 ps
     - FAIL: +24.0, -1.7 ps (TNS -2.2 ps, func and shift)
   * - scan shift
     - PASS
     - PASS
     - PASS, 8 chains
     - PASS, 8 chains
   * - clock report
     - PASS
     - PASS
     - slew PASS (worst 58.2 ps at SS, ring_clk's latch branch); R8 PASS
     - slew PASS (worst 56.7 ps at SS); R8 PASS, 435 items checked
   * - SRAM power, SLVT, strap ends, floorplan rules
     - PASS (9 instances; 0.0%; 23,582 vias; 7 rules)
     - PASS (9 instances; 0.0%; 21,057 vias; 7 rules)
     - SLVT 0.0% of 177,513 cells; strap ends PASS (73,987 vias); floorplan 6 rules PASS
     - SLVT 0.0% of 176,829 cells; strap ends PASS (73,529 vias); floorplan 6 rules PASS
   * - die, IR drop, power (sign-off)
     - 13,902.8 um2, 0.43%, 11.18 mW
     - 12,572.3 um2, 0.37%, 11.24 mW
     - 112,555.5 um2, 1.32%, 72.6 mW
     - 103,920.1 um2, 1.38%, 74.0 mW

Revision B's flat timing at FF (``build/oland_oct_b/flat_timing/func_fast_paths.rpt``, shortened):

.. code-block:: text

   Startpoint: u_engine3/u_emitter.out_data[4]$_SDFFE_PN0P_ (clk)
   Endpoint:   u_spine.g_stream[3].u_buffer.skid_data[4]$_DFFE_PP_ (clk)
   441.3  u_engine3/u_emitter.out_data[4]$_SDFFE_PN0P_/CLK   (launch, through clk_retrim_1_2 and the engine's tree)
   506.2  data arrival, by way of u_engine3/output3631 and _11411_ (AO21x1)
   490.9  u_spine.g_stream[3].u_buffer.skid_data[4]$_DFFE_PP_/CLK   (capture, clkbuf_leaf_16_clk_regs, BUFx4)
   +10.0 clock uncertainty, +7.0 library hold time: 507.8 required
   -1.7   slack (VIOLATED)

Revision A's top is the same layout as in release 1.1, and every one of its figures above equals release 1.1's. ``make compare-pins`` passed on both levels, on the LEF and on the final DEF. ``make handoff`` wrote the four folders, each with a manifest at commit 4a64a7d and sign-off verdict PASS (70 files each, 72 for revision B's top). ``--record`` changed only revision B's top figures in runs/signoff.csv: cell area, hold and setup slack, power and wire length. ``make integration-tables`` then wrote the integration notes' tables from these four layouts, and ``signoff run --release`` ran on the four configurations, two jobs each on the engines and three on the tops, each with its own output folder (engines 03:59 to 04:35 UTC, beside the invocation; tops 04:43 to 05:32 UTC).

What the release shows
----------------------

- The trim ECO's second run closes R8 on revision B's top: every item within 20 ps at both corners, the furthest 0.3 ps inside the limit by the stage's extraction, and the clock report agreeing that none is over.
- The full route after each trim change moves the coupling on the clock wires that it keeps, by up to 10 ps on a group's arrival in release 1.1 and 6.3 ps on an engine's in this run, which no estimate before the route sees.
- The second run moved engine 3's clock earlier and one spine group later, and a path between them, which sign-off reads through the engines' views with 13.2 ps of hold, misses hold by 1.7 ps in flat timing. Sign-off's hold report (``timing/func/FF/hold.rpt``) takes 321.9 ps from engine 3's clock pin to ``oc_data[4]`` from the engine's FF view; flat timing's path through the engine takes 307.1 ps (256.0 ps of the engine's tree, then 33.4 ps through the register, 4.9 through an inverter and 12.9 through the output buffer). The change stages repair hold on the views, and so did not see it; why the view's arc is 14.8 ps longer was not traced.
