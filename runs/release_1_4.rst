Release 1.4: the layout of the repaired RTL
===========================================

Release 1.4 is to carry the repairs made after release 1.3 (the settings and snapshot links, the top's abstract over the sensor bus tracks, flat timing in shift, and revision A's IR feed points) in one new layout of both revisions of both levels. This record holds the runs toward it as they stand; the release is not finished.

The invocation at commit 39b5db3
--------------------------------

``make signoff SIGNOFF_FLAGS=--record JOBS=6`` ran in a fresh clone of the repository at commit 39b5db3, with build/ a link to an empty folder, started 2026-12-29 14:43 UTC on this machine (15 cores, 47 GB).

- Both engines from synthesis through the change stage of commit 50bfffd, their final databases and views, and their sign-off targets: SIGNOFF PASS ``oct_engine`` (27 passed) and ``oct_engine_revb`` (28 passed), every project script passing on both. The stage's figures, the sign-off lines and the pictures are in runs/oct_engine_eco.rst, section "The stage at commit 50bfffd".
- Revision A's top from its floorplan (its stages up to scan stitching were started by hand with ``make oland_oct-stitch`` in the same clone as soon as revision A's engine views were written, so that revision B's top, which takes revision A's chain order, need not wait for them; the invocation then found them standing by their keys). Its detailed route took 2,381 s at eight threads with 0 markers, beside revision B's top route and the engines' sign-off.
- Revision B's top from its floorplan: detailed route 3,755 s and the clock stage 5,221 s at eight threads, each with 0 markers; its repair stage was running when the invocation was stopped.
- Revision A's top: the clock stage 2,803 s and the repair stage 4,324 s at eight threads, each with 0 markers; its first trim run was running when the invocation was stopped, at 20:34 UTC, so that the records could land. Every finished stage stands by its key for the next invocation.

Global route of the tops, from the stages' own reports (``5_1_grt_final``, estimated wires, the views of the new engines):

::

    revision A: setup 0.0 ps at SS (23.3 ps without latch borrowing), hold +11.2 ps at SS, +10.0 ps at FF
    revision B: setup 0.0 ps at SS (6.8 ps without latch borrowing), hold +10.1 ps at SS, +10.0 ps at FF

Probes on revision A's routed top
---------------------------------

Two sessions outside the flow read revision A's top from this invocation before its change stages, to try the two project checks that had run only on small cases. Neither is a figure of the finished top.

Flat timing's endpoint check. OpenROAD extracted ``5_2_route.odb`` (the kit's one set of rules, so the same parasitics at SS and FF) and wrote its netlist without fillers and taps; ``scripts/flat_timing.py`` then ran on it with the six copies of revision A's final engine and its SPEF, two threads, 8 min 53 s:

::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS unannotated of them loaded endpoints unclocked unconstrained
    func   slow         -5.4       -5.4        5.5        0.0         115              0     55218         0             0
    func   fast         69.3        0.0      -14.5     -203.4         115              0     55218         0             0
    shift  slow        794.1        0.0        5.5        0.0         115              0     55226         0             0
    shift  fast        890.4        0.0      -14.5     -203.4         115              0     55226         0             0

In shift, with ``test_mode`` at 0 after the tree, every one of the 55,226 endpoints is clocked and constrained. A copy of the three flat timing scripts outside the repository, with the shift mode's ``test_mode`` hold removed as before commit b6a59a7, failed on the same design in shift at SS (1 min 33 s), with ``test_mode=1`` held:

::

    verdict: unconstrained endpoints in shift at slow: 49302 (scan_lockup_3/D, scan_lockup_5/D, u_dealer.load_last[3]$_SDFF_PN0_/SI and 49299 more)

The misses in func are those of a top before its change stages: setup on ``s_pts_tuser`` into ``u_point_input.discard``, and hold at FF on six paths between registers of the top, five in the dealer (worst ``u_dealer.last_pick[3]`` to ``u_dealer.pick[2]``, -14.5 ps) and one in the ring node (-7.5 ps). The top's clock and repair stages, which come next, balance the tree on extracted arrivals and repair hold and setup.

The abstract check. The views stage's abstract section (its M7 obstructions removed, M7 from an unmerged abstract) ran on ``3_stitch.odb``, which has the power grid and its reserved-track obstructions but no signal wires yet, and ``scripts/check_abstract_tracks.py`` read the result:

::

    MACRO oland_oct 185.112 x 608.04 um, 965 reserved M7 tracks at x = 0.016 + j x 0.192 um, each 0.032 um wide, 68 M7 shapes (0 in pins, 68 in OBS)
    ABSTRACT TRACKS PASS: 965 reserved M7 tracks clear of 68 shapes, the nearest 32 nm from a reserved track's wire

