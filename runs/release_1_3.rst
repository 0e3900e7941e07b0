Release 1.3: hold by threshold swaps on the routed top
======================================================

.. image:: oland_oct_trim_eco.png
   :alt: Revision A's top: spine on the west, six engines in a column

.. image:: oland_oct_b_trim_eco.png
   :alt: Revision B's top, 14.202 um narrower

Release 1.3 adds a last change stage to the top, ``5_9_hold_vt``, which swaps LVT cells of the top for their RVT twins on paths whose flat hold slack at FF is under 5 ps, and leaves every wire as it is. On revision B's top it swapped seven cells, and flat timing, which failed there in release 1.2 with hold -1.7 ps at FF, passes with +0.9 ps. On revision A's top it found nothing to swap and kept its input. Everything before the stage is release 1.2's (runs/release_1_2.rst). The pictures are release 1.2's: the picture of revision B's top drawn from the stage's database is the same file, byte for byte, since a twin has its LVT cell's outline.

Why flat timing and sign-off differed
-------------------------------------

Sign-off times the top through the engines' Liberty views, and the change stages repair hold on the same views with a 16 ps margin. On revision B's top, sign-off read 321.9 ps at FF from engine 3's clock pin to ``oc_data[4]`` where flat timing's path through the engine took 307.1 ps. Sessions outside the flow on revision B's engine (its final database, its FF parasitics, the engine's SDC; four threads) gave:

- The FF view's arc to ``oc_data[4]`` is one table for both edges: 339.2 ps at 2.88 fF of load and 342.7 ps at 5.76 fF, so about 341.8 ps at the engine SDC's 5 fF. The engine's own path from its clock pin through ``u_emitter.out_data[4]`` to ``oc_data[4]``, with ``set_drive 0`` as in the views script, without derates and at 5 fF, takes 325.1 ps as a minimum and 332.8 ps as a maximum. ``write_timing_model`` writes no derate; the top applies its 0.95 early derate to the arc, and at the top's load (about 2.6 fF) 0.95 x 338.8 = 321.9 ps.
- A view written in the same way from the engine's SDC without its ``set_driving_cell`` line reads 339.9 ps at 5.76 fF: ``set_drive 0`` after the SDC's driving cell leaves 2.8 ps of the driver in every arc. The closing notes of the sign-off command warn of this driver (25 ps on ASAP7 without ``set_drive 0``).
- So at 5 fF the view stands 9.0 ps above the path's maximum and 16.7 ps above its minimum at FF, which is optimistic for hold at the top. Where the rest above the maximum comes from was not traced. Writing the views again from an SDC without the driving cell would change the engines' views, which every top stage has in its key, and rebuild both tops from their floorplan; it was not done (see the open list in the README).

The hold stage
--------------

