Top, fourth whole sign-off run, from a clean build
==================================================

Both levels were built from an empty build folder in a fresh clone, every stage under make at its pinned thread count, with nothing installed or keyed by hand. The engine ran through ``make oct_engine-signoff`` with the flow of commit 5bb10d7, whose engine stages are those of commit c11e04d. The top's stages up to the route ran through ``make oland_oct-route`` at commit c11e04d. Then ``make oct_engine-signoff`` and ``make oland_oct-signoff``, the two halves of ``make signoff``, ran side by side at commit c11e04d with ``SIGNOFF_FLAGS=--record``, ``JOBS=4`` for the engine and ``JOBS=10`` for the top. Before the top's sign-off command started, the pending list was updated to commit 06bb50b, which removed the top's setup row. No flow file changed after c11e04d.

The engine passes with every project script, as in engine run 5. The sign-off command gives SIGNOFF PASS at the top, 28 checks passing, with flat timing, the scan shift, the SLVT share, the strap ends and the floorplan rules passing. The fresh clone stands outside the project's own checkout, so its ``lock`` check had nothing to compare and was not applicable; in the working checkout the same layout passed ``lock``, and failed only ``slack``, on the stale setup row, and ``record``, without ``--record``. The clock report's R8 balance check still fails on seven items, listed below, and stays in the pending list.

Reproducibility
---------------

The engine built from the empty folder is the layout of engine run 5: its final DEF, netlist, abstract and Liberty views have the same checksums, and its GDS differs only in the date stamps of its structures (534 bytes). The top's routed database equals, byte for byte, the one that the working build folder held from the same stage keys. A copy of the same ECO and sign-off stages in the working build folder, started an hour earlier from that routed database, gave the figures below before this run reached them.

Setup at SS
-----------

Run 3 missed setup by 17.7 ps at SS from ``m_occ_tready`` to ``u_merger.u_output.skid_data[36]``. The path carried two hold buffers, 119 ps and 83 ps at SS: the first on the input port from the tree stage's repair, the second in front of the register from the repair stage's hold repair. Hold repair ran on estimated wires, where the path still met setup with 0.0 ps, and the route took the rest.

The repair stage now repairs hold with a setup margin of 25 ps (``repair_timing -hold -setup_margin``), and then sizes cells for setup with the same margin, without new buffers, since buffering inside the incremental global route stopped with GRT-0703 before. The clock stage's group balance also moved the output buffer's registers nearer the register mean.

.. code-block:: text

   timing 5_4_repair_hold func slow: setup wns 41.8 ps without latch borrowing, at u_engine0/scan_in[5]
   timing 5_4_repair func slow: setup wns 31.6 ps, tns 0.0 ps, hold wns 15.5 ps, tns 0.0 ps
   timing 5_4_repair func fast: setup wns 141.8 ps, tns 0.0 ps, hold wns 11.4 ps, tns 0.0 ps

In sign-off the worst setup slack is +28.7 ps at SS, from ``rst_n``, with no latch borrowing, and hold is +11.4 ps at FF.

Clock balance (R8)
------------------

After the route the spine's register groups spread from -26.6 to +34.2 ps around the register mean at SS, and the engines stood 35 to 46 ps late at both corners. A delay buffer adds 18.2 ps at SS and 10.1 ps at FF, while the groups' and the engines' offsets scale differently between the corners, so whole buffers can't meet a target at both. Three attempts were made on the same route:

- Run 3 (commit 5ff27ad): engines to the latest engine, then the root to the register mean, groups untouched.
- Attempt 2 (commit fb506e9 with the first half of 13e2fdf), run as a trial through its reroute: each group takes the buffer count nearest one target pair, chosen on a 1 ps grid so that the worst group lies nearest the new mean, and each engine the count, on its tap or the spine's root, nearest the mean at the worse corner.
- Run 4 (commit 13e2fdf): as attempt 2, and the first buffer of each root and engine chain may take another size (BUFx6f to BUFx4, 17 to 26 ps at SS); chain output flops and port registers more than 15 ps off move to a near net or hang from the feed whose chain lands nearest the mean; a chain that feeds moved registers is lengthened on their own offset in each round.