Revision A's repair stage misses setup
--------------------------------------

The repair stage of revision A's top (``5_4_repair.odb``) ended, by its own extraction after the route:

::

    timing 5_4_repair func slow: setup wns -87.4 ps, tns -2703.7 ps, hold wns 17.6 ps, tns 0.0 ps
    timing 5_4_repair func fast: setup wns 95.8 ps, tns 0.0 ps, hold wns 12.1 ps, tns 0.0 ps

The three worst paths of its report (``reports/5_4_repair_func.rpt``) run from ``m_occ_tready`` to ``u_merger.u_output.skid_data[0]``, ``[7]`` and ``[14]`` (-87.4, -85.7 and -82.2 ps at SS). The worst passes two of the stage's hold buffers: ``hold6115`` (HB4xp67) at the port takes 128.4 ps with 8.5 fF of routed load and a 167.4 ps edge, and ``hold5477`` (HB4xp67) 92.9 ps; a BUFx6f then drives 31 loads (40.4 fF). In the stage's timing before the route (``reports/5_4_repair_placed_func.rpt``), where changed nets take estimated parasitics, the same path met with +22.8 ps and ``hold6115`` took 82.9 ps with 1.2 fF. The cause is in the next section; these figures are those of the stage at commit 39b5db3, which the next section's rerun replaces.

The cause: changed nets timed without wire
------------------------------------------

A session outside the flow read the repaired database (``5_4_repair.odb`` at 39b5db3). ``hold6115`` stands at x = 148.6 um, 36 um west of the ``m_occ_tready`` pin (x = 184.9 um), and its load ``wire1003`` 36 um further west, so 8.5 fF of routed load is what its wire should have; the estimate was wrong, not the route. After ``estimate_parasitics -placement`` the net read 6.51 fF of wire; after one ``read_spef -corner`` of any file that leaves the net out, 0.00 fF. Each read of a SPEF file at a corner replaces every parasitic that the corner held, the placement estimates included. The change stages of the top estimated first and then read the extracted file of the unchanged nets, so every new or changed net was timed on its pin capacitance alone: in this repair stage 1,179 nets, 599 of them new. The repairs of one step see their own new nets estimated (a probe on three buffers: a net that ``buffer_ports`` made after the read took 3.93 fF), but each later step, and the stage's report before the route, saw the earlier steps' nets without wire. The engine's change stage reads its extracted file once, before any change, and is not affected.

Commits 1436ccf, d17fd06 and b21534c put the kept extracted nets and the changed nets' placement estimates (``estimate_parasitics -spef_file``, one file per corner, scaled to the extracted file's units) into one SPEF file per corner, read once (flow/oland_oct/parasitics.tcl), in the clock, repair, trim and trim ECO stages of the top. ``make script-tests`` runs the procedure on three buffers at two corners (``tests/cases/scripts/parasitics``): the changed net takes its 7.77 fF estimate and the kept one its extracted 3.0 fF; with the former order the changed net reads 0.0 fF and the case fails. Two changed nets in revision A's clock stage have no estimate: ``clk_reach_spine_73_net1729`` and ``clk_reach_spine_75_net1731``, whose buffers drive nothing once the stage has moved their loads.

