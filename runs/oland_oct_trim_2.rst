Top clock trim, second trial on both revisions
==============================================

.. image:: oland_oct_trim_2.png
   :alt: Revision A's top after the second trial's trim runs: spine on the west, six engines in a column

The first trial (runs/oland_oct_trim_1.rst) left the lockup latches over the R8 limit on revision A's top: every net near them passes a falling edge at best about +18 ps at SS and -16 ps at FF from the register mean. This record gives the latch branch that replaces the latch moves, how its figures were found, and the trim's runs on both revisions' tops.

The latch branch
----------------

Each clock's lockup latches hang on a branch of inverters of their own: a stack of INVx1 pairs beside a buffer of the clock's tree, then INVx13 repeaters no more than 60 um apart, an even number of them, the last amid the latches. Inverters pass as many rising as falling transitions, so the branch adds no falling-edge lag of its own. The branch starts at the tree buffer whose falling edge, with the pairs and repeaters needed from there, is predicted nearest the register mean at both corners. Other changes to the stage, from the faults listed in the first trial: the size step no longer makes a driver smaller and no longer offers the hold buffer HB1xp67, it checks the edge at the driver's input as well as at its loads, and the stage reports setup without latch borrowing after its edits, once placed and once routed.

How its figures were found
--------------------------

All runs below start from the repaired tops of the release run's clone (commit a7d9267 rebuilt here, as in the first trial's record; revision B's repair stage finished here in 90 minutes at eight threads, with the release's figures: 0 markers, setup +12.7 ps at SS, hold +11.4 ps at FF).

- A branch from the clock's root, where the falling edge is within 1 ps of the rising one, timed by the placement estimate with the route turned off (``TRIM_ROUTE=0``, four threads, revision A): a pair of INVx1 passes the edge in 15.6 ps at SS and 8.5 ps at FF, a ratio of 1.85, against 1.73 for the register mean, whose tree has part of its delay in wires. With INVx8 repeaters 43 um apart the latches came no nearer than 21 ps at the worse corner for any number of pairs; with INVx13 repeaters 57 um apart, no nearer than 21 ps either.
- The branch therefore starts at the tree buffer whose falling edge, with the branch's predicted delay from there, lands nearest the mean at both corners. By the placement estimate this put revision A's clk latches at +0.6 / -0.2 ps and ring_clk's at +6.6 / -0.6 ps (figures of 15.6 / 8.5 ps a pair and 8.3 / 5.2 ps a repeater, read on that estimate).
- The first make run of that version (commit e3f8114, eight threads) routed revision A's top with the branches and gave +262.8 / +189.8 ps for the clk latches and +113.4 / +54.4 ps for ring_clk's, with setup -175 ps at SS and hold -238 ps on the latches' scan paths. Read pin by pin on its extraction, a routed pair took 19.9 to 21.1 ps at SS and 10.5 to 11.0 ps at FF, and a repeater with 50 to 63 um of wire 25.7 ps at SS and 20.1 ps at FF: the placement estimate reads a pair about 30% short and a repeater's wire almost free. Both runs were stopped (revision B's in its detailed route).
- Commit fd40427 predicts the branch with those routed figures (a pair 20.5 / 10.7 ps, a repeater 2.4 / 0 ps and 0.455 / 0.40 ps a um, fitted to the two routed branches), leaves a new branch's number of pairs to the next run, which times it on extracted wires, and only sizes the stack's last inverter for its edge in the run that builds it.

Runs of commit fd40427
----------------------

Both tops ran ``make oland_oct-trim`` side by side in the release run's clone (revision B with the revision B variables), eight threads each, from their repair stages.

.. list-table::
   :header-rows: 1

   * - point, items over 20 ps as the stage counts them
     - revision A
     - revision B
   * - start, extracted wires
     - 5, worst 83.9 ps
     - 19, worst 77.4 ps
   * - ``5_5_trim`` routed: items, markers, time
     - 3, worst 34.6 ps; 0 markers; 60 min
     - 6, worst 72.6 ps; 0 markers; 90 min
   * - ``5_6_trim`` routed: items, markers, time
     - 1, worst 21.8 ps; 0 markers; 64 min
     - 2, worst 22.2 ps; 0 markers; 88 min
   * - setup at SS (with latch borrowing, without), hold at SS and FF, by the stage's extraction
     - 0.0 and +45.6 ps; +13.9 and +14.9 ps
     - +0.3 ps (no latch borrowing at its worst path, ``scan_end_0/D``); +16.9 and +12.7 ps

Revision A, ``5_5_trim``: ``scan_end_7`` moved 510 um beside ``clknet_leaf_5_ring_clk`` as in the first trial. The clk branch starts at ``delaybuf_5_clk`` with 7 pairs and 8 repeaters over 319 um, ring_clk's at ``clk_reach_taps_131684`` with 2 pairs and 4 repeaters over 164 um, each predicted within 2 ps. Routed, the clk latches came out at -34.6 / -23.1 ps (the 7 pairs 17.6 / 9.5 ps each and the repeaters' 45 um segments faster than the figures that chose them), and ring_clk's latch within 12 ps (+10.9 / +5.7 ps). clk engines 4 and 5 stood at +20.4 and +20.1 ps at FF, with -5.9 and -6.2 ps at SS: no whole buffer brings them nearer, and the size step took no other size on their drivers.

