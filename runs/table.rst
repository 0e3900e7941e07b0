Run table
=========

Each row is one run of a level's flow, with the commit of its RTL and flow. Setup and hold are the worst slack in ``func`` mode (setup at SS, hold at FF once the tree is built; before it, hold at SS with ideal clocks). Where a lockup latch borrows, the worst setup slack without borrowing stands beside it. Placed figures use estimated parasitics, routed ones the sign-off extraction. Area is the core, and utilization counts cells, taps and macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - core area (um2), utilization
   * - engine, first placement
     - e68dc84
     - detailed placement
     - -6.9
     - -14.9
     - +19.3
     - not routed
     - not run
     - 12,254, 49.9%
   * - top, first placement (engine placed view)
     - 88646e9
     - detailed placement
     - +48.8
     - 0
     - +36.7
     - not routed
     - not run
     - 166.86 x 582.12 um die
   * - engine, whole sign-off 1
     - a731355 RTL
     - sign-off
     - -11.5
     - not kept
     - +1.7
     - 0
     - 0
     - 12,254, 52.1%
   * - engine, whole sign-off 2
     - a731355 RTL, flow of 60a2371
     - sign-off
     - +1.2
     - 0
     - +0.4
     - 0
     - 0
     - 12,254, 51.8%
   * - engine, small-node RTL on the first core
     - 1e89346
     - detailed placement
     - -13.1
     - -13.1
     - +9.0
     - not routed
     - not run
     - 12,254, 52.2%
   * - engine, small-node RTL on the 146.232 x 91.53 um core
     - 1e89346
     - detailed placement
     - -40.1
     - -417.3
     - +11.5
     - not routed
     - not run
     - 13,385, 47.8%
   * - engine, one-hot level select
     - 8e2e32d
     - detailed placement
     - -6.2
     - -8.8
     - +9.4
     - not routed
     - not run
     - 13,385, 47.8%
   * - top on the larger engine (engine placed view)
     - 8e2e32d, top flow of 8e1fe0d
     - detailed placement
     - +32.3
     - 0
     - +36.7
     - not routed
     - not run
     - 173.016 x 606.42 um die
   * - engine, whole sign-off 3
     - 8e2e32d, flow of 60d9295
     - sign-off
     - -30.6
     - -209.2
     - -12.0
     - 0
     - 0
     - 13,385, 50.5%

   * - engine, sign-off 4, first ECO try (hold on input paths only)
     - 8e2e32d RTL, first version of the ECO stage in 14a65e4
     - sign-off
     - +2.4
     - 0
     - -5.6
     - 0
     - 0
     - 13,385, 50.5%
   * - engine, sign-off 5, ECO stage
     - 8e2e32d RTL, flow of 14a65e4
     - sign-off, SIGNOFF PASS
     - +12.5
     - 0
     - +7.5
     - 0
     - 0
     - 13,385, 50.6%
   * - top, whole sign-off 1
     - 8e2e32d RTL, flow of 1176520, engine of sign-off 5
     - sign-off
     - -46.9
     - -162.9
     - -31.4
     - 0
     - 173 markers after 20 iterations
     - 185.112 x 608.04 um die, 77%
   * - top, whole sign-off 2, unfenced spine and two ECO stages
     - 8e2e32d RTL, flow of 4c7fdb0, engine of sign-off 5
     - sign-off, SIGNOFF OPEN (clocks, drc)
     - 0.0 (a lockup latch borrows; the worst slack without borrowing was not kept)
     - 0
     - +3.3
     - 0
     - 0 markers; 6 deck markers (V7.M7.EN.1)
     - 185.112 x 608.04 um die, 76.9%
   * - top, whole sign-off 3, split trees, derated engine checks, ready flops
     - 8767b62 RTL, flow of 5ff27ad, engine of sign-off 5
     - sign-off, SIGNOFF FAIL (slack; clocks and drc passed, their stale pending rows failed)
     - -17.7 (also the worst without latch borrowing)
     - -35.1
     - +9.8
     - 0
     - 0 markers; no deck marker
     - 185.112 x 608.04 um die, 77.0%
   * - engine and top, whole sign-off 4, from an empty build folder
     - 8767b62 RTL, flow of c11e04d (engine stages unchanged since 5bb10d7)
     - sign-off, SIGNOFF PASS at both levels; R8 open in the clock report
     - engine +12.5; top +28.7 (no latch borrowing)
     - 0
     - engine +7.5; top +11.4
     - 0
     - 0 markers; no deck marker
     - 185.112 x 608.04 um die, 77.0%
   * - engine, revision B sign-off
     - 8767b62 RTL (revision A's netlist), flow of cd43b88
     - sign-off, SIGNOFF PASS
     - +20.8
     - 0
     - +5.2
     - 0
     - 0
     - 134.19 x 93.69 um die, 55.8%
   * - top, revision B, first sign-off
     - 8767b62 RTL (revision A's netlist), flow of 7930d47, engine of the revision B sign-off
     - sign-off, SIGNOFF FAIL (slack: reset inputs -5.7 ps, recovery -2.7 ps; electrical: slew 343.6 ps at three buffers)
     - -5.7 (reset input to engine 5); -1.1 flop to clock gate enable
     - -11.7
     - +4.0
     - 0
     - 0 markers; no deck marker
     - 170.910 x 608.04 um die
   * - release run: both revisions of both levels, from an empty build folder
     - 8767b62 RTL, flow of c833dbe (engines built at 7930d47 and e304645, whose engine stages are the same)
     - sign-off, SIGNOFF PASS on all four configurations, and with ``--release``; R8 open in the clock report on both tops
     - engine A +12.5, B +20.8; top A +31.6, B +12.7
     - 0
     - engine A +7.5, B +5.2; top A +11.4, B +11.4
     - 0
     - 0 markers; no deck marker
     - top A 185.112 x 608.04 um die, 77.0%; top B 170.91 x 608.04 um die, 75.8%
   * - top, revision A, clock trim trial (two trim runs after the repair stage)
     - 8767b62 RTL, flow of 436aacb with ``OLAND_OCT_TRIM=1``, engine and top rebuilt to the repair stage from a7d9267
     - final database and views; clock report FAIL (R8: 2 items; slew: 10 pins over 60 ps); not signed off
     - 0.0 (a lockup latch borrowing), by the stage's extraction
     - 0
     - +14.2
     - 0
     - 0 markers
     - 185.112 x 608.04 um die
   * - top, revision A, second clock trim trial (latch branches)
     - 8767b62 RTL, flow of fd40427 with ``OLAND_OCT_TRIM=1``, repair stage rebuilt from a7d9267
     - final database and views; clock report FAIL (R8: 1 item, clk engine 0 -21.8 ps at SS; slew PASS, worst 58.2 ps); sign-off 27 passed, ``levels`` failed (engine not yet signed off in that clone); not signed off
     - 0.0 (a lockup latch borrowing); +45.6 without borrowing
     - 0
     - +13.9 (sign-off); +7.5 at FF in flat timing
     - 0
     - 0 markers
     - 185.112 x 608.04 um die
   * - top, revision B, second clock trim trial (latch branches)
     - 8767b62 RTL, flow of fd40427 with revision B's variables, repair stage rebuilt from a7d9267
     - ``5_6_trim`` routed; R8 by the stage's count: 2 items (-22.2 and -22.0 ps at SS); no final database
     - +0.3, by the stage's extraction
     - 0
     - +12.7 at FF, by the stage's extraction
     - 0
     - 0 markers
     - 170.91 x 608.04 um die
   * - top, revision B, trim ECO of commit c8b14fd (sizes only)
     - 8767b62 RTL, flow of c8b14fd, on the second trim trial's ``5_6_trim``
     - ``5_7_trim_eco`` routed; R8 by the stage's count: 1 item (clk engine 4 +20.1 ps at FF); no final database
     - +15.0, by the stage's extraction
     - 0
     - +14.7 at FF, by the stage's extraction
     - 0
     - 0 markers
     - 170.91 x 608.04 um die
   * - release 1.1: both tops through the trim ECO, the engines and earlier top stages of release 1.0
     - 8767b62 RTL, flow of 9fcba34 (trim runs built at fd40427, whose trim stages are the same)
     - sign-off, SIGNOFF PASS on all four configurations; R8 PASS on revision A's top, FAIL on revision B's (9 items up to +20.7 ps at FF)
     - engine A +12.5, B +20.8; top A 0.0 (a lockup latch borrowing; +45.4 without), B +9.1
     - 0
     - engine A +7.5, B +5.2; top A +13.5, B +12.1
     - 0
     - 0 markers; no deck marker
     - top A 185.112 x 608.04 um die, 77.0%; top B 170.91 x 608.04 um die, 75.8%
   * - release 1.2: the trim ECO's second run on both tops (revision A kept its input), the rest of release 1.1
     - 8767b62 RTL, flow of 4a64a7d (revision B's second trim ECO run built at 93a4923; it made edits, so 4a64a7d's copy of a kept input does not apply to it)
     - sign-off, SIGNOFF PASS on all four configurations; R8 PASS on both tops; flat timing FAIL on revision B's top (hold -1.7 ps at FF)
     - engine A +12.5, B +20.8; top A 0.0 (a lockup latch borrowing; +45.4 without), B +24.0
     - 0
     - engine A +7.5, B +5.2; top A +13.5, B +12.7 (flat timing: A +7.5, B -1.7)
     - 0
     - 0 markers; no deck marker
     - top A 185.112 x 608.04 um die, 77.0%; top B 170.91 x 608.04 um die, 75.8%
   * - release 1.3: the hold stage's RVT swaps on both tops (revision A kept its input), the rest of release 1.2
     - 8767b62 RTL, flow of 65ce232
     - sign-off, SIGNOFF PASS on all four configurations; R8 PASS and flat timing PASS on both tops
     - engine A +12.5, B +20.8; top A 0.0 (a lockup latch borrowing; +45.4 without), B +24.0
     - 0
     - engine A +7.5, B +5.2; top A +13.5, B +12.7 (flat timing: A +7.5, B +0.9)
     - 0
     - 0 markers; no deck marker
     - top A 185.112 x 608.04 um die, 77.0%; top B 170.91 x 608.04 um die, 75.8%

The runs that decided something each have a record in this folder.
