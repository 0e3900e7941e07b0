Revision B of both levels
=========================

Revision B places revision A's netlists, with no synthesis of its own, in outlines 14.202 um narrower. This record covers the first layouts of both levels in the working build folder, under make at the pinned thread counts: the engine from commit 155e918's flow and the top from commit 10acd87's (neither changed a stage that the other's layout used). Where a figure below comes from the flow's own extraction and not from a sign-off run, it says so.

Scan order: the first attempt failed the frozen check
-----------------------------------------------------

The first engine layout of revision B stitched its scan chains by its own placement, as revision A does. ``signoff run --only frozen`` on its global route, against revision A's final netlist with ``keep = ["logic", "ports"]``, failed:

.. code-block:: text

   FAIL  frozen       1 of 2 items passed, 21 s
           fail logic: 3786 changes: g_queue[0].u_queue.fill[0] (its cell or an input differs), ...

Every changed register differed at its scan input: the chains of the narrower layout visited the flops in another order. Revision B must keep revision A's netlist, scan connections included, so the stitching stage of either level now takes an earlier layout's chain list as its order (``CHAIN_ORDER``, set for revision B to revision A's list), checks that the list covers every scan flop of the chain's clock exactly once, and stitches in that order. On the stitched database of the second attempt the chain list equals revision A's line for line, and the frozen check failed on seven cells only, the clk chains' lockup latches: revision A's engineering change stage had moved them to leaves of the stack's cache clock tree, and at stitching they still hung on the root. The same stage moves them in revision B by arrival, so their leaf can lie behind another clock gate than in revision A. With ``scan_lockup_*`` excepted (every clock gate runs while ``test_mode`` is 1, and a latch drives only its chain's ``scan_out``), the check passed on the stitched database:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 20 s
           note: logic: frozen.except allows 7 changes

On the final layout the exception matched nothing, because the engineering change stage had hung all seven latches on leaves of the same gated tree as in revision A (``u_stack.cache_clk``), and the check failed on the unused exception:

.. code-block:: text

   FAIL  frozen       2 of 3 items passed, 23 s
   logic: 0 changes; ports: 0 changes
   listed: 1 frozen.except names that match no change: scan_lockup_*

The exception is removed, so a later layout whose latches land behind another gate fails the check and shows it. The top's stitched database of a trial (below) passed the frozen check against revision A's final top netlist with no exception.

Revision A's layouts are not changed by the new option. Its stitching stage, run again with the new procedures from revision A's placed databases into a scratch folder, gave byte-identical databases, chain lists and scan netlists at both levels.

The first attempt's detailed route also ended with one marker, an M2 spacing marker between the tree net ``delaynet_50_clk`` and a VDD rail at (3.143, 60.219) um. The engineering change stage removes every signal wire and routes the engine again, so the first route now may leave up to five markers; the stage after it must leave none. The second attempt's route left none.

Engine
------

Stage figures of the second attempt (flow's extraction or estimates, func mode):

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
     - setup at SS (ps)
     - hold (ps)
     - notes
   * - global placement
     - 78 s at 4 threads
     - +7.9
     - +9.2 (ideal clocks)
     -
   * - detailed placement
     - 34 s
     - +6.2
     - +9.0
     -
   * - stitching
     - 42 s
     - -15.5
     - +9.0
     - revision A's chains; 5 buffers on chain nets
   * - clock tree
     - 109 s
     - -20.6
     - +6.6 at FF
     -
   * - global route
     - 247 s
     - -8.9
     - +6.8 at FF
     - 25.35% of the routing resources, no overflow, 242,323 um
   * - detailed route
     - 73 min at 4 threads
     -
     -
     - no marker, 192,398 um, 310,582 vias
   * - engineering change
     - 41 min at 8 threads
     - +13.7
     - +5.2 at FF
     - ICGx2 work gate, 7 latches moved, 85 hold buffers, whole route again with no marker

``make oct_engine-signoff`` with revision B's settings and ``SIGNOFF_FLAGS=--record`` (configuration ``signoff/oct_engine_revb.toml``, at the commit that removed the exception) gave SIGNOFF PASS with 29 checks passing, and every project script passed: the scan shift through all eight chains, the clock report (worst tree pin 59.1 ps at SS), the SRAM power (0.837 mW at most), the SLVT share (0%), the strap ends and the floorplan rules with utilization.

.. list-table:: Engine sign-off figures of both revisions
   :header-rows: 1

   * - figure
     - revision A (engine run 5)
     - revision B (this run)
   * - die
     - 148.392 x 93.69 um, 13,902.8 um2
     - 134.19 x 93.69 um, 12,572.3 um2
   * - utilization (floorplan check)
     - 50.6%
     - 55.8% of the 132.03 x 91.53 um core
   * - setup at SS
     - +12.5 ps
     - +20.8 ps
   * - hold at FF
     - +7.5 ps
     - +5.2 ps
   * - clock slew (sign-off)
     - 36.2 ps
     - 55.8 ps
   * - port skew
     - 37.9 ps
     - 35.4 ps
   * - static IR drop
     - 0.43%
     - 0.37%
   * - power at TT
     - 11.18 mW
     - 11.24 mW
   * - wire length
     - 164,954 um
     - 192,506 um
   * - detailed routing
     - no marker
     - no marker

The narrower core costs 17% more wire, most of it on M3 and M6, and the scan links follow revision A's order across a different placement. The clock slew is 4.2 ps under the limit, against 23.8 ps in revision A.

Top
---

A trial of the top's floorplan to global route, on timing views of the revision B engine's clock tree database, gave a 170.910 x 608.04 um outline, the grid with 32 M7 strap ends lengthened and all 890 reserved M7 tracks clear, and a global route with no overflow (149,394 um).

The top's layout on the signed-off engine then ran under ``make oland_oct-final`` with revision B's settings (commit 10acd87's flow). Its stitching stage took revision A's chain list; the frozen check of the trial's stitched database against revision A's final top netlist passed with no exception. Stage figures (flow's extraction or estimates, func mode):

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
     - setup at SS (ps)
     - hold (ps)
     - notes
   * - floorplan, grid, pins
     - 1.5 min
     -
     -
     - 170.910 x 608.04 um; 32 M7 strap ends lengthened; 890 reserved M7 tracks clear
   * - scan, placement, stitching
     - 5 min
     -
     -
     - revision A's chain order
   * - clock trees
     - 5.5 min
     - +2.6
     - +10.0 at FF
     -
   * - global route
     - 4.3 min
     - -3.9
     - +9.6 at FF
     - 3.92% of the routing resources, no overflow, 148,495 um
   * - detailed route
     - 57 min at 8 threads
     -
     -
     - no marker, 125,434 um
   * - clock stage
     - 87 min at 8 threads
     - -23.4
     - -23.6 at SS, -11.5 at FF
     - chains converged in round 2; no marker
   * - repair stage
     - 93 min at 8 threads
     - -1.1
     - +18.2 at SS, +4.0 at FF
     - 34 hold buffers in functional mode and 1 in shift mode; sizing left -0.4 ps by estimate; no marker

After the clock stage the worst setup path ran from the core reset synchronizer's last stage to the enable of the merger's packer 4 clock gate, whose clock pin sits early on the spine's root tree (-23.4 ps at SS); in revision A the same stage left +15.9 ps. Hold missed by 23.6 ps at SS and 11.5 ps at FF on the merger's packer registers; the repair stage's hold repair met it once routed (the placed estimate still read -20.9 ps at SS). The clock stage's own balance figures at SS: clk port registers -11.5 to +9.7 ps around the register mean, clk engines -25.8 to +2.9 ps; ring_clk port registers -3.0 to +28.8 ps.

First sign-off of the top: failed on three causes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make oland_oct-signoff`` with revision B's settings, on this layout (flow of commit 7930d47), without ``--record``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst place1212/Y 0.3436 ns (at most 0.32), place1214/Y 0.332 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; worst place1212/Y 0.3436 ns (at most 0.32), place1214/Y 0.332 ns (at most 0.32)
   FAIL  slack        31 of 33 items passed
           fail setup/func/SS: -0.005699 ns (at least 0), ring_rst_n to u_engine5/ring_rst_n; 3 of 4370 endpoints miss, by 0.01169 ns in all
           fail recovery/func/SS: -0.002653 ns (at least 0), ring_rst_n to u_ring_reset_sync.stages[0]$_DFF_PN0_/RESETN; 2 of 4 endpoints miss, by 0.005277 ns in all
   SIGNOFF FAIL oland_oct_revb (not signed off): 28 passed; failed: slack, electrical, record

``record`` failed only because the run had no ``--record``. Every other check passed, drc, lvs, ir, power, frozen and equiv included. Flat timing read setup -1.1 ps at SS (the clock gate enable below) and hold +2.1 ps at FF.

The three causes, each read from the paths and the placement:

- **Reset inputs.** The SDC gave ``rst_n`` and ``ring_rst_n`` an input delay of 0 against the register nearest the mean clock arrival, and bounded them with ``set_max_delay 1000 -ignore_clock_latency``. That register's clock arrival, 829 ps at SS, counted as the input's launch time, which ``-ignore_clock_latency`` does not remove, so the bound left 171 ps from the pin against the one period that the SDC's own comment states. Three reset paths missed by 2.7 to 5.7 ps (in revision A they met it with +28.7 ps). The flow's engineering change stages, which read the SDC again after each extraction, did not show these paths at all; the views stage, one corner a session, showed the same figures as sign-off. Fix: the resets take a plain clock with no reference pin. ``signoff run --only slack,sdc,constrained,exceptions,clocks`` on the same layout with that SDC passed every reset item, and sdc (23 of 23), constrained (19 of 19), exceptions and clocks.
- **Clock gate enables.** The core reset reached merger packer 4's clock gate through six buffers that the placement's repair built for the whole reset fan-out: from y = 129 um down to 49, then up to 84, 214, 271 and 316 um, 362 um of rows against 189 um in a straight line. Sizing stalled at -0.4 ps by estimate, and the route left -1.1 ps. Fix: the repair stage gives a load that a path under its 25 ps setup margin reaches through such a detoured buffer run (rows over 1.5 times the straight line) a chain of BUFx4 repeaters of its own, every 80 um on the straight line, from the run's first buffer.
- **Slew.** Three BUFx2 (place1212 to place1214) at y = 383 um drive ``ld_data`` bits to engines 4 and 5, 125 um away. repair_design left them at up to 344 ps, and the repair stage's repeaters serve load pins only. Fix: a buffer whose own output still breaks the limit takes the next stronger cell.

The fixes are in commit e304645. Revision A's repair stage in top run 4 showed none of the first two (sized setup +41.8 ps; no slew violator in its placed report), but the SDC enters every top stage's key, so both tops are rebuilt by the next ``make signoff``.

Trial of the fixes on revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial ran the repair stage of commit e304645, with that commit's SDC, from the first layout's clock-stage database, in a scratch copy of the build folder at 8 threads, beside other runs. The stages before it were not rebuilt for the new SDC: in the scratch copy their key files were set to make's keys outside make, so that make ran only the final stage and the sign-off. It is a trial of the fixes, not a layout that make built, and it is not signed off.

.. code-block:: text

   eco: place1212/Y from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L
   eco: place1214/Y from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L
   eco: place1213/Y from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L
   eco: _15918_/D (-0.4 ps at u_merger.g_engine[4].u_packer.u_clock_gate.u_cell/ENA) re-driven from rebuffer4003 over 188.5 um, against 361.5 um through 6 buffers; 2 repeaters, 0 buffers removed
   eco: 4 loads re-driven
   timing 5_4_repair_redriven func slow: setup wns 34.2 ps without latch borrowing, at u_merger.u_output.out_data[37]$_DFFE_PP_/D
   route check: 0 violations left by the detailed router
   timing 5_4_repair func slow: setup wns 20.7 ps, tns 0.0 ps, hold wns 20.1 ps, tns 0.0 ps
   timing 5_4_repair func fast: setup wns 182.2 ps, tns 0.0 ps, hold wns 4.4 ps, tns 0.0 ps

The other three re-driven loads are the enables of packers 1 to 3 (15.0 to 17.8 ps under the margin). The stage took 99 min.

Its first sign-off passed slack (33 of 33) and electrical (13 of 13), but every check that reads the final netlist stopped at yosys: ``Cannot add cell `\net3999_redriven_0_1' because a signal with the same name exists``. Each new repeater had its net's name, which a netlist can't hold, and the same clash cost the six new nets their parasitics (``parasitics`` failed on them). Commit a83fe08 names the repeaters ``NAME_buffer``. In the trial's database the six repeaters were renamed to those names, and the final stage and sign-off ran again:

.. code-block:: text

   PASS  slack        33 of 33 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
           fail oct_engine: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed
   figures: ... setup_slack_ns=0.020623 hold_slack_ns=0.004434 ...
   SIGNOFF FAIL oland_oct_revb (not signed off): 28 passed; failed: levels, record; not applicable: lock, antenna, rebuilt, faults
   FLAT TIMING PASS: report build/oland_oct_b/flat_timing/flat_timing.rpt

Every check on the design passed: setup +20.6 ps at SS and hold +4.4 ps at FF, slew, the netlist checks (structure, frozen, equiv, rtl, crossings), gate-level simulation, lvs, drc, ir and routing. Flat timing read setup +23.1 ps at SS and hold +4.4 ps at FF. The three items left are the scratch folder's: it held no sign-off run of the revision B engine (levels; for the same reason its power figure, 6.7 mW, counts the top's own cells only, where the first sign-off's 74.2 mW added six engines at 11.24 mW), the run had no ``--record`` (record), and the scratch checkout had no locked folder beside it (lock). Of the project's scripts on the trial, the scan shift through all eight chains, the SLVT share (0.0%), the strap ends and the floorplan rules passed. The clock report passed the slew limit (worst tree pin 56.3 ps at SS) and failed R8 on 25 items, as the first layout did: the lockup latches' groups +82.5 to +84.8 ps at SS by their falling edge, clk at engines 4 and 5 -27.6 and -27.5 ps at SS, the chain output flops about +29.8 ps at FF and ring_clk's scan_end_7 +51.7 ps at FF. The trial's final layout is pictured in oland_oct_b_trial_final.png.


Pin comparison
--------------

``scripts/compare_pins.py --level oct_engine`` on the two engines' abstracts and on their final DEF:

.. code-block:: text

   B build/oct_engine_b/oct_engine.lef: outline 134.19 x 93.69 um, 87 pins (2 supply), west 51, north 17, south 17, east 0, interior 2
   87 pins in both revisions, 0 moved (0 on the east edge)
   PIN COMPARISON PASS

The DEF comparison gives the same lines.

The top's layout built under make
---------------------------------

The release run (release_1_0.rst, invocation 3 at commit c833dbe) built revision B's top under make from an empty build folder, with the fixes of commits e304645 and a83fe08. Its repair stage upsized the same three buffers and re-drove the same four clock gate enables as the trial, and routed with no marker. Sign-off gave ``SIGNOFF PASS oland_oct_revb`` (29 passed, with ``--record``) and again with ``--release`` (30 passed): setup +12.7 ps at SS, hold +11.4 ps at FF, IR drop 1.38%, 74.2 mW with six revision B engines. Flat timing passed (setup +12.7 ps at SS, hold +2.5 ps at FF), and so did the scan shift through all eight chains, the SLVT share, the strap ends and the floorplan rules. The clock report passed slew (worst tree pin 56.4 ps at SS) and failed R8 on 23 items. ``make compare-pins`` passed on both levels: the top's 43 east pins moved with the east edge in their order, and no other pin moved. The layout is pictured in oland_oct_b_routed.png.
