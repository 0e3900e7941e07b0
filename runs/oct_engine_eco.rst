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