The new files change the keys of the clock stage and every stage after it, so both tops were started again from their clock stage at commit b21534c (``make build/oland_oct/5_4_repair.odb`` and the same with revision B's variables, 22:01 UTC, eight threads each, in the same clone), and then on toward their final databases.

The tops' change stages at commit b21534c
-----------------------------------------

Each stage's figures are from its own log, by its own extraction after its route.

Revision A:

::

    5_3_clock   2,836 s, 0 markers: setup 0.0 ps at SS, hold -4.7 ps at SS, -7.6 ps at FF
    5_4_repair  3,327 s, 0 markers: setup 0.0 ps at SS, hold +24.3 ps at SS, +12.4 ps at FF
    5_5_trim    4,685 s, 0 markers: setup 0.0 ps at SS (+36.3 ps without latch borrowing), hold +15.5 ps at SS, +12.5 ps at FF;
                11 items over 20 ps from the register mean, worst 22.1 ps (8 over, worst 81.8 ps, on its input)
    5_6_trim    5,262 s, 0 markers: setup 0.0 ps at SS (+28.2 ps without latch borrowing), hold +23.3 ps at SS, +10.1 ps at FF;
                2 items over 20 ps from the register mean, worst 23.5 ps

The repair stage's setup is 0.0 ps where a lockup latch borrows, against -87.4 ps at commit 39b5db3; before its route it read hold +23.3 ps at SS and +12.0 ps at FF, and after it +24.3 and +12.4 ps, so the estimate and the route now agree to about 1 ps. The setup miss on ``m_occ_tready`` is gone.

Revision B:

::

    5_3_clock   4,583 s, 0 markers: setup 0.0 ps at SS, hold -11.4 ps at SS, -8.8 ps at FF
    5_4_repair  4,944 s, 0 markers: setup -3.0 ps at SS (TNS -3.0 ps), hold +12.0 ps at SS, +11.7 ps at FF;
                one edge over the limit, place1251/Y 324.5 ps against 320 ps at SS

Revision B's repair stage misses setup by 3.0 ps on one path, ``m_occ_tready`` to ``u_merger.u_output.out_data[5]``: the input arrives at 1,195.6 ps (400 ps after the clock at its reference register), passes the hold buffer ``hold6708`` (76.1 ps), the input buffer ``input1550`` (BUFx2, 19.3 fF, 97.2 ps edge) and the NOR2 ``_11787_``, whose output two buffers fan out to 84 loads. The stage's estimate after its setup sizing read +26.1 ps at that endpoint, without latch borrowing; the 29 ps that the route took on this path were not traced to single nets. The trim runs that follow repair slew and size cells for setup on their own extracted input; revision B's first trim run was started at 00:40 UTC.

Revision B's first trim run (6,807 s) built its two lockup latch branches to a prediction of 1.5 and 2.3 ps off the register mean. Before its route, on the changed nets' placement estimates, it read the ring_clk branch at +39.1/+61.4 ps (SS/FF) and the clk branch at +13.2/+26.2 ps; after the route, by its extraction, -57.7/-35.3 and -27.9/-15.5 ps, with 7 items over 20 ps. The estimate of the branch's long repeater nets (344 um for ring_clk) is now about 97 ps later than their routed wires, where the branch model (``TRIM_BRANCH_UM_PS``) stands near the routed result; the trim's rounds judge their edits on the estimate. The runs were stopped at 02:41 UTC, during revision A's first trim ECO run and revision B's second trim run; the finished stages stand by their keys.

The branch estimate: clock wire resistance
------------------------------------------

A session outside the flow (two threads, 2026-12-30 03:06 UTC) read revision B's routed first trim run (``5_5_trim.odb``) with the trim stage's settings and procedures, and timed the two branches once on the run's extraction after its route, then with the branches' 48 nets (every net named ``*trim_latch_branch*``) taking placement estimates and the rest their extracted wires, by the stage's own ``read_changed_parasitics``:

::

    branch                                        routed (SS/FF)   estimated, platform RC   estimated, set_wire_rc -clock -layer M5
    clk group clk_trim_latch_branch_reach_net_4      -27.9/-15.5         +15.8/+28.4                 -18.5/-10.0
    ring_clk group ring_clk_..._reach_net_8          -57.7/-35.3         +39.0/+61.2                 -34.3/-20.5

The top's change stages (clock, repair, trim and trim ECO) estimate clock nets with the platform's clock wire resistance, about 51 ohm/um, while the stages before them set M5's (about 19 ohm/um) with ``set_wire_rc -clock -layer M5``. With M5's, the branches' estimate stands 9 to 23 ps from the route instead of 44 to 97 ps; setting the signal wires to M3 as well changed nothing. The rest of the gap was not traced. Setting the change stages' clock wires as the earlier stages do would change the key of the clock stage and rebuild both tops from there, about five hours on revision A and eight on revision B; it was not done in this release. The second trim run times the branches on their extracted wires and only adds inverter pairs to their stacks and sizes their last delay cell, whose short nets the estimate serves better: before its route it expects the clk branch at +5.9/+1.9 ps and the ring_clk branch at -7.9/-9.0 ps.

The tops' last change stages, and revision A's clock edge
---------------------------------------------------------

The runs went on from 02:59 UTC on 2026-12-30 at commit b21534c's flow (the commits since then changed only records), eight threads each, in the same clone (``make build/oland_oct/6_final.odb`` and the same with revision B's variables). Each figure is from the stage's own log, by its own extraction after its route. These are the first runs of the trim ECO stages on this layout; commit b0777f1 below changed the trim ECO, so revision A's figures from 5_7 on are superseded.

