Top, first whole sign-off run
=============================

The top was built from the frozen RTL on the engine of sign-off run 5, with the flow of commit 1176520, and run through ``signoff run signoff/oland_oct.toml -j 10 --record`` and the project's scripts. It is far from signed off. This first run shows where the work lies.

Detailed routing stopped after its 20 iterations with 173 markers. All but 13 lie in one spot of the spine, x = 15 to 35 um and y = 25 to 30 um, where the south group's flops stand densest beside engine 0 (the dark band at the south end of ``oland_oct_routed.png``):

::

    violation type: Lef58EolKeepOut        59
    violation type: Metal Spacing          45
    violation type: Short                  40
    violation type: Lef58SpacingEndOfLine  17
    violation type: Lef58CutSpacingTable   11
    M3 123, M4 16, M5 14, V3 9, others 11

In a trial on the engine before its ECO stage the router had stood at 16 markers from its 25th iteration on, and its 41st iteration ran for over 25 minutes, so the flow stops the router after 20 iterations and ``make signoff`` fails on what is left. The south group must be spread before the next route, since the shorts there also fail LVS (30 shorts).

The trees were balanced on estimated clock wires. Once routed, they no longer hold: the engines' registers see ``clk`` 27 to 63 ps after the spine's port registers at SS (R8 allows 20), the port registers spread over 70 ps, and the scan output flops sit 52 ps after the mean. The balance groups' BUFx2 delay chains have edges up to 88.5 ps at SS in the project's clock report (610 pins over 60 ps), and ``scan_end_7`` sees a 144 ps edge at TT.

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - routed, flow's extraction
     - sign-off
     - flat timing
   * - setup, SS, func
     - -31.5 ps
     - -46.9 ps
     - -46.9 ps
     - -115.8 ps
   * - hold, FF
     - +10.0 ps
     - -31.4 ps
     - -31.4 ps
     - -31.4 ps

Flat timing reads both levels' final netlists and SPEF in sta. Its worst setup path runs from ``rst_n`` into engine 0's reset synchronizer under the top's one-period bound, which the engine alone times from its own pin. It also counts 115 drivers without parasitics, all of them unloaded SRAM outputs and one tie cell, and so fails on them too. The script should pass drivers that have no load.

The static drop fails too: 4.85% on VSS at the south end of the spine and 3.56% on VDD at engine 2, against the top's 2.0%, with the feed points of the integration notes (one a rail in each 50 um square). The mesh and its feed points must be looked at again.

The other sign-off misses are of configuration or of the scan stitching, and none was mended in this run:

- ``rtl`` and ``equiv``: the engines' ``scan_in`` pins differ from the RTL because the chains now drive them, and they are not yet listed as inserted. Two registers of the output skid buffer (``out_data[32]``, ``skid_data[32]``) differ from the RTL. That needs a look at the stitching stage's handling of the synthesis tie net.
- ``crossings``: ``rst_n`` and ``ring_rst_n`` reach the engines' reset pins with no ``[[crossing]]`` entry.
- ``sdc``: the scan outputs have no ``[[timing.port]]`` entry for their output delay.
- ``electrical``: seven scan inputs in the merger and spine see edges up to 369 ps at SS against 320.

The scan shift script ran a pattern through each of the eight chains of both levels' final netlists together, and every chain returned it (3,661 to 3,668 flops in chains 0 to 6 through the spine, six engines and the output flop, 608 in chain 7 on ``ring_clk``).

What passed: lock, size, structure, design, placement, parasitics, corners, constrained, exceptions, coverage, bench, power, grid, macros and gatesim. The floorplan rules pass on the final layout (channels 5.67 and 9.99 um, 964 of 2,892 M7 tracks blocked over the outline), and the SLVT share is 0% across both levels (175,237 cells, all LVT).
