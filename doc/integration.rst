Oland-OCT integration notes
===========================

Oland-OCT is delivered as one hardened block, ``oland_oct``, that contains six placed copies of the hardened engine ``oct_engine``. The preprocessor adjoins it on the south edge and the entropy coder on the east edge, and the register ring passes through it from south to north. It comes in two revisions with the same netlist. Revision B is 14.202 um narrower, and only its east-edge pins move.

Outline and pins
----------------

The origin is the south-west corner in both revisions, so the strip that revision B gives up is the east 14.202 um of each level. The strip is sized so that the engine's cells, taps and macros, which fill 50.6% of its core in revision A, fill 56.0% in revision B. It is a whole number of 0.054 um sites (263), so every coordinate west of it stays on its grid.

The tables below are written by ``make integration-tables`` (``scripts/integration_tables.py``) from the abstracts of the four routed layouts, and their header names the commit and runs that built them. Pin places are pin centres. Each port group stands on one edge, on one layer, in name order.

.. include:: tables/pins.rst

Revision B
----------

In revision B the west, north and south pins of both levels keep their coordinates, and so do the supply pins. The top's 43 east pins move with the east edge from x = 185.112 um to x = 170.910 um, keep their y and their order. Revision A's grid has one more M9 pair, at x = 175.08 to 178.68 um inside the strip, which is metal of the grid but not a pin, so that both revisions have the same eight M9 straps a rail as supply pins. The engine's M6 supply pins end at x = 131.652 um in both revisions. The engine has no east pins, so none of its pins move. ``scripts/compare_pins.py`` checks all of this on the abstracts and the final DEF of each level, and ``make signoff`` runs it.

Cells
-----

Both levels are built from the kit's LVT cells, with no SLVT cell. Revision B's top also has seven RVT cells, ``AO21x1_ASAP7_75t_R`` on the data paths from engines 2 and 3 into the spine's stream buffers, which its hold stage took in place of their LVT twins, and 23 RVT fillers beside them; revision A has none. Each GDS holds its cells' layouts. Timing either netlist needs the kit's LVT Liberty and, for revision B's top, the RVT Liberty of the AO, INVBUF, OA and SIMPLE groups.

Power
-----

The top's supply pins are its M9 straps, which run south to north over the full height at a 21.6 um pitch. Inside, M8 straps at a 5.4 um pitch and single-width M7 straps at a 5.376 um pitch (84 tracks) feed the spine's grid and land on the engines' M6 supply pin segments, which stop west of the revision B engine's east core edge, so they lie within both engine outlines. The M7 straps are thin, because they share M7 with the sensor bus and the top's buses, so the M8 pitch is kept short enough that no M7 strap runs more than 2.7 um from an M8 crossing.

The static IR drop is limited to 3% per rail, split as 2.0% in the top and 1.0% in each engine, because the drops of the two levels add. The chip's own drop from the bumps to our M9 pins is outside that figure.

We assume the chip feeds each rail from bumps on a 50 um square lattice that lines up with the block's origin: VSS bumps at (50i, 50j) um and VDD bumps at (25 + 50i, 25 + 50j) um. The IR analysis of the top places a feed point for each bump that falls on the outline, on the nearest M9 strap of its rail, where that strap is a supply pin, since the chip feeds the block only through its pins. Both revisions then have 52 VSS and 36 VDD points. The column of VDD bumps at x = 175 um has none: it falls outside revision B's outline, which ends at x = 170.910 um, and in revision A its nearest VDD strap, at x = 177.88 um, is grid metal east of the supply pins. If the chip's bumps are sparser or placed otherwise, the top's drop must be analysed again with the chip's feed points.

Routing over the block
----------------------

Every third M7 track is reserved over the whole outline, in both revisions, for the chip's sensor bus, which crosses the block from south to north. M7 is vertical with a 64 nm pitch and its first track at x = 16 nm, so the reserved tracks are those at x = 16 nm + j x 192 nm from the block's origin. The block puts no wire, via or pin on them, and the top's LEF abstract shows them free of obstructions and pins, with the top's own M7 metal on the other tracks. The chip must place the block so that its M7 track grid lines up with the chip's. The other two thirds of M7 carry the top's buses, and M8 and M9 carry power only.

Clocks, resets and test
-----------------------

