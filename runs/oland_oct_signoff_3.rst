Top, third whole sign-off run
=============================

The top was built again from its RTL of commit 8767b62 on the engine of sign-off run 5, and run through ``make oland_oct-signoff JOBS=10 SIGNOFF_FLAGS=--record``. The stages up to the route ran with the flow of commit 5ab0162, the clock stage with that of 25c2051 and the repair stage onwards with that of 5ff27ad, each change restarting make from the stage that it changed. Every stage ran under make at its pinned thread count, and nothing was installed or keyed by hand. The sign-off command now passes every check but ``slack``, which misses setup by 17.7 ps at SS on two endpoints. Its ``clocks`` and ``drc`` checks pass, and failed only because run 2's pending rows for them were still listed. Flat timing passes. The top is not signed off.

Flat timing
-----------

Run 2's flat timing failed setup by 44.7 ps at SS on a path from the top's core reset synchronizer to engine 5's tile counters, which the top alone met on the engine's timing model. The path had two faults.

The first was in the top. The stream buffers took their ready as ``rst_n && !skid_valid``, so the synchronized core reset, a net that crosses the die, reached every engine's ``oc_ready`` through one gate, and the engine feeds that port into its tile counter's increment. The plan has each occupancy port meet a top register with no logic between. The ready is now a flop of its own in each buffer (commits 25bede9 and 8767b62). A first version used a separate ``live`` flop, which synthesis merged across all fourteen buffers into one flop, and its net again crossed the die: at global route it gave +1.8 ps from ``u_merger.g_engine[1].u_buffer.live`` to ``u_engine4/oc_ready``. The ready is now registered from the buffer's next state, which differs in every instance. ``s_pts_tready`` keeps its reset term, which the interface requires. The engine is unchanged.

The second was in the engine's views. ``write_timing_model`` writes raw arcs whatever the derates, and the top derates only a model's delay arcs, so each setup and hold check of the model lost 5% of the engine's own data and clock paths. With engine 5's cells and nets set to 1.0 in a flat session, the -44.7 ps path came out at +1.5 ps. A session per corner now adds to each check the difference of its input's slack without and with the derates:

.. code-block:: text

   view checks: 202 check values of build/oct_engine/oct_engine_slow.lib take the derates, by up to 45.8 ps
   view checks: 202 check values of build/oct_engine/oct_engine_fast.lib take the derates, by up to 25.8 ps

``oc_ready``'s setup check at SS went from 33.8 to 79.6 ps, and its hold check from 307.1 to 337.8 ps. The repair stage's hold margin went from 10 to 16 ps for the 4 to 6 ps by which flat timing reads hold worse than the top alone.

Flat timing on run 3 passes in both modes:

.. code-block:: text

   mode   corner  setup WNS  setup TNS   hold WNS   hold TNS unannotated of them loaded
   func   slow          0.0        0.0        5.7        0.0         117              0
   func   fast         93.0        0.0        3.1        0.0         117              0
   shift  slow        794.0        0.0        5.7        0.0         117              0
   shift  fast        884.3        0.0        3.1        0.0         117              0
   FLAT TIMING PASS

The 0.0 ps is a lockup latch that borrows. The worst flop-to-flop setup in flat timing is +1.2 ps, at ``u_merger.u_output.skid_data[36]``, and the engines' worst is +12.5 ps.

Clock trees
-----------

Run 2 had 344 tree pins over 60 ps. The tree builder's nets along the thin spine reached up to 135 um from their drivers (``clknet_3_7_1_clk_regs``, 5 loads), and up to 91.4 ps at SS once routed. ``repair_design`` then buffered some of them after the balance (``max_length1674``, a BUFx24), which moved their registers by up to 45 ps at FF.

Two trials went wrong first. With ``-distance_between_buffers 60`` the tree builder's wire unit became 2.73 um and its cluster diameter counted in those units, so leaf clusters spanned up to 150 um. Splitting every net to a 40 um reach then added 147 buffers in the spine and 41 on the engine taps, and the balance target rose to 949 ps at SS, against 704 ps in run 2.

The tree is now the builder's, with each net split afterwards until no buffer drives a load more than 60 um away: at the median of its loads along its longer side, each far half under a BUFx12 amid its loads, a single far load with a buffer halfway. That took 63 buffers in the spine and 14 on the taps. On estimated wires it raised the mean arrival of ``clk`` at SS from 334 to 352 ps, against 389 ps for a 50 um reach. At global route seven tree pins were over 45 ps, the worst 58.7 ps at SS at the ring_clk root.

The balance now takes each engine's mean register insertion, which the engine's views stage writes beside each corner's model (428.3 ps for ``clk`` and 78.8 ps for ``ring_clk`` at SS). The midpoint of the model's first and last register, used before, lay 34 ps short on ``clk`` and 17 ps on ``ring_clk``, which explains most of run 2's ``ring_clk`` engines reading 26.6 to 55.9 ps early. The ECO clock stage hangs the chains' output flops only on leaf nets, since in run 2 it had hung ``scan_end_7`` from engine 5's ``ring_clk`` tap, which then saw a 203 ps edge. It repeats its chain lengths at both corners until no chain takes another buffer, and sets the routing layers before its incremental global route, so that its new nets take the clock layers.

