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

State for the next invocation
-----------------------------

Both engines are finished and signed off at commit e304645, and commit a83fe08 changes nothing that they use. Both tops are routed, with no marker. Their clock and repair stages, final databases and views, the top sign-off targets, ``make compare-pins`` and ``make handoff`` remain, and so does ``signoff run --release`` on the four configurations. From the stage times of invocations 1 and 2 that is about 3.5 to 4 hours.