``flow/oland_oct/hold_vt.tcl`` and ``flow/oland_oct/hold_vt_select.tcl``, run by the rule of ``5_9_hold_vt.odb`` on the routed top (release 1.2's ``5_8_trim_eco.odb``):

1. OpenROAD writes the routed top's netlist and extracted parasitics; the database is not written in that session, since extraction drops the router's patches.
2. sta loads the flat design (``scripts/flat_design.tcl``, which flat timing now shares) at FF, in func and then in shift mode. Each top-level endpoint with hold slack under 5 ps takes, on its worst path, the RVT twin of each LVT combinational cell of the top on that path; endpoints inside an engine are left alone. One corner a session: a first version that read SS and FF together (``define_corners``, ``read_liberty -corner``, ``read_spef -corner``) left 151,196 loaded drivers without parasitics in sta, and read hold at FF 106 ps worse than flat timing.
3. sta at SS, in both modes, undoes a swap that would leave a path through the cell under 25 ps of setup.
4. OpenROAD reads the RVT LEF into the routed database, checks that each twin has the same size and pin shapes, swaps the masters, reports timing on the views with step 1's parasitics, and writes the database. With no swap listed the rule copies its input.

The final stage then gives the filler placer the RVT fillers too, which it needs beside RVT cells (without them it stopped with DPL-0050, "No fillers found for RVTN"), and the GDS merges the kit's RVT cells. Flat timing, the clock report and the scan shift read the RVT twins' Liberty. The stage's choice has five script tests on a one-block case (``make script-tests``).

Revision B's top (``build/oland_oct_b/hold_vt/``): seven ``AO21x1_ASAP7_75t_L`` became ``AO21x1_ASAP7_75t_R``, each the only top cell on its path, from engine 3 into ``u_spine.g_stream[3].u_buffer.skid_data[0]`` and ``[2]`` to ``[6]``, and from engine 2 into ``u_spine.g_stream[2].u_buffer.skid_data[1]``. Flat hold at FF before and after: ``skid_data[4]`` -1.66 to +0.87 ps, ``[3]`` -0.57 to +1.84, ``[0]`` +1.50 to +4.04, ``[5]`` +2.35 to +4.82, ``[2]`` +3.03 to +5.49, ``g_stream[2]...[1]`` +3.35 to +5.88, ``[6]`` +4.07 to +6.53 ps. Shift mode added no swap. Setup through each swapped cell at SS: 600 to 622 ps in func. On the views, the stage's own timing read hold at FF +13.2 ps before and +14.9 ps after, setup at SS +24.0 ps both. The finished top has 23 RVT fillers (18 ``FILLER_ASAP7_75t_R``, 5 ``FILLERxp5_ASAP7_75t_R``) and the same 748,095 fillers in all. The swap changes each path by about 2.5 ps, and a twin is the most that a stage can change without routing, so +0.9 ps is what the stage leaves.

The stage took 7 min 44 s on revision A's top and 8 min 40 s on revision B's, side by side at eight threads (17 and 19 s of extraction, four sta sessions of 1.3 to 2.4 minutes each, and 12 or 41 s to write).

A first check of the approach, before the stage existed, swapped two of the cells by hand in a copy of release 1.2's revision B top and ran ``signoff run --only`` on it, each group with its own output folder: ``logic``, ``timing``, ``layout`` and ``decks`` passed, ``drc`` included (1,740 s).

The invocation at commit 65ce232
--------------------------------

``make signoff SIGNOFF_FLAGS=--record JOBS=6`` ran in the release run's clone after ``git pull``, started 2026-12-28 06:47:31 UTC. Every stage up to the top's second trim ECO run stood by its key; the hold stage, the final databases, GDS and views of both tops ran, then everything after them. It took 78 min 37 s of wall time (4,717 s) and ended with exit status 0. Beside it and after it, ``signoff run --release`` ran on the four configurations, each with its own output folder and three jobs: the engines from 07:06 to 07:37 UTC, once their sign-off in the invocation had passed, and the tops from 07:43 to 08:34 UTC.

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
     - PASS: +24.0, +0.9 ps (func and shift)
   * - scan shift
     - PASS
     - PASS
     - PASS, 8 chains
     - PASS, 8 chains
   * - clock report
     - PASS
     - PASS
     - slew PASS (worst 58.2 ps at SS); R8 PASS
     - slew PASS (worst 56.7 ps at SS); R8 PASS
   * - SRAM power, Vt share, strap ends, floorplan rules
     - PASS (9 instances; SLVT 0.0%; 23,582 vias; 7 rules)
     - PASS (9 instances; SLVT 0.0%; 21,057 vias; 7 rules)
     - 177,513 cells, all LVT; strap ends PASS (73,987 vias); floorplan 6 rules PASS
     - 176,829 cells, 7 RVT, no SLVT; strap ends PASS (73,529 vias); floorplan 6 rules PASS
   * - die, IR drop, power (sign-off)
     - 13,902.8 um2, 0.43%, 11.18 mW
     - 12,572.3 um2, 0.37%, 11.24 mW
     - 112,555.5 um2, 1.32%, 72.6 mW
     - 103,920.1 um2, 1.38%, 74.0 mW

Revision B's flat timing (``build/oland_oct_b/flat_timing/flat_timing.rpt``):

.. code-block:: text

   mode   corner  setup WNS  setup TNS   hold WNS   hold TNS unannotated of them loaded
   func   slow         24.0        0.0       15.0        0.0         115              0
   func   fast        186.3        0.0        0.9        0.0         115              0
   shift  slow        683.4        0.0       15.0        0.0         115              0
   shift  fast        827.7        0.0        0.9        0.0         115              0

Every sign-off figure of both tops equals release 1.2's to the report's precision, and ``--record`` left runs/signoff.csv as it was. ``make compare-pins`` passed on both levels, on the LEF and on the final DEF. ``make handoff`` wrote the four folders, each with a manifest at commit 65ce232 and sign-off verdict PASS (70 files each, 72 for revision B's top). ``make integration-tables`` then wrote the integration notes' tables from these four layouts; only their source line changed.

What the release shows
----------------------

- Flat timing passes on all four layouts, and every check of the sign-off command and every project script passes on them, R8 on both tops included.
- Revision B's worst flat hold at FF is +0.9 ps, the most that threshold swaps give on those paths; sign-off through the views reads +12.7 ps on the same layout. On the path measured, the engine's FF view stands 9 to 17 ps above the engine's own clock-to-output delays, so the views, not the layout, are where the two readings part.
