Engine ECO on the routed database
=================================

Sign-off run 3 on the frozen RTL failed three ways, and the project's clock report a fourth. All four came from the clock tree and the port paths, not from the logic:

::

    fail output_setup/func/SS: -0.03055 ns, scan_lockup_2/Q to scan_out[2]; 7 of 29 endpoints miss
    fail hold/func/FF: -0.012027 ns, ld_valid to ld_in_valid$_SDFF_PN0_/D; 34 of 8517 endpoints miss
    fail port_skew/func/SS/clk: 0.065316 ns (at most 0.05), scan_lockup_0/CLK at 0.5069, mean 0.4416
    over: slow func: clk tree clkbuf_split_8/A 69.6 ps          (scripts/clock_report.py)

The tree builder had hung the seven ``clk`` lockup latches on a leaf of the register tree, behind its 14-buffer delay chain. Through that chain the falling edge, which opens a latch, comes about 70 ps later than the rising edge, so the latches opened 65 ps after the port registers and ``scan_out`` lost that time in ``func`` mode. The 69.6 ps edges were on the output of the ICGx1 that gates the work tree, and on the two buffers it drives.

We added a stage between detailed routing and fill (``flow/oct_engine/eco.tcl``, target ``oct_engine-eco``). It upsizes the work clock gate to ICGx2, moves each latch to the nearest clock leaf whose falling edge comes within 30 ps of the port registers' mean arrival (the stack cache's leaves, about 20 um away), and repairs hold on extracted wires.

The first try repaired hold on the input paths alone, with a 20 ps margin (69 endpoints, 110 buffers). The upsized gate brought the work tree about 6 ps earlier at FF, and scan links from the work tree into the register tree then missed hold:

::

    fail hold/func/FF: -0.005561 ns, u_octants.d_point[37]$_DFF_P_/QN to u_tile_counters.tiles[15]$_SDFFE_PN0P_/SI; 14 of 8517 endpoints miss

The stage now repairs every path again with an 8 ps margin after the input paths (121 endpoints). In all it adds 205 BUFx2 and resizes one gate.

The detailed router does not read the wires of a routed database. Started on the old wires with new guides for the changed nets, its first pass stood at 343,473 violations at 30%, so the stage removes every signal wire and routes the whole engine again on the guides. That took 33 minutes at eight threads and ended with no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - first try
     - ECO stage
   * - setup slack, SS
     - -30.6 ps
     - +2.4 ps
     - +12.5 ps
   * - hold slack, FF
     - -12.0 ps
     - -5.6 ps
     - +7.5 ps
   * - port skew, ``clk``, SS (limit 50 ps)
     - 65.3 ps
     - within the limit
     - within the limit
   * - worst clock edge, SS (limit 60 ps)
     - 69.6 ps
     - not measured
     - 48.7 ps
   * - cell area
     - 3,790.8 um2
     - 3,790.8 um2
     - 3,797.7 um2
   * - checks failed
     - slack, clocks
     - slack (hold)
     - none beyond the pending rows

The first try and the ECO stage are whole sign-off runs on the database that ``make oct_engine-final`` built with each version of the stage (the stage as committed in 14a65e4). The ECO stage's run was made with ``--record``, so runs/signoff.csv holds its figures. ``make oct_engine-signoff`` then gave, after the scan shift script had learnt the ICGx2 (its first run stopped on the missing model):

::

    SIGNOFF PASS oct_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SCAN SHIFT PASS: 8 chains of build/oct_engine/6_final.v
    CLOCK REPORT PASS: every clock tree pin at or under 60 ps at slow, fast, typical in func, shift
    SRAM POWER PASS: 9 instances within budget
    VT SHARE PASS: SLVT 0.0% of cells (at most 25%)
    PASS utilization: 50.6% of the 146.232 x 91.530 um core (target 50 +/- 3)
    7 passed, 0 failed

The worst clock edge is 48.7 ps at SS, and the largest SRAM figure 0.836 mW (a 256x32 bank) against 2 mW.

The stage on the repaired RTL
-----------------------------

