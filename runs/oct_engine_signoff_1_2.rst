Engine sign-off, first and second whole runs
============================================

Both runs judged the engine built from the RTL of commit a731355 (count-1 entries only in the emitter) on the 140.076 x 87.48 um core, with ``signoff run signoff/oct_engine.toml -j 4``. The first took 21 minutes, the second 20 minutes 40 seconds.

The first run passed 24 checks and failed four.

::

    FAIL  crossings    fail unlisted/func: 42 crossings with no [[crossing]] entry
    FAIL  slack        fail output_setup/func/SS: -0.01154 ns (at least 0), scan_lockup_4/Q to scan_out[4]; 7 of 29 endpoints miss
    FAIL  clocks       fail port_skew/func/SS/clk: 0.050281 ns (at most 0.05), scan_lockup_6/CLK at 0.4252, mean 0.375
    ERROR record       runs/signoff.csv has no row for oct_engine

The lockup latches open on the falling edge, which the deep register tree delivered about 45 ps late, so both the scan output paths and the port skew rested on the latches' clock. Each latch was moved one stage ahead of its leaf buffer. The five crossings (settings and snapshot handshakes, both reset synchronizers) were listed with their schemes. The project's clock report also failed on the first layout: the SRAM clock pins behind their ICGx1 gates had 150 ps of slew at typical, so each SRAM clock pin got a BUFx12, and long clock nets a BUFx12 stage.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, SS
     - -11.5 ps
     - +1.2 ps
   * - hold slack, FF
     - +1.7 ps
     - +0.4 ps
   * - port skew, limit 50 ps
     - 50.28 ps
     - 34 ps
   * - checks failed
     - crossings, slack, clocks, record
     - record
   * - utilization
     - 52.1%
     - 51.8%
   * - IR drop, limit 1.0%
     - 0.29%
     - 0.29%
   * - power
     - 10.28 mW
     - 10.28 mW

The second run failed only ``record``, because runs/signoff.csv had no row yet. Detailed routing took 50 minutes at four threads and ended with no violation; global routing had no overflow. The DRC deck ran on 36 of the 135 windows of the die.

What these runs left: the margins of +1.2 ps and +0.4 ps are too thin for flat timing at the top; the worst setup path runs from the ``oc_ready`` port through about ten OR gates into ``u_tile_counters.tiles``; the tree has about 400 ps of insertion at SS because the builder pads the ungated branch to match the gated ones, which drives the 1,613 hold buffers; the utilization is 51.8% against 50%. The RTL has since gained the small-node path, so the outline and every stage after synthesis are being redone.