::

    revision A  5_7_trim_eco  4,787 s, 0 markers: setup 0.0 ps at SS (+34.5 ps without latch borrowing), hold +25.7 ps at SS, +14.4 ps at FF;
                              0 items over 20 ps, worst 16.7 ps
                5_8_trim_eco  kept its input (no item over 20 ps), 238 s
                5_9_hold_vt   two AO21x1 to their RVT twins, on the paths into u_spine.g_stream[2].u_buffer.skid_data[1] and [0]:
                              flat hold at FF 2.90 to 5.29 ps and 4.38 to 6.80 ps
    revision B  5_6_trim      8,495 s, 0 markers: setup 0.0 ps at SS (+39.6 ps without latch borrowing), hold +12.8 ps at SS, +14.5 ps at FF;
                              0 items over 20 ps, worst 19.4 ps; the clk latch branch -27.9/-15.5 to within the window, the ring_clk one -57.7/-35.3 likewise
                5_7_trim_eco, 5_8_trim_eco  kept their input (no item over 20 ps)
                5_9_hold_vt   no endpoint under 5 ps (flat hold at FF 6.94 ps in func and shift); kept its input

``make oland_oct-signoff SIGNOFF_FLAGS=--record JOBS=6`` on revision A's final top (04:37 to 05:31 UTC) gave SIGNOFF PASS (28 passed), flat timing PASS, and every project script passed except the clock report:

::

    over: slow func: ring_clk sink u_registers.u_ring_node.reg_write_data\[1\]$_SDFFE_PN0P_/CLK 63.3 ps
    over: slow shift: ring_clk sink u_registers.u_ring_node.reg_write_data\[1\]$_SDFFE_PN0P_/CLK 63.3 ps
    CLOCK REPORT FAIL: 2 clock pins over 60 ps or without a slew

The sink hangs on ``clk_reach_spine_4_net1660``, which the clock stage gave it for its balance. Its driver, ``clk_reach_spine_41662`` (BUFx12), stands at y = 124.2 um, the sink 73 um south of it, and the first trim run moved the chain output flop ``scan_end_7`` onto the same net. A session outside the flow (sta on the final database and its SS extraction) read 35.6 ps at the driver's output and 63.3 ps at the sink, so the wire gives most of the edge; on the same wires a BUFx16f read 58.5 ps and a BUFx24 57.0 ps. The trim's stages judge the edges of the cells that they add or size, not those at the other loads of a net that they lengthen, and no stage looked at this one.

Commit b0777f1 gives the trim ECO a step ahead of its sizes (CLOCK EDGES in ``flow/oland_oct/trim_eco.tcl``): each net that drives a balance item's sinks and has an edge over ``TRIM_ECO_EDGE`` (58 ps, 2 ps inside the limit, since the route moves the wires) takes the smallest larger buffer of ``TRIM_ECO_EDGE_SIZES`` that brings the edge at its driver's input and loads within, on the extracted wire, and a run keeps its input only when no item and no edge is over. The new settings change the keys of both trim ECO runs, so both tops ran again from them. Revision B's first run found no edge over 58 ps and no item over 20 ps on its input and kept it, and so did its second; its hold stage found nothing to swap. On revision A's input (``5_6_trim.odb``) the step found two nets and sized their drivers:

::

    trim eco: clock net clk_reach_spine_21_net1677: clk_reach_spine_211679 from BUFx12_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, edge 59.7 ps to 57.6 ps
    trim eco: clock net clk_reach_spine_4_net1660: clk_reach_spine_41662 from BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, edge 62.3 ps to 57.5 ps

Revision A's first trim ECO run at commit b0777f1 (started 05:49 UTC) went on from there: after the two sizes, one item stood over 20 ps (clk ``u_engine5`` at -4.2/+20.3 ps, SS/FF), and the balance sizes followed. It finished at about 07:05 UTC with 0 markers: setup 0.0 ps at SS (+33.2 ps without latch borrowing, at ``scan_end_3``), hold +27.6 ps at SS and +13.7 ps at FF. Its count of items over 20 ps after the route was not read before the stop.

``make oland_oct-signoff SIGNOFF_FLAGS=--record JOBS=6`` with revision B's variables, on revision B's final top of commit b0777f1, started at 06:50 UTC. By its progress lines at 07:06, 23 checks had run and ``electrical`` had failed on 11 of its 13 items. Revision B's repair stage had left one edge over the Liberty limit (``place1251/Y``, 324.5 ps at SS against 320 ps), and whether the trim runs mended it was not read; the failed items themselves were not read before the stop. The picture of that final top, drawn from its ``5_9_hold_vt.odb`` by ``flow/common/image.tcl`` and ``image.py``, is ``oland_oct_b_release_1_4.png`` in this folder.