.. list-table:: Arrival against the top's register mean, flow's extraction after the stage named
   :header-rows: 1

   * - attempt
     - clk engines, SS / FF
     - clk port registers, SS / FF
     - ring_clk engines, SS / FF
     - ring_clk port registers, SS / FF
   * - route, before any
     - +35.5 to +42.9 / +38.2 to +46.3
     - -26.6 to +34.2 / -12.7 to +24.8
     - +15.6 to +31.2 / +14.6 to +29.5
     - -4.1 to +39.9 / -2.6 to +55.8
   * - run 3, repair stage
     - -20.7 to -10.9 / +7.5 to +17.0
     - -28.4 to +38.3 / -13.9 to +28.5
     - -41.6 to -13.7 / -12.1 to +1.9
     - not kept
   * - attempt 2, clock stage
     - -20.9 to -12.2 / +7.7 to +17.8
     - -19.4 to +10.8 / -7.2 to +12.2
     - -12.4 to +9.2 / -0.3 to +11.9
     - -38.8 to +8.2 / -8.3 to +29.1
   * - run 4, clock stage
     - -18.7 to -8.2 / +8.1 to +19.4
     - -13.9 to +11.9 / -7.5 to +13.8
     - -18.0 to +3.8 / -2.8 to +9.5
     - -15.4 to +18.2 / -8.7 to +43.9
   * - run 4, repair stage
     - -18.0 to -7.8 / +8.6 to +19.5
     - -14.4 to +12.0 / -7.7 to +14.9
     - -25.3 to +5.4 / -4.2 to +10.4
     - -11.0 to +36.4 / -8.5 to +57.0

On run 3's layout ``scripts/clock_report.py`` found 343 items over 20 ps, on attempt 2's clock stage 8, and on run 4's final layout 7:

.. code-block:: text

   over: slow func: clk group:clknet_leaf_31_clk_regs +83.9 ps from the register mean (7 sinks), over 20
   over: slow func: ring_clk group:ring_clk_eco_chain_end_1_0_net_04434 +36.4 ps from the register mean (1 sinks), over 20
   over: slow func: ring_clk port:scan_end_7/CLK +36.4 ps from the register mean (1 sinks), over 20
   over: slow func: ring_clk engine:u_engine4 -25.3 ps from the register mean (1 sinks), over 20
   over: slow func: ring_clk engine:u_engine5 -24.4 ps from the register mean (1 sinks), over 20
   over: fast func: ring_clk group:ring_clk_eco_chain_end_1_0_net_04434 +57.0 ps from the register mean (1 sinks), over 20
   over: fast func: ring_clk port:scan_end_7/CLK +57.0 ps from the register mean (1 sinks), over 20

Each has a cause that this run does not remove:

- The seven ``clk`` lockup latches are counted by the falling edge that opens them. At SS every tree buffer passes a falling edge slower than a rising one (BUFx2 by 2.1 ps, BUFx12 by 3.5 ps), and over the tree's stages that adds to 84 ps. By their rising edge the latches are within the window. A tree that alternates inverters, or a latch branch of its own, would be needed.
- ``scan_end_7`` is the output flop of ``ring_clk``'s chain at the north end, where no ``ring_clk`` net within 60 um is near the mean. Its feed chain was sized on placed wires to -16.9 ps at SS and +16.7 ps at FF, and the routed wires of its 110 um path added about 30 ps at both corners.
- ``ring_clk`` reached engines 4 and 5 within 12 ps after the clock stage, and 25 ps early after the repair stage's reroute, which laid the tree's long north wires again.

The worst flop and engine items at FF (+19.5 ps at engine 5 on ``clk``) are within the window by less than a picosecond, so R8 is not robust to the next reroute either.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - sign-off command
     - 26 passed; slack fails
     - SIGNOFF PASS
   * - setup at SS (sign-off)
     - -17.7 ps, 2 endpoints
     - +28.7 ps, no latch borrowing
   * - hold at FF (sign-off)
     - +9.8 ps
     - +11.4 ps
   * - clock slew (sign-off), port skew
     - 49.6 ps, 59.1 ps
     - 43.3 ps, 57.0 ps
   * - flat timing
     - PASS: setup 0.0 ps (latch), hold +3.1 ps
     - PASS: setup +12.5 ps at SS, hold +3.1 ps at FF
   * - clock report, R8 items over 20 ps
     - 230 at SS, 113 at FF
     - 5 at SS, 2 at FF
   * - clock report, tree pins over 60 ps
     - 0
     - 0 (worst 50.3 ps at SS)
   * - route markers after route, clock and repair stages
     - 0, 0, 0
     - 0, 0, 0
   * - cell area (top) and wire length
     - 1,769.9 um2, 107,133 um
     - 1,791.8 um2, 107,361 um
   * - power and IR drop
     - 72.33 mW, 1.32%
     - 72.62 mW, 1.32%
   * - mutants, coverage
     - 29 of 30, 20 of 20; 100% and 99.7%
     - 29 of 30, 20 of 20; 100% and 99.7%

``make handoff-a`` then collected both levels from this build, 70 files each with their manifests, from sign-off runs whose verdict is PASS and whose inputs were unchanged.

Stage times in the clean build, with other runs beside them on the machine: the engine's detailed route 62 minutes at four threads and its ECO stage 43 minutes at eight; the top's floorplan to global route 17 minutes, detailed route 29 minutes, clock stage 47 minutes and repair stage 36 minutes at eight, final database and views 5 minutes at four. The top's sign-off command took about 25 minutes at ``-j 10``, its DRC 20 of them.
