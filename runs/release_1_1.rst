Release 1.1: the clock trim in the chain
========================================

.. image:: oland_oct_trim_eco.png
   :alt: Revision A's top after the trim ECO: spine on the west, six engines in a column

.. image:: oland_oct_b_trim_eco.png
   :alt: Revision B's top after the trim ECO, 14.202 um narrower

Release 1.1 adds the top's clock trim to the chain: after the repair stage, two trim runs (``5_5_trim``, ``5_6_trim``) and the trim ECO (``5_7_trim_eco``), whose result the final database takes. The engines and every top stage up to the repair stage are those of release 1.0 (runs/release_1_0.rst). This record gives the trim ECO, how it was found, and the release's invocation.

How the layouts were built
--------------------------

Every stage ran in the release run's clone, on this machine, and resumed by its content key:

- the engines of both revisions: release 1.0's invocations 1 and 2 (commits 7930d47 and e304645);
- both tops up to the repair stage: release 1.0's invocation 3 (commit c833dbe);
- both tops' two trim runs: ``make oland_oct-trim`` at commit fd40427 (runs/oland_oct_trim_2.rst), eight threads each, side by side;
- both tops' trim ECO: ``make oland_oct-trim`` at commit 9fcba34, eight threads each, side by side (below);
- the final databases and views, and everything after them: ``make signoff SIGNOFF_FLAGS=--record JOBS=6`` at commit 9fcba34, started 2026-12-27 23:06:51 UTC with ``runs/signoff.csv`` as committed (below).

The trim ECO
------------

The second trim run left one item over 20 ps on revision A's top (clk engine 0 at -21.8 / +10.4 ps, SS / FF) and two on revision B's (``clknet_leaf_9_clk_regs`` at -22.2 / +14.3 ps and ``clknet_leaf_18_clk_regs`` at -22.0 / +5.7 ps). Every engine and group there stands within about 30 ps between its SS and FF offsets, so the window that the limit leaves is narrow, and the trim's whole delay buffers (about 12 / 7 ps each) can't place them in it. The trim ECO (``flow/oland_oct/trim_eco.tcl``) is a third change stage on the second run's routed and extracted top, for the engines and groups over 12 ps:

- an engine or one-sink group whose driver stands within 10 um of it and drives it alone drops that driver, where its sink is then predicted within the limit and its mean offset over the corners nearer zero by more than 2 ps;
- each driver, and the buffer ahead of it where that buffer drives it alone, then takes the size of BUFx2 to BUFx16f, larger or smaller, that leaves the item nearest the mean at the worse corner, by at least 1 ps, with the edge at the cell's input and its loads within 50 ps. A resized cell keeps its nets' extracted wires, so each size is timed on the routed wires;
- hold, slew and setup are repaired and the top is routed again by the trim's own sections, which the stage takes from the trim's script, as it takes the trim's procedures.

Runs of the trim ECO
--------------------

.. list-table::
   :header-rows: 1

   * - run (``make oland_oct-trim``, eight threads)
     - revision A
     - revision B
   * - commit c8b14fd (sizes only): placed, routed
     - 0 items over 20 ps, worst 17.5 ps; routed 0 markers, worst 17.5 ps; 54 min
     - 0 items, worst 19.0 ps; routed 0 markers, 1 item: clk engine 4 at -3.3 / +20.1 ps; 78 min
   * - commit 9fcba34 (a driver dropped, then sizes): placed, routed
     - no driver dropped; the same edits, and a ``5_7_trim_eco.odb`` byte-identical to commit c8b14fd's; 53 min
     - clk engine 4 dropped its delay buffer, then 17 sizes as before and one on engine 4's drivers; placed 0 items, worst 17.4 ps; 12 hold buffers; routed 0 markers, 2 items: ``clknet_leaf_17_clk_regs`` -10.6 / +20.0 ps and ``clknet_leaf_18_clk_regs`` +2.7 / +20.3 ps; 85 min

Revision A's edits, 12 sizes in one round: the drivers of clk engines 0 to 5 (engine 0's BUFx16f to BUFx4 and the BUFx10 ahead of it to BUFx2, the others' BUFx12 to BUFx4); ring_clk engines 4 and 5 (BUFx6f to BUFx2) and 3 (two buffers made larger, BUFx2 and BUFx12 to BUFx6f), and one ring_clk group's driver (BUFx12f to BUFx3); clk engine 0 came from -21.8 / +10.4 to -13.3 / +12.8 ps. Hold repair added three hold buffers. Routed, no item moved by more than 0.4 ps but the ring_clk group ``clk_reach_spine_39_net1644`` (2.1 ps).