The stop and the new invocation
-------------------------------

The session stopped at about 07:10 UTC, with both runs above unfinished, and the machine was replaced: the build folder of the clone, with every stage above, was gone on 2026-12-30 14:58 UTC. ``make signoff SIGNOFF_FLAGS=--record JOBS=6`` started again at 14:59 UTC in a fresh clone at commit b0777f1, with build/ a link to an empty folder. The stages repeat at their pinned thread counts, so the layouts above are to be built again as they were, to revision A's second final top and revision B's final top, whose electrical failure is then to be read.

The invocation at 22:25 UTC
---------------------------

The invocation of 14:59 UTC did not finish: the session stopped, and by 2026-12-30 22:23 UTC the machine had been replaced again, so its build folder was gone with every stage that it had built; how far it came was not recorded. ``make signoff SIGNOFF_FLAGS=--record JOBS=6`` started again at 22:25 UTC in a fresh clone at commit 6f67174, with build/ a link to an empty folder. This machine is an Intel Xeon at 2.0 GHz with 15 cores and 47 GB; its stages take about twice as long as those of the invocation at commit 39b5db3 at the same thread counts.

Two commits were pulled into the clone while the engines ran; neither changes a stage before the top's trim ECO:

- fab24ea (22:33 UTC): the trim ECO's clock edge step in a file of its own (``flow/oland_oct/trim_eco_procs.tcl``), with a script test. ``trim_eco.tcl`` calls the same commands in the same order and prints the same lines, by reading the change, not by a run on a top (no top reached the trim ECO in this session); the script test runs the procedures on a small case. The file joins the keys of the two trim ECO runs.
- 84de8d4 (00:50 UTC): ``make signoff`` starts revision A's top as soon as revision A's engine is final, instead of after both engines. The running invocation took the new order thus: its two engine makes were left running, the shells above them were stopped, and a script outside the repository waited for each make to end, ran ``make oct_engine-final`` of each revision again (nothing to be done for revision A), and then the rest of the target's commands at commit 84de8d4, with the same settings, in the same clone.

The engines, from synthesis (each figure from the stage's own log):

::

    revision A  5_2_route   7,136 s at four threads, 0 markers (3,245 s at commit 39b5db3)
                5_3_eco     4,092 s at eight threads, 0 markers (2,386 s);
                            timing 5_3_eco func slow: setup wns 2.9 ps, hold wns 31.1 ps
                            timing 5_3_eco func fast: setup wns 86.5 ps, hold wns 7.1 ps
                views       timing 6_final_slow: setup wns 3.8 ps; 6_final_fast: hold wns 7.1 ps
    revision B  5_2_route   9,530 s at four threads, 0 markers (4,662 s)
                5_3_eco     5,793 s at eight threads, 0 markers (2,649 s);
                            timing 5_3_eco func slow: setup wns 11.0 ps, hold wns 19.6 ps
                            timing 5_3_eco func fast: setup wns 84.8 ps, hold wns 6.9 ps
                views       timing 6_final_slow: setup wns 10.7 ps; 6_final_fast: hold wns 6.9 ps

Every figure above equals that of the invocation at commit 39b5db3. The engines' sign-off targets (``make oct_engine-signoff`` of each revision, side by side, from 03:10 UTC) gave:

::

    SIGNOFF PASS oct_engine_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oct_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and every project script passed on both (scan shift through 8 chains, the clock report at every corner and mode, SRAM power, the Vt share, the 7 floorplan rules, the strap ends). The figures that ``--record`` wrote to the clone's copy of runs/signoff.csv include, for ``oct_engine``, setup slack 3.805 ps, hold slack 7.055 ps and 25,140 synthesized cells, and for ``oct_engine_revb`` setup slack 10.708 ps and hold slack 6.943 ps; the committed runs/signoff.csv still holds release 1.3's figures, which the README's table gives.

The tops' global route (``5_1_grt_final``, from each stage's own log) equals that of the invocation at commit 39b5db3:

::

    revision A: timing 5_1_grt_final func slow: setup wns 0.0 ps (23.3 ps without latch borrowing), hold wns 11.2 ps
                timing 5_1_grt_final func fast: hold wns 10.0 ps
    revision B: timing 5_1_grt_final func slow: setup wns 0.0 ps (6.8 ps without latch borrowing), hold wns 10.1 ps
                timing 5_1_grt_final func fast: hold wns 10.0 ps

At 03:50 UTC revision A's top was in its detailed route (started 02:26 UTC, 150 violations after its second pass) and revision B's top had just started its own. The session's runs stop when it ends; the records above were written at 03:50 UTC.