After the route the port registers had drifted from their balance again, to -26.6 to +34.2 ps around the register mean at SS, and the engines stood 35 to 46 ps late. The clock stage of run 3 moved only the engines and the roots:

.. list-table:: Arrival against the top's register mean, flow's extraction
   :header-rows: 1

   * - stage
     - clk engines, SS / FF
     - clk port registers, SS / FF
     - ring_clk engines, SS / FF
   * - global route (estimated)
     - -16.4 to -10.5 / +8.6 to +15.4 ps
     - -11.3 to +10.6 / -2.4 to +8.5 ps
     - -11.7 to -5.0 / -6.1 to +1.6 ps
   * - detailed route
     - +35.5 to +42.9 / +38.2 to +46.3 ps
     - -26.6 to +34.2 / -12.7 to +24.8 ps
     - +15.6 to +31.2 / +14.6 to +29.5 ps
   * - repair stage
     - -20.7 to -10.9 / +7.5 to +17.0 ps
     - -28.4 to +38.3 / -13.9 to +28.5 ps
     - -41.6 to -13.7 / -12.1 to +1.9 ps

R8 stays open. Since this run the clock stage first delays each spine group to the latest one at the count that errs least at both corners (commit fb506e9). Run as a trial on this run's route, through its own reroute at four threads outside make, it gave port registers from -22.3 to +8.4 ps at SS and -8.6 to +12.1 ps at FF, and engines 14.8 to 24.1 ps early at SS and 5.4 to 14.7 ps late at FF. The engines' own trees scale less from SS to FF than the spine's path to them, by about 30 ps, and whole delay buffers can't split that evenly between the corners.

The first attempt at this run's repair stage still added clock repeaters, seven at a 40 um reach. They put the merger's output registers up to 79.6 ps after the register mean and broke setup by 54.4 ps at SS in the flow's extraction, so the run was stopped and the repair stage was run again without them. Clock slew in sign-off is now 49.6 ps at TT, against 64.0 ps in run 2.

Power grid
----------

pdngen ended each M7 strap at the far edge of its last crossing, and V7 has no M7 enclosure across a strap, so the VDD straps ended 4 nm past their north-most V7 cut against the 11 nm of V7.M7.EN.1. The grid script now lengthens such ends to 11 nm past the cut (34 straps, by 7 nm). ``scripts/check_strap_ends.tcl`` checks every supply strap end of a level against the end-enclosure rules of the cuts it carries: run 2's top grid fails it with 34 ends, the new one passes, and the engine's passes unchanged.

Sign-off's DRC now finds no marker in the 232 windows it ran, where run 2 found six V7.M7.EN.1.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - sign-off command
     - SIGNOFF OPEN, 27 passed (clocks, drc pending)
     - 26 passed; slack fails, clocks and drc pass (their run-2 pending rows failed as stale)
   * - setup at SS (sign-off)
     - 0.0 ps (a lockup latch borrows)
     - -17.7 ps, TNS -35.1 ps, 2 endpoints, ``m_occ_tready`` to ``u_merger.u_output.skid_data[36]``
   * - hold at FF (sign-off)
     - +3.3 ps
     - +9.8 ps
   * - clock slew at TT (sign-off)
     - 64.0 ps
     - 49.6 ps
   * - DRC markers in the windows run
     - 6 (V7.M7.EN.1)
     - 0
   * - flat timing
     - setup -44.7 ps at SS, hold -2.3 ps at FF
     - PASS: setup 0.0 ps (latch), hold +3.1 ps
   * - clock report, tree pins over 60 ps
     - 344
     - 0 (worst 56.7 ps at SS)
   * - clock report, R8 items over 20 ps
     - not checked
     - 230 at SS, 113 at FF
   * - scan shift, SLVT share, floorplan rules, strap ends
     - pass (strap ends not checked)
     - pass
   * - route markers after route, clock and repair stages
     - 0, 0, 0
     - 0, 0, 0
   * - cell area (top) and wire length
     - 1,657.5 um2, 104,455 um
     - 1,769.9 um2, 107,133 um
   * - power and IR drop
     - 71.81 mW, 1.32%
     - 72.33 mW, 1.32%
   * - mutants, coverage
     - 28 of 30, 20 of 20; 100% and 99.7%
     - 29 of 30, 20 of 20; 100% and 99.7%

The setup miss comes from the port budget of ``m_occ_tready`` (400 ps from the register nearest the mean), the output buffer's ready, which enables its 41 data registers through 472 ps of buffering, and a capture register that sees the edge 24 ps before the register mean after the route. Flat timing, where the reference register differs, reads +1.2 ps on the same path. The repair stage has no setup repair, and the spine-group balance of the later clock stage moves these registers. Both stay open in the pending list with R8.

Stage times, at eight threads up to the repair stage and four after: placement 34 s, detailed placement 68 s, stitching 70 s, tree 4 min, global route 4 min, detailed route 24 min, clock stage 29 min, repair stage 29 min, final database 4 min. The sign-off command took 20 minutes at ``-j 10``.