Revision B, commit c8b14fd: 17 sizes, most of them leaf drivers made smaller (BUFx12 to BUFx2 to BUFx5, edges 41 to 50 ps). clk engine 4 (-4.0 / +19.2 ps) took no size, since none moved it by 1 ps at FF, and its route left it at +20.1 ps at FF. The groups of the leaf drivers made smaller came out 3.7 to 6.1 ps later at SS and 2.4 to 4.2 ps later at FF than the stage's estimate on the kept wires (``clknet_leaf_18_clk_regs`` from -7.2 / +13.3 to -1.1 / +17.5 ps); engines moved by 1.1 to 2.0 ps.

Revision B, commit abfa864 first dropped a driver only where its sink was then predicted nearer the mean at the worse corner by 2 ps. Its make run dropped nothing and was stopped in its sizes; an estimate-only run of the same script with each kept driver's prediction printed (``TRIM_ROUTE=0``, eight threads) showed that clk engine 4's BUFx6f delay buffer, which passes the edge in 15.7 / 9.0 ps, would leave it at -19.7 / +10.2 ps without it, 0.5 ps nearer. Commit 9fcba34 drops a driver where its sink is then within the limit and its mean offset over the corners nearer zero, so that the sizes can centre it: engine 4 dropped the buffer and came to -13.4 / +13.4 ps by two sizes, on the buffer ahead (BUFx6f to BUFx5) and the one ahead of that (BUFx12 to BUFx4).

Once routed, revision B's top again read later than the stage's estimate where leaf drivers had been made smaller: ``clknet_leaf_17_clk_regs`` from -16.9 / +16.1 to -10.6 / +20.0 ps and ``clknet_leaf_18_clk_regs`` from -7.2 / +13.3 to +2.7 / +20.3 ps (their drivers BUFx12f to BUFx10 and BUFx4), while engine 4 came out at -11.5 / +14.6 ps. The stage's choice of a smaller driver does not allow for that; a second run of the stage on its own result was not tried, since it takes about 85 minutes on revision B's top.

The invocation at commit 9fcba34
--------------------------------

``make signoff SIGNOFF_FLAGS=--record JOBS=6`` ran in the same clone after ``git pull``, with every stage up to the trim ECO standing by its key. It took 60 min 37 s of wall time (peak resident 9.0 GB) and ended with exit status 2, from revision B's top target, whose clock report failed R8.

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
     - +9.1, +12.1 ps
   * - flat timing (setup SS, hold FF), PASS
     -
     -
     - 0.0 (a latch borrowing), +7.5 ps
     - +20.7, +4.9 ps
   * - scan shift
     - PASS
     - PASS
     - PASS, 8 chains
     - PASS, 8 chains
   * - clock report
     - PASS
     - PASS
     - slew PASS (worst 58.2 ps at SS, ring_clk's latch branch); R8 PASS
     - slew PASS (worst 56.4 ps at SS); R8 FAIL, 9 items up to +20.7 ps at FF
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

Revision B's clock report:

.. code-block:: text

   over: fast func: clk group:clknet_leaf_17_clk_regs +20.0 ps from the register mean (17 sinks), over 20
   over: fast func: clk group:clknet_leaf_18_clk_regs +20.3 ps from the register mean (14 sinks), over 20
   over: fast func: clk port:u_merger.u_output.skid_data[15]$_DFFE_PP_/CLK +20.5 ps from the register mean (1 sinks), over 20
   (six more port registers of the merger's output at +20.0 to +20.7 ps)
   CLOCK REPORT FAIL: 9 items over 20 ps from the register mean

``make compare-pins`` passed on both levels, on the LEF and on the final DEF. ``make handoff`` wrote the four folders, each with a manifest at commit 9fcba34 and sign-off verdict PASS (70 files each, 72 for revision B's top). ``--record`` changed only the tops' figures in runs/signoff.csv: cell area, hold and setup slack, power and wire length. ``make integration-tables`` then wrote the integration notes' tables from these four layouts, and ``signoff run --release`` ran on the four configurations side by side, three jobs each, each with its own output folder (00:07 to 00:56 UTC).

Before the invocation, a separate ``make oland_oct-signoff JOBS=6`` in the clone on revision A's top, built from commit c8b14fd's trim ECO (the same ``5_7_trim_eco.odb``), passed 28 checks and failed ``record``: the clone's runs/signoff.csv held figures that an earlier failed run had written there, and it was restored from the commit before the invocation. Its scripts gave the same figures as the invocation's.

What the release shows
----------------------

- The trim ECO closes R8 on revision A's top: every item within 17.5 ps at both corners, the clock report's own count agreeing with the stage's to 0.1 ps.
- On revision B's top, the groups whose drivers the stage made smaller read up to 10 ps later at SS and 7 ps at FF once routed than on their kept wires, and two of them, with seven port registers on them, end up to 0.7 ps over the limit at FF.
- On revision A's top, the trim ECO's reroute moved its items by at most 2.1 ps from the stage's placed figures, where the trim runs' reroutes had moved items by up to 13 ps; on revision B's top the engines moved by up to 2.0 ps and the groups with smaller drivers by up to 10 ps at SS (``clknet_leaf_18_clk_regs``, -7.2 to +2.7 ps).