Revision A, ``5_6_trim``: the clk branch took 2 more pairs, by the routed pairs' own delay (expected +0.6 / -4.1 ps); every other item within 20 ps stayed as it was. After the route, which moves unchanged clock wires too, one item is over: clk engine 0 at -21.8 / +10.4 ps (it stood at -18.7 / +11.4 ps on the run's input). Engines 4 and 5 came to -19.0 / +11.4 and -19.2 / +11.1 ps.

Revision B, ``5_5_trim``: the seven clk chain output flops moved 274 to 277 um beside ``clknet_leaf_5_clk_regs``, with 6 repeaters each on their data nets, and ``scan_end_7`` 502 um beside ``clknet_leaf_2_ring_clk`` with 12. The clk branch starts at ``clk_group_delay_1_11_11862`` (2 pairs, 6 repeaters over 221 um) and came out within 12 ps; ring_clk's starts at ``ring_clk_engine_root_delay_23576`` (11 pairs, 8 repeaters over 344 um) and came out at -72.6 / -45.1 ps. Items left over 20 ps: clk engines 4, 5 and 3 at -24.1, -26.2 and -22.3 ps at SS, ``clknet_leaf_9_clk_regs`` at +27.6 ps and ``clk_reach_spine_77_net1766`` at +22.7 ps at FF, and ring_clk's latch.

Revision B, ``5_6_trim``: ring_clk's branch took 5 more pairs by its routed pairs' delay (16.6 / 8.9 ps each) and came within 12 ps; clk engines 4, 5 and 3 and two clk groups took one delay buffer each, and ``clknet_leaf_9_clk_regs`` gave one up. After the route two items are over, both at SS: ``clknet_leaf_9_clk_regs`` at -22.2 / +14.3 ps and ``clknet_leaf_18_clk_regs`` at -22.0 / +5.7 ps; every engine is within 19.3 ps. Its setup slack at SS is +0.3 ps, on the data path into the moved chain output flop ``scan_end_0``. Revision B's trimmed top was not taken to its final database, so neither the sign-off command nor the clock report ran on it.

Revision A's trimmed layout
---------------------------

``make oland_oct-signoff OLAND_OCT_TRIM=1 SIGNOFF_FLAGS=--record JOBS=6`` then built the final database and views from ``5_6_trim`` in the same clone and ran the sign-off command and the project's scripts on it:

- ``signoff``: SIGNOFF FAIL, 27 passed, failed only ``levels`` (``oct_engine: no run of its own has judged this GDS``): the engine's sign-off had not been run in this clone, whose engines were rebuilt after the machine was replaced. The other 27 checks ran and passed, among them slack, clocks, lvs (traced metal, as the kit has no LVS deck), ir, drc (on 232 of 1,159 windows, as the command draws them) and mutants; setup slack 0 ns at SS from a lockup latch borrowing, hold +13.9 ps. ``make oct_engine-signoff JOBS=4`` then gave ``SIGNOFF PASS oct_engine`` (28 passed) with every engine script passing, and ``signoff run signoff/oland_oct.toml --only levels`` with its own output folder then passed (a partial run, which signs nothing off). The top's whole sign-off was not run again, so this layout is not signed off.
- Flat timing across both levels: FLAT TIMING PASS, func setup 0.0 ps at SS (a latch borrowing) and hold +7.5 ps at FF; shift setup +794.0 ps, hold +8.1 ps at FF (release run: setup +12.5 ps, hold +3.1 ps).
- Scan shift: SCAN SHIFT PASS, 8 chains. SLVT share 0.0% of 177,506 cells; strap ends PASS (73,987 vias); floorplan rules 6 passed.
- Clock report (``scripts/clock_report.py --balance-limit 20``): slew PASS at every tree pin, worst 56.8 ps (clk) and 58.2 ps (ring_clk, at the input of the ring_clk branch's third repeater, 55 to 60 um from the one before) at SS, against 50.3 ps in the release; R8 FAIL on one item:

.. code-block:: text

   over: slow func: clk engine:u_engine0 -21.8 ps from the register mean (1 sinks), over 20
   CLOCK REPORT FAIL: 1 items over 20 ps from the register mean


What the trial shows
--------------------

- The lockup latches close with their own branch: on revision A both branches came within 12 ps once the second run had set the clk branch's number of pairs on its extracted wires.
- The branch's delay is not known before it is routed: the placement estimate reads it far short, and the routed figures that now choose the branch still missed by 35 ps on one branch and 73 ps on the other, so the second run's retuning is what brings it in. A branch built in the second run would not be retuned.
- The full reroute of each run still moves untouched items by a few ps: clk engine 0 went from -18.7 to -21.8 ps at SS in revision A's second run, and is the one item left over.
- Faults left, seen here and not corrected: the branch's repeaters stand up to 60 um apart, which left 58.2 ps of edge at SS against the 60 ps limit; an item that no whole delay buffer brings nearer, with a driver whose edge is already over TRIM_SLEW, keeps its offset (clk engines 4 and 5 in revision A's first run); a group with no delay buffer of its own to bypass cannot be made earlier except by sizing (``clk_reach_spine_77_net1766`` in revision B).