The repairs of the settings and snapshot links (runs/reset_handshakes.rst) rebuilt both engines from synthesis at commit 4cb35bf (``make signoff SIGNOFF_FLAGS=--record JOBS=6`` in a clean clone). The stage as it stood then left revision A's engine failing sign-off (``signoff run signoff/oct_engine.toml --only timing``, on the final database):

::

    fail slew/func/SS: 12 pins over; worst place3332/A 0.3252 ns (at most 0.32), place3331/A 0.3251 ns (at most 0.32)
    fail output_setup/func/SS: -0.010823 ns (at least 0), scan_lockup_1/Q to scan_out[1]; 7 of 29 endpoints miss

Three causes, read from the stage's log and reports:

- The latch window. The stage had moved each ``clk`` latch to the nearest leaf whose falling edge came within 30 ps of the port registers' mean, and took a leaf of the register tree 29 ps late; with the latch's own wire it opened 40.7 ps after the mean, and scan_out's output budget (35% of the period) leaves about 28 ps. No leaf near the west edge, where the chains end, had an earlier falling edge: at SS the falling edge there comes 40 to 80 ps after the rising edge.
- The stage's own report. It read the SDC before extraction, so its port budgets counted from the register nearest the mean arrival without wires (``u_counters.counts[12]``, 460.4 ps), and it read +0.3 ps on the path that sign-off, which reads the SDC on extracted wires (``g_queue[2]...stored[34]``, 449.3 ps), read at -10.8 ps.
- Slew. A scan register's QN (``u_cursors.x_point[15]``) drove eleven loads over 70 um, 25 fF of routed wire, at 325 ps against 320; placement had buffered the net on estimated wires. Revision B's engine had the like on other nets, up to 353 ps.

The stage now reads the SDC again after each extraction, repairs slew and capacitance (15% margin) before and after its hold repair, repairs hold between registers with a 12 ps margin in place of 8, and moves each latch to a net of the stack cache's clock tree that a buffer of the tree drives, within 40 um, whose falling edge comes from 20 ps before to 10 ps after the port registers' mean. Three tries on the way, each a whole stage run of both engines:

- Commit 0e91b01 let a latch hang on any clock net in a 20 ps early to 5 ps late window. Revision A's engine put four latches on the stack cache's trunk and three on the register tree (setup +3.5 ps at SS, hold +3.5 ps at FF, by the stage's extraction). Revision B's engine hung one on the output of the emitter's ``current`` clock gate, 59 um away, which made that gate's tree about 50 ps later: hold -12.1 ps at SS and -8.9 ps at FF into it.
- Commit ef4c1f7 took only nets that a buffer of the tree drives, within 40 um, up to 10 ps late, with a 12 ps hold margin: revision A's engine read setup +3.2 ps and hold +8.3 ps, revision B's +9.1 and +8.8 ps, but in revision A's engine a net that no repair had touched, a scan register's QN (``u_cursors.x_point[45]``) with eleven loads, came out of the full route again at 331.5 ps of slew, from 290.7 ps before the stage (16.7 to 19.9 fF of wire), and revision B's sign-off (``signoff run signoff/oct_engine_revb.toml``, all checks) failed its frozen check alone: ``fail logic: 3 changes: scan_lockup_0 (its cell or an input differs), scan_lockup_1 ..., scan_lockup_2 ...``. Revision A's engine had put those three on the register tree and revision B's on the stack cache's tree, and the check follows a latch's clock through the tree's buffers to its gate.
- Commit 02b3c27 hung the latches below the stack cache's clock gate in both revisions (all seven of revision A's on the cache tree's trunk, 26 to 30 um away; revision B's on two of its leaves, 14 to 16 um away) and repaired slew again after the hold repair, both with a 5% margin. Revision A's engine read setup +2.1 ps at SS and hold +8.4 ps at FF by the stage's extraction, but the same untouched net came out of the full route at 333.4 ps. Its slew before the stage, 290.7 ps, lay under the 5% margin's 304 ps, so neither repair saw it. The margin is now 15% (272 ps), which takes the 14% rise seen on that net.

Sign-off on the stage of commit 02b3c27, each run with its own output folder on the final databases that the same invocation built (``signoff run ... --only``, six jobs, so the verdict is PARTIAL or FAIL, never a sign-off):

