Engine on the small-node RTL
============================

The reference model's workload estimate (21,496 cycles with the plan's 13 cycles of overhead a node) was over 90% of the budget, so the engine gained the small-node path: entries of up to four points are read in one cycle and finished by the emitter from registers. The byte stream did not change, and the testbench passed all twelve runs on it. The workload's ``tile_cycles`` fell from 14,285 to 7,687 cycles, and the engine grew from 24,031 to 25,295 cells.

On the first core (140.076 x 87.48 um) the larger engine placed at 52.2%. Since the routed layout of sign-off run 2 held 1.045 times its placed area, the core was sized again for 50% after routing: 146.232 x 91.53 um. On that core the count path from ``u_sequencer.o_level`` into ``u_counters.counts`` failed placement by 40.1 ps:

::

    u_sequencer.o_level[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    113.1
    _32492_/Y (INVx8_ASAP7_75t_L)   fanout 44                152.7
    ...
    u_counters.counts[21]$_SDFFE_PN0P_/D                      987.0
    slack (VIOLATED)                                          -40.1

The level was decoded into a bit index and then used to select each lane's coordinate bits, all in the octant cycle. The sequencer now registers a one-hot bit select beside ``o_level``, and the octant stage selects by AND-OR. Placed WNS went from -40.1 ps to -6.2 ps with no other change, and to +1.4 ps with the scan port budgets of the back-end flow.

.. list-table::
   :header-rows: 1

   * - figure
     - count-1 only, run 2
     - small-node, run 3
   * - ``tile_cycles``, workload
     - 14,285
     - 7,687
   * - synthesized cells
     - 24,022
     - 25,255
   * - utilization, routed
     - 51.8%
     - 50.5%
   * - setup slack, SS
     - +1.2 ps
     - -30.6 ps
   * - hold slack, FF
     - +0.4 ps
     - -12.0 ps
   * - port skew, limit 50 ps
     - 34 ps
     - 65.3 ps
   * - power
     - 10.28 mW
     - 11.18 mW
   * - IR drop, limit 1.0%
     - 0.29%
     - 0.44%
   * - checks failed
     - record
     - slack, clocks

Run 3 is ``signoff run signoff/oct_engine.toml -j 10 --record`` on the layout that ``make oct_engine-final`` built at commit 8e2e32d with the flow of 60d9295. Its misses:

::

    FAIL  slack   fail output_setup/func/SS: -0.03055 ns (at least 0), scan_lockup_2/Q to scan_out[2]; 7 of 29 endpoints miss
                  fail hold/func/SS: -0.006945 ns, scan_in[5] to g_set[1].g_bank[2].u_bank.read_data[4]$_DFF_P_/SI; 2 of 8517 endpoints miss
                  fail hold/func/TT: -0.006658 ns, ld_valid to ld_in_valid$_SDFF_PN0_/D; 8 of 8517 endpoints miss
    FAIL  clocks  fail port_skew/func/SS/clk: 0.065316 ns (at most 0.05), scan_lockup_0/CLK at 0.5069, mean 0.4416; 7 of 152 port registers over

Every setup miss is a lockup latch driving ``scan_out`` in ``func`` mode, and the port skew is the same latches' clock pins, which sit 65 ps after the mean. The hold misses are a few input paths of under 13 ps. Routing took 58 minutes at four threads and ended with no violation, with no overflow at global route. The project's scan shift passed on all eight chains. The project's clock report failed: six pins of the tree (the gated work clock and two split buffers) have 69.4 to 69.6 ps of slew at SS, against 60 ps, while sign-off's own clock-pin slew at typical is 38.5 ps. These are the next work, by an ECO stage on the routed database and by the latches' place in the tree.
