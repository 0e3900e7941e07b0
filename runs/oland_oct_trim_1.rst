Top clock trim, first trial on revision A
=========================================

The clock report's R8 balance is the one item left open by release 1.0: seven items over 20 ps on revision A's top and 23 on revision B's. This record gives what the release run's layouts show about the causes, the clock trim stage written for them (``flow/oland_oct/trim.tcl``, ``make oland_oct-trim``), and its first trial, on revision A's top. The trim stays outside the build chain (``OLAND_OCT_TRIM=1`` puts it in), since the trial did not bring the balance within the limit and no trimmed layout was signed off. The figures of release 1.0 stand. The trial ran the trim stage of commit 436aacb.

.. image:: oland_oct_trim_1.png
   :alt: Revision A's top after the trial's second trim run: spine on the west, six engines in a column

Causes, measured on the release run's layouts
----------------------------------------------

The release run's top layouts (commit c833dbe) were read with the clock report's own definitions, one corner a session, with every item listed (a limit of 0), and the tree's arrivals were listed pin by pin. What they show:

- Registers scale between the corners by a ratio of about 1.73: the register mean of ``clk`` is 777.0 ps at SS and 448.6 ps at FF in revision B, 750.9 and 432.4 ps in revision A. A BUFx2 inside the tree adds 18.2 ps at SS and 10.1 ps at FF, a ratio of 1.8. A whole buffer therefore moves an item at both corners much as the mean moves, and an error that scales otherwise between the corners (SS less 1.73 times FF) barely changes with any number of them.
- The groups at the north end of the spine, fed over the long trunk, are later at FF than at SS (in revision B ``clknet_leaf_17`` +10.6 / +31.1 ps, ``clknet_leaf_9`` +6.0 / +28.3 ps, the ``clk`` chain output flops +5.1 / +30.7 ps, ``ring_clk``'s chain output flop +30.2 / +53.4 ps at SS / FF). Their feed is more wire than buffers, and wire scales less between the corners. The best continuous delay would still leave ``clknet_leaf_17`` 16.2 ps off, the ``clk`` chain output flops 17.8 ps off and ``ring_clk``'s chain output flop 23.6 ps off, so that flop can only close by moving.
- The lockup latches are counted by the falling edge that opens them, which reaches them 74 to 85 ps late at SS and about 14 ps late at FF: every tree buffer passes a falling edge more slowly at SS. Another net nearby whose falling edge lies near the mean brings a latch within the limit by estimate (in revision B ``clk_eco_group_1_net_25572`` passes its falling edge -2.5 / -4.6 ps from the mean).
- ``clk`` reaches engines 4 and 5 of revision B -27.0 ps off at SS and +7.4 ps at FF; one more buffer brings them to about -9 / +17 ps.

A detailed route of revision B's routed top, with the wires of 40 clock nets removed and all others kept, still ran its first iteration over the whole top (about 20 minutes and 3,472 violations, against 24 minutes for the first iteration of a whole route), so routing only the changed nets was not pursued.

The trim stage
--------------

The stage runs twice on the repaired top (``5_5_trim``, then ``5_6_trim`` on the first's routed result). Each run times the top on its extracted wires and, if any item is over the limit:

- moves each lockup latch to the buffer-driven net of its clock, within 60 um, whose driver's falling edge lies nearest the mean at the worse corner, counting 0.1 ps a um of distance, with at most four latches moved onto one net;
- moves each chain output flop more than 16 ps off beside the nearest group of four flops or more that is within 8 ps at both corners, hangs it on that group's net, and puts a BUFx4 every 80 um on its data nets;
- gives each engine or group still more than 12 ps off the whole number of delay buffers, from -2 to +2, that leaves it nearest the mean at the worse corner, then tries other sizes on its driver and the buffer ahead, keeping an edge of at most 50 ps;
- repairs slew and hold in both modes and sizes for setup, as the repair stage does, and routes the whole top again.

Changed nets are timed on placement estimates, all others on their extracted wires. A run that finds nothing over the limit, or no edit to make, writes its input unchanged.

The build of this trial
-----------------------

The machine had been replaced, and its build folders were gone. A fresh clone of commit a7d9267 rebuilt both engines and revision A's top to its repair stage from an empty build folder, each stage at its pinned thread count. The repair stage gave the release's figures again: 0 markers, setup +31.6 ps at SS, hold +11.4 ps at FF, and the same clock balance lines (``ring_clk`` engines 4 and 5 at -25.3 and -24.4 ps at SS, port registers up to +36.4 ps at SS and +57.0 ps at FF). The trim then ran through make in the working build, on a copy of that build folder, at eight threads, with the stage's script and settings of commit 436aacb; make then still called it from ``oland_oct-eco``, where commit 436aacb names it ``oland_oct-trim``. Revision B's top was rebuilt beside it to its clock stage; its repair stage was still running when these runs were stopped, so revision B was not trimmed.

A test of the edits on revision A's routed top before its clock stage (64 items over 20 ps), with the route turned off, stopped at the first buffer inserted after a bypass: ``[ERROR EST-0104] inconsistent parasitics state``. The stage now chooses every count on one timing, inserts buffers first and bypasses after. The corrected script then took that top from 64 items to 12 by estimate; the engines, which have no delay buffer of their own to bypass, kept the rest.

Results on revision A's top
---------------------------

Items over 20 ps, as the stage counts them (an item over at either corner counts once; the clock report counts each corner):

.. list-table::
   :header-rows: 1

   * - point
     - ``5_5_trim``
     - ``5_6_trim``
   * - start, extracted wires
     - 5, worst 83.9 ps
     - 6, worst 48.1 ps
   * - after latch and flop moves, estimate
     - 6, worst 28.8 ps
     - 2, worst 21.9 ps
   * - after buffer and size rounds, estimate
     - 3, worst 23.9 ps
     - 2, worst 22.1 ps
   * - routed and extracted
     - 6, worst 48.1 ps; 0 markers
     - 2, worst 27.6 ps; 0 markers

In ``5_5_trim``:

- The seven ``clk`` latches went from +83.9 / +17.5 ps to four nets: four latches to one net 2 to 4 um away (estimate +17.9 / -16.7 ps, routed +20.2 / -15.2 ps), and one latch each to three nets of delay buffer chains 43 to 58 um away, whose estimates of +22 to +24 ps at SS came out at +36.6 to +48.1 ps once routed. A BUFx2 of a delay chain drives 50 um of wire with a slow edge, which the placement estimate does not show. The ``ring_clk`` latch went to a net 53 um away: +21.5 / -0.6 ps routed.
- ``scan_end_7``, ``ring_clk``'s chain output flop, moved 510 um south beside ``clknet_leaf_5_ring_clk`` with 12 repeaters on its data nets: from +36.4 / +57.0 ps to +6.4 / +2.4 ps routed.
- ``ring_clk`` engines 4 and 5 took one buffer each: from -25.3 / -4.2 and -24.4 / -3.4 ps to +7.8 / +14.7 and +7.7 / +14.6 ps routed.
- The size step gave some clock drivers much smaller cells (BUFx12 to BUFx2, and to HB1xp67 on two engine taps), and the route put one untouched group, ``clknet_leaf_72_clk_regs``, at +25.6 ps at SS.
- Timing by the stage's extraction: setup 0.0 ps at SS (a latch borrowing; the stage does not report setup without borrowing), hold +5.2 ps at FF.

In ``5_6_trim`` the three far latches moved beside the other four, so that seven hang on one net (estimate +21.9 / -14.3 ps, routed +24.0 / -13.1 ps), and the ``ring_clk`` latch stayed, at +27.6 / +3.8 ps once routed again. These two are the only items over 20 ps; every engine and every group of flops is within 17.1 ps at both corners (``clk`` engine 5 -17.1 / +12.2 ps, ``ring_clk`` engines 4 and 5 -14.7 / +1.7 and -14.8 / +1.6 ps, ``scan_end_7`` within 12 ps). Timing by the stage's extraction: setup 0.0 ps at SS (a latch borrowing), hold +14.2 ps at FF. Each run took 57 minutes at eight threads, most of it in the detailed route.

``make oland_oct-final OLAND_OCT_TRIM=1`` then built the final database and views from ``5_6_trim``, and ``scripts/clock_report.py`` ran on them as ``make oland_oct-signoff`` runs it. It fails on the same two balance items, and also on clock slew, which passed in the release:

.. code-block:: text

   over: slow func: clk group:clk_eco_group_30_net_24166 +24.0 ps from the register mean (7 sinks), over 20
   over: slow func: ring_clk group:ring_clk_eco_group_2_net_14380 +27.6 ps from the register mean (1 sinks), over 20
   over: slow func: ring_clk tree clk_reach_taps_41675/Y 70.1 ps
   over: slow func: ring_clk sink u_engine3/ring_clk 76.7 ps
   over: slow func: ring_clk tree ring_clk_eco_group_2_14383/Y 68.3 ps
   over: slow func: ring_clk sink scan_lockup_7/CLK 75.9 ps
   over: slow func: ring_clk tree ring_clk_eco_group_2_04382/A 68.3 ps
   CLOCK REPORT FAIL: 10 clock pins over 60 ps or without a slew, 2 items over 20 ps from the register mean

The size step of ``5_6_trim`` gave the tap of ``ring_clk`` engine 3, ``clk_reach_taps_41675``, a BUFx2 in place of a BUFx12, and ``5_5_trim`` had given ``ring_clk_eco_group_2_04382``, which feeds the ``ring_clk`` latch's new net, a HB1xp67 (a BUFx2 again in ``5_6_trim``). Both passed the step's 50 ps edge limit as the step read it and came out at 68 to 77 ps at SS once routed. The sign-off command was not run on this layout.

What the trial shows
--------------------

- Moving the chain output flop and adding whole buffers at the engines work once routed.
- The latches can't be held within 20 ps by choosing a net: the nets near them pass a falling edge at best about +18 ps at SS and -16 ps at FF from the mean, and the route adds a few ps. A branch of their own, built so that the falling edge passes as many rising as falling transitions (inverter pairs), would remove the distortion; it was not built.
- The size step must not shrink tree drivers on a reading that the route does not bear out; edges that it took at 50 ps or less before the route came out at 68 to 77 ps, against the limit of 60 ps.
- Faults left in the script, found in this trial and not corrected: the four-latch limit counts only latches moved in the same run, so ``5_6_trim`` put seven latches on one net; latches may go to nets of delay buffer chains, whose estimates read 13 to 25 ps short; sizes may include the hold buffer HB1xp67 on a clock driver; and the stage reports setup with latch borrowing only.