- ``clk`` (1.0 GHz) and ``ring_clk`` (100 MHz) are asynchronous to each other. The port budgets count from the mean arrival of ``clk`` at our port registers, and the timing model carries the block's insertion delay, so the chip's tree can be balanced against it. The table gives the insertion at each corner, as the sign-off clock report of each layout measured it. At SS and FF it gives the mean arrival at the top's registers, which the balance check measures against; at TT the report gives only the spread of the sinks. The engine's figures are the mean arrival at its registers from its clock pin, which the top's tree allows for.

.. include:: tables/clocks.rst

- ``rst_n`` and ``ring_rst_n`` may be asserted asynchronously. Each is synchronized inside, and the minimum lengths are given in the Oland-OCT interface, section Clocks and resets. Neither has a timing relation to a clock at the pin: the top's SDC bounds each to one core period (1.0 ns at SS) from its pin to the top's synchronizers and to the engines' reset pins, with no hold relation, so the chip's reset tree need not be balanced against either clock.
- ``scan_en`` and ``test_mode`` are held at 0 in functional use. In shift both clocks run at 100 MHz with both at 1, and the scan ports take 5 ns each way.
- Chains 0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``. Each chain's cells, in shift order, are listed in the scan chain file of the hand-off folder (``LEVEL_scan_chains.txt``: chain, position, instance). Each scan flop drives the chain from its inverted output (SDFHx1 has only QN), so a bit is inverted once for each flop that it passes: it leaves a chain of odd length inverted and one of even length true. The project's scan shift check (``scripts/scan_shift.py``) expects exactly that on the whole netlist.

.. include:: tables/scan.rst


Port budgets
------------

These are the specification's budgets at the top's ports in ``func``. An input delay is the time after the clock edge by which the neighbour's signal reaches our pin. An output delay is the time before the next edge that the neighbour needs from our pin.

.. list-table::
   :header-rows: 1

   * - interface
     - neighbour
     - input delay
     - output delay
   * - point stream (``s_pts_*``)
     - preprocessor, south
     - 450 ps
     - 450 ps
   * - occupancy stream (``m_occ_*``)
     - coder, east
     - 400 ps
     - 400 ps
   * - ring (``ring_in_*``, ``ring_out_*``)
     - ring host and neighbours
     - 5 ns
     - 5 ns

The ready outputs take the same budget as the inputs of their interface, because the neighbours adjoin and register nothing for us.

Preprocessor
------------

- Set ``s_pts_tuser`` on the first beat of each packet and clear it on the others. After a core reset of Oland-OCT the dealer discards beats until one arrives with ``s_pts_tuser`` = 1, so a packet cut by the reset is lost and the next packet that starts with the flag is dealt.
- Send one tile as one packet, with its tile number in bits [63:48] of the first beat.
- Expect back-pressure. ``s_pts_tready`` stays low at a packet's first beat until an engine is free, and after a core reset until the settings have arrived. The throughput budget guarantees on average at least 0.375 points a cycle for full 1,024-point tiles of the workload.

Coder
-----

- Accept interleaved packets by TID: 0 to 5 are the engines and 6 carries the header-only packets, in arrival order. Up to six engine packets can be open at once, and a header-only packet is a single beat.
- Drop an open packet of a TID when a header beat (``m_occ_tuser`` = 1) arrives on that TID. A core reset of Oland-OCT ends each open packet without ``m_occ_tlast``, and each TID then starts again with a header beat.
- Match packets to tiles by the tile number in the header, since the engine that serves a tile depends on the timing of earlier tiles.
- Holding ``m_occ_tready`` low stalls the engines. The throughput budget assumes it is held high.

Ring host
---------

- Send each frame as three bytes on consecutive ``ring_clk`` cycles with ``ring_in_valid`` = 1, and keep ``ring_in_valid`` low for at least one cycle between frames. A frame sent without that idle cycle passes through and acts on nothing.
- Write the shadow registers, then write ``COMMIT``. Settings reach the core only through a commit, and they apply from the first packet that starts after the transfer has arrived. ``COMMIT`` reads bit 0 high while the transfer is busy.
- Write ``SNAPSHOT`` and wait for its busy bit to clear before reading the status registers.
- After a ring reset, hold ``ring_in_valid`` low for at least one cycle before the first frame.
- Each frame returns on ``ring_out`` seven ``ring_clk`` cycles later, with hop count 8'hFF if a node served it.
