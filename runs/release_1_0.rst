Release 1.0: the clean run
==========================

The release run is ``make signoff SIGNOFF_FLAGS=--record JOBS=6`` in a fresh clone of the repository, with build/ a link to an empty folder, on this machine (15 cores, 47 GB). It builds both revisions of both levels to GDS at the pinned thread counts, runs the four sign-off targets with the project's scripts, then ``make compare-pins`` and ``make handoff``. From the stage times of invocations 1 and 2 the whole run takes about six and a half hours on this machine, too long to run uninterrupted here, so it is made of invocations of the same command in the same clone; every stage resumes by its content key, so an invocation rebuilds only what the earlier ones did not finish or what a later commit changed. Each invocation is listed below with its commit.

Invocation 1: commit 7930d47
----------------------------

Started 2026-12-26 19:23:35 UTC in an empty build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - engine, revision A
     - engine, revision B
   * - synthesis (both levels, once)
     - 48 s (the top's 13 s)
     -
   * - floorplan to detailed placement
     - 2.5 min
     - 4.6 min
   * - scan stitching
     - 35 s
     - 39 s
   * - clock trees
     - 2.5 min
     - 2.2 min
   * - global route
     - 4.1 min
     - 4.3 min
   * - detailed route, 4 threads
     - 63 min
     - 74 min
   * - engineering change stage, 8 threads
     - killed (see below)
     - 49 min
   * - final database and views
     - not reached
     - 6 min

The engines ran side by side, with other runs on the machine (the top's revision B repair stage, its sign-off and two trials). At 21:15 UTC the kernel's out-of-memory killer stopped revision A's engineering change stage (12.7 GB resident) in its detailed route, while the other runs held most of the rest of the 47 GB. Revision B's engine finished; the invocation was then stopped at 21:35 UTC, before it reached the tops, since the commit after it changes the top's constraints and every top stage with them.

Revision B's engine, rebuilt here from an empty folder, equals the signed-off engine of revision B (the working build of commit cd43b88): its stage keys are equal, and its stitched, routed and final databases, final netlist, LEF and slow Liberty are byte-identical. The two GDS files have the same size and differ in 540 of their 49,435,498 bytes, the first in the library header's date; the other differing bytes were not traced to their records.

Invocation 2: commit e304645
----------------------------

Started 2026-12-26 21:46:50 UTC in the same clone after ``git pull``. The commit changes the top's SDC and repair stage and nothing that the engines use, so the engines' finished stages stood by their keys.

- Revision A's engine change stage ran again: 39 min at 8 threads, then its final database and views. The rebuilt engine equals engine run 5's layout byte for byte in its stitched, routed and final databases, final netlist, LEF and slow Liberty. Its stage keys differ from the working build's only from stitching on, whose code changed after engine run 5 without changing its output.
- Both engine sign-off targets ran side by side: ``SIGNOFF PASS oct_engine`` (27 passed) and ``SIGNOFF PASS oct_engine_revb`` (28 passed), with lock not applicable (the clone has no locked folder beside it) and record written by ``--record``. Every project script passed on both: scan shift through 8 chains, the clock report (every tree pin at or under 60 ps), SRAM power (9 instances within budget), SLVT 0.0%, strap ends, and the floorplan rules (revision B's utilization 55.8% of the 132.030 x 91.530 um core).
- Revision A's top, with the new SDC: floorplan to stitching about 10 min, global route 2.6 min (setup +9.3 ps at SS, +53.1 ps without latch borrowing; hold +12.4 ps), detailed route 27 min at 8 threads with no marker. Its clock stage started, and was stopped after 19 min once commit a83fe08 changed the engineering change script, which enters that stage's key.
- Revision B's top, with revision A's chain order: floorplan to stitching about 8 min, global route 3.7 min (setup -4.0 ps at SS by estimate, hold +12.7 ps), then its detailed route: 65 min at 8 threads, with no marker. Its clock stage started and was stopped, stale like revision A's.

The invocation was stopped at 00:29 UTC. ``--record`` left runs/signoff.csv unchanged: the engines' figures equal the committed ones. The lock check was not applicable in the clone, which has no locked folder beside it.

Invocation 3: commit c833dbe
----------------------------

Started 2026-12-27 00:55:16 UTC in the same clone after ``git pull``. Commits a83fe08 to c833dbe change the top's engineering change script (the repeaters' names) and records, and nothing that the engines use.

- The engines' stages stood by their keys. Both engine sign-off targets ran again: ``SIGNOFF PASS oct_engine`` (27 passed) and ``SIGNOFF PASS oct_engine_revb`` (28 passed), with every project script passing on both, as in invocation 2.
- Both tops' clock and repair stages were rebuilt side by side at 8 threads each:

.. list-table::
   :header-rows: 1

   * - stage
     - top, revision A
     - top, revision B
   * - clock stage (tree balance on extracted arrivals, reroute)
     - 59 min; chains converged in round 2
     - 122 min; chains converged in round 2
   * - repair stage (repair, re-driven loads, upsized drivers, reroute)
     - 40 min; 0 markers; setup +31.6 ps at SS, hold +11.4 ps at FF
     - 125 min; 0 markers; setup +12.7 ps at SS, hold +11.4 ps at FF
   * - final database, GDS and views (one corner a session)
     - about 6 min
     - about 6 min

Revision B's repair stage upsized the three BUFx2 that broke the slew limit in its first layout and re-drove four clock gate enables of the merger's packers (six repeaters), as in the trial.

- Revision A's top sign-off: while revision B's repair stage was still routing, ``make oland_oct-signoff SIGNOFF_FLAGS=--record JOBS=6`` ran in the clone for revision A (04:49 UTC), since the final views were ready and the invocation's two top sign-offs wait for both tops. It gave ``SIGNOFF PASS oland_oct`` (28 passed; record written). When the invocation reached its own two top sign-offs, its revision A run stopped with ``SIGNOFF ERROR: another run is using ... build/signoff/oland_oct`` (the two runs shared one output folder), and its project scripts ran on the same layout: flat timing, scan shift, SLVT, strap ends and the floorplan rules passed, and the clock report failed R8 on seven items. That ERROR is the invocation's; the passing revision A sign-off of this layout is the separate target's.
- Revision B's top sign-off, in the invocation: ``SIGNOFF PASS oland_oct_revb`` (29 passed), with ``--record`` writing its 14 figures to runs/signoff.csv for the first time.

Results of the layouts of invocation 3
--------------------------------------

Every figure below is from invocation 3's layouts: the engines built in invocations 1 and 2, the tops' later stages in invocation 3.

.. list-table::
   :header-rows: 1

   * - check
     - engine A
     - engine B
     - top A
     - top B
   * - sign-off (make target, ``--record``)
     - PASS, 27 passed
     - PASS, 28 passed
     - PASS, 28 passed (the separate ``make oland_oct-signoff``); the invocation's own run: SIGNOFF ERROR, output folder in use
     - PASS, 29 passed; 14 figures recorded for the first time
   * - ``signoff run --release``, own ``--out``
     - PASS, 28 passed
     - PASS, 29 passed
     - PASS, 29 passed
     - PASS, 30 passed
   * - setup at SS, hold at FF (sign-off)
     - +12.5, +7.5 ps
     - +20.8, +5.2 ps
     - +31.6, +11.4 ps
     - +12.7, +11.4 ps
   * - flat timing (setup SS, hold FF)
     -
     -
     - +12.5, +3.1 ps, PASS
     - +12.7, +2.5 ps, PASS
   * - scan shift
     - PASS
     - PASS
     - PASS, 8 chains
     - PASS, 8 chains
   * - clock report
     - PASS
     - PASS
     - slew PASS (worst 50.3 ps at SS); R8 FAIL, 7 items
     - slew PASS (worst 56.4 ps at SS); R8 FAIL, 23 items
   * - SRAM power, SLVT, strap ends, floorplan rules
     - PASS (9 instances; 0.0%; 23,582 vias; 7 rules)
     - PASS (9 instances; 0.0%; 21,057 vias; 7 rules, 55.8%)
     - SLVT 0.0% of 177,443 cells; strap ends PASS (73,987 vias); floorplan 6 rules PASS
     - SLVT 0.0% of 176,722 cells; strap ends PASS (73,529 vias); floorplan 6 rules PASS
   * - die, IR drop, power (sign-off)
     - 13,902.8 um2, 0.43%, 11.18 mW
     - 12,572.3 um2, 0.37%, 11.24 mW
     - 112,555.5 um2, 1.32%, 72.6 mW
     - 103,920.1 um2, 1.38%, 74.2 mW

``make compare-pins`` passed on both levels, on the LEF and on the final DEF: the engine's 87 pins are unmoved, and of the top's 153 pins the 43 east pins moved from x = 185.112 to 170.91 um in their order, none added or lost. ``make handoff`` wrote four folders, each with a manifest at commit c833dbe and sign-off verdict PASS (70 files each, 72 for revision B's top). ``make signoff`` ended with exit status 2 after 5 h 19 min of wall time (peak resident 17.2 GB), because both top targets fail on the clock report's R8 items and revision A's target also on its sign-off's ERROR. ``signoff run --only lock`` on the four configurations in the working checkout passed; it is a partial run.

Revision A's top layout repeats top run 4's clock trees: the clock report's figures are the same to 0.1 ps. Its setup slack moved from +28.7 to +31.6 ps with the reset inputs' new SDC, and ``--record`` changed only that figure in runs/signoff.csv.

In revision B's first layout and its trial the clk lockup latches' groups stood +82.5 to +84.8 ps at SS. Here three clk groups of seven sinks in all stand +74.9 to +77.4 ps at SS; they are taken to be the same seven latches by their count only, since their cells were not read. The picture of revision B's routed top is oland_oct_b_routed.png.