::

    oct_engine_revb --only timing,frozen: frozen, parasitics, electrical, slack, corners, constrained, clocks, exceptions, sdc PASS
      setup_slack_ns=0.008694 hold_slack_ns=0.00877
    oct_engine --only timing: all but electrical PASS (port skew with the latches on the trunk included)
      fail slew/func/SS: 12 pins over; worst place3257/A 0.3334 ns (at most 0.32), place3256/A 0.3333 ns (at most 0.32)
      setup_slack_ns=0.002911 hold_slack_ns=0.008437

The whole sign-off of revision B's engine on the stage of commit ef4c1f7, whose layout differs from commit 02b3c27's only in the three latches that now share revision A's clock, failed the frozen check alone (28 passed). A dry run of commit 50bfffd's stage on revision A's routed engine, up to its first slew repair, found 5 slew and 2 capacitance misses at the 15% margin and inserted 12 buffers on 7 nets; the stage itself has not run at that commit.

The stage at commit 50bfffd
---------------------------

``make signoff SIGNOFF_FLAGS=--record JOBS=6`` at commit 39b5db3 (which holds commit 50bfffd's stage; the later commits change only records), in a fresh clone with build/ a link to an empty folder, started 2026-12-29 14:43 UTC. It built both engines from synthesis: detailed route 3,245 s (revision A) and 4,662 s (revision B) at four threads, side by side, with 0 markers each; then the change stage, 2,386 s and 2,649 s at eight threads, side by side; then the final databases and views (one corner a session), each under four minutes. On revision A's engine the stage's first slew repair found 5 slew and 2 capacitance misses at the 15% margin and inserted 12 buffers on 7 nets, as the dry run had on the earlier build's routed engine.

From the stage's log (``build/oct_engine*/logs/5_3_eco.log``):

::

    revision A: 7 lockup latches moved to clknet_0_u_stack.cache_clk (440.8 ps, port registers' mean 446.6 ps), 26.2 to 29.6 um away
                12 buffers on 7 nets (slew), 71 and 59 hold buffers; 583 cells added or resized, 1163 nets with new guides
                timing 5_3_eco func slow: setup wns 2.9 ps, hold wns 31.1 ps
                timing 5_3_eco func fast: setup wns 86.5 ps, hold wns 7.1 ps
    revision B: 7 lockup latches moved to clknet_4_4_0 and clknet_4_7_0 of u_stack.cache_clk (472.6 and 473.6 ps, mean 465.3 ps), 13.8 to 15.5 um away
                13 buffers on 7 nets (slew), 75 and 369 hold buffers; 458 cells added or resized, 910 nets with new guides
                timing 5_3_eco func slow: setup wns 11.0 ps, hold wns 19.6 ps
                timing 5_3_eco func fast: setup wns 84.8 ps, hold wns 6.9 ps

The same invocation then ran both engines' sign-off targets side by side (six jobs each), beside the tops' first stages:

::

    SIGNOFF PASS oct_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oct_engine_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

    oct_engine       setup +3.8 ps (SS), hold +7.1 ps (FF); slew worst place3335/A 262.6 ps (at most 320); IR 0.39%; 11.17 mW (TT); mutants 27 of 30, control 17 of 20
    oct_engine_revb  setup +10.7 ps (SS), hold +6.9 ps (FF); slew worst 266.0 ps; IR 0.48%; 11.22 mW (TT); frozen PASS; mutants 27 of 30, control 17 of 20

The net that came out of commit 02b3c27's stage at 333.4 ps is under the limit on revision A's engine, and revision B's frozen check passes with the latches below the stack cache's gate in both revisions. The project's scripts passed on both engines: scan shift through eight chains, the clock report (every tree pin at or under 60 ps at SS, TT and FF in both modes), SRAM power (nine instances within budget), the Vt share (0% SLVT; 27,576 cells on revision A, 27,190 on revision B), strap ends and the floorplan rules. ``lock`` was not applicable in the clone, which has no locked folder beside it.

.. image:: oct_engine_eco_a.png
   :alt: Revision A's engine after the change stage of commit 50bfffd

.. image:: oct_engine_eco_b.png
   :alt: Revision B's engine after the change stage of commit 50bfffd
