Oland-OCT plan
==============

Oland-OCT is the geometry front end of a point-cloud encoder for lidar recorders. It voxelizes a 64-bit stream of points into 10-bit tile coordinates, deals each tile of up to 1,024 points to one of six identical octree engines, and merges the engines' occupancy bytes, with a header for each tile, onto a 32-bit stream to the entropy coder east of it. We build it in ASAP7 at 1.0 GHz as two levels. The engine is hardened once and placed six times, and the top holds the spine logic west of the engine column.

Behaviour at the ports and registers, the hazard rules, both engine latency bounds, the throughput figure and the reset lengths are specified in the Oland-OCT interface. This note gives the design that meets them. Figures marked as estimates come from hand arithmetic or from the typical-only SRAM views, and are replaced by measured ones as the runs arrive.

.. list-table:: Names
   :header-rows: 1

   * - item
     - name
   * - engine level
     - ``oct_engine``, instances ``u_engine0`` (south) to ``u_engine5`` (north)
   * - top level
     - ``oland_oct``
   * - core clock and reset
     - ``clk`` at 1.0 GHz, ``rst_n`` active low
   * - ring clock and reset
     - ``ring_clk`` at 100 MHz, asynchronous to ``clk``, ``ring_rst_n`` active low
   * - modes
     - ``func``, and ``shift`` with both clocks at 100 MHz, ``scan_en`` = 1 and ``test_mode`` = 1
   * - sizing parameter
     - ``QUEUE_DEPTH``, conflict queue entries, planned 8, accepted 4 to 12

Data flow
---------

A tile is one packet on the point stream. It enters at the south end of the spine and moves north through these units.

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - place
     - work
   * - input skid buffer
     - south end of the spine
     - registers the point stream beside its pins
   * - voxelizer
     - south end
     - subtracts the origin, shifts, splits tile coordinate from tile index, and keeps or drops each point (two stages)
   * - dealer
     - south end
     - busy bits, engine choice, the 1,024-point limit and the header records
   * - top ring node
     - south end
     - top registers, committed copy, settings and snapshot handshakes
   * - load bus
     - along the spine
     - ``ld_data`` common to all engines, ``ld_valid`` and ``ld_last`` for each, registered beside engines 0 and 1, 2 and 3, 4 and 5
   * - occupancy streams
     - along the spine
     - each engine's stream through a skid buffer beside the engine and another beside the merger
   * - merger
     - mid-height, beside the channel between engines 2 and 3
     - six packers, the header-only slot, the round-robin arbiter and the output register

The voxelizer arithmetic and its keep rule are given in the Oland-OCT interface, section Voxelizer, and the dealer's choice of engine in section Dealer. Two points of the implementation matter for the hazards.

- ``ld_ready`` and ``ld_done`` reach the dealer through the spine registers several cycles late. The dealer therefore keeps a busy bit for each engine, set in the cycle it deals and cleared only when the tile's ``ld_done`` has arrived and its header beat has left. One header record per engine then suffices however long the coder stalls.
- After a core reset the dealer discards beats until one arrives with ``s_pts_tuser`` = 1. A packet cut by the reset is dropped, and the first complete packet after reset or power-up is dealt.

Inside the engine the load writes the points into bank set 0 in arrival order and counts the root's octants as they pass. From ``ld_last`` on, the sequencer walks the octree depth first, the emitter turns its jobs into bytes, and the bytes leave on ``oc_*`` one a cycle at most. ``ld_done`` is sent after the tile's last bank access, so the next tile can load while the emitter finishes.

Data formats
------------

The formats at the ports are given once in the Oland-OCT interface: the point beat in section Point stream input, the header beat and payload in section Occupancy stream output, the byte order in section Occupancy byte stream, ``ld_data`` in section Engine ports, and the ring frame and registers in section Register ring. The internal formats are listed here.

.. list-table:: Internal formats
   :header-rows: 1

   * - item
     - width
     - layout
   * - bank word
     - 32
     - [29:0] the point in the layout of ``ld_data``, [31:30] written as 0
   * - bank location of point i of a set
     -
     - bank (i mod 4) of the set, address i / 4, for i from 0 to 1,023
   * - stack entry
     - 28
     - [9:0] base, [20:10] count (1 to 1,024), [24:21] level (1 to 9), [27:25] written as 0
   * - emitter byte job
     - 8
     - one occupancy byte
   * - emitter small-node job
     - 120 and 18
     - up to four points (4 x 30 bits) in a four-entry point queue, and the lane mask, level and last-job flag in the main job queue
   * - settings word, top
     - 51
     - ``ORIGIN_X``, ``ORIGIN_Y``, ``ORIGIN_Z`` (16 bits each) and ``SHIFT`` (3 bits)
   * - settings word, engine
     - 1
     - ``ENABLE``
   * - header record
     - 29
     - the header beat's bits [28:0]: tile number, kept points, overflow flag and drop flag

Engine
------

Banks and sets
~~~~~~~~~~~~~~

The engine holds a tile's points in two sets of four fakeram7_256x32 banks. Set 0 is banks 0 to 3 and set 1 is banks 4 to 7. Because point i sits in bank i mod 4, any four consecutive points are read in one cycle, each bank with its address. The points of a level-L node lie in set L mod 2. The move pass of a level-L node reads its range from that set and writes the same index range of the other set, split into the eight child regions. Ranges nest, so no live point is overwritten. Load points enter the conflict queue of bank i mod 4 and are written to set 0 from there, so each bank has one write path.

Node processing
~~~~~~~~~~~~~~~

The root is not popped. The load leaves its points in set 0 and the root's eight counters filled, and processing starts at step 3 with the root. The other nodes go through these steps.

1. Pop {base, count, level} from the stack. An entry with count 1 goes to step 7.
2. Count pass. The node's range is read four points a cycle and the eight 11-bit child counters are filled. The octant of a point at level L is {x[9-L], y[9-L], z[9-L]}.
3. Occupancy byte. Bit k is set where counter k is nonzero, and the byte goes to the emitter as a byte job. A level-9 node stops here, because its children are voxels.
4. Prefix sums. Cursor k = base + the sum of counters 0 to k-1, computed in two cycles.
5. Move pass. The range is read again. Each lane's destination is cursor[octant] + its rank among earlier lanes of the same group with the same octant, and each cursor then advances by its octant's count in the group. The 4x4 crossbar sends each point to the conflict queue of bank (destination mod 4), and each queue writes one point a cycle at address destination / 4.
6. Push each non-empty child as {cursor start, counter, L+1}, in reverse octant order (7 first), so that child 0 pops first. Children of one point are pushed as well. The pushes run during the move pass, since the children's bases and counts are known after step 4.
7. An entry of 1 to 4 points reads its points in one cycle, each bank at its own address, and hands them with their level to the emitter as a small-node job. The emitter writes that subtree's bytes in pre-order from registers. For one point this is a chain of one byte for each level from L to 9, the byte of level j having only bit octant(point, j) set, so a one-point tile is a chain from level 0 (ten bytes).

Children are popped in ascending octant order and a node's byte is queued before any byte of its children, so the stream is the depth-first pre-order that the interface specifies. A chain gives the same bytes, in the same place, as recursion would. Duplicate points fall into one voxel at level 9. Note that a group of duplicates is not a one-point node, so it is carried down all levels as a full node.

Move pipeline
~~~~~~~~~~~~~

The move pass is a six-stage pipeline. Cycles are counted in rising edges of ``clk`` from the edge at which the source bank samples the read.

.. list-table:: Move pass stages
   :header-rows: 1

   * - edge
     - stage
     - work
   * - 0
     - read
     - the bank samples address and enable from registers in its pair's channel
   * - 1
     - capture
     - read data (218 ps typical, 240 ps with the 10% derate) is captured in a flop beside the bank, with nothing else in that cycle
   * - 2
     - octant and rank
     - each lane's octant at the node's level, its rank among earlier lanes with the same octant, and the group's count for each octant, all registered
   * - 3
     - destination
     - destination = cursor[octant] + rank, and each cursor adds its count (an 11-bit add and the select, the only one-cycle recurrence)
   * - 4
     - crossbar
     - each lane enters the queue of bank (destination mod 4), in lane order
   * - 5
     - write
     - the queue head is written to its bank in the destination set

A point whose queue is empty is therefore written five edges after its read, one inside the bound of six, and a point with k points ahead of it is written k edges later, which the 6 + k bound covers. The octant match and the per-octant counts are registered a stage before the cursor update, so the recurrence holds only the add and the select.

Conflict queues are ``QUEUE_DEPTH`` entries deep. A group leaves the destination stage only when each queue has room for four more points beyond those already bound for it. Otherwise the group waits, and the octant stage, the capture stage and the cursors hold with it. The hold reaches the read address registers in the channels one cycle later through a register, so the capture stage keeps a two-group skid buffer for the reads the banks have already sampled. No point is read twice, lost or written twice.

Turnaround
~~~~~~~~~~

The next entry is popped, and its four bank addresses prepared, while the current move drains. A node that reads the set the last move wrote (its children always do) then waits only for that move's last write.

.. list-table:: Turnaround after a move
   :header-rows: 1

   * - edge
     - step
   * - w
     - the last write of the move, all queues become empty
   * - w+1
     - the drain flag is registered
   * - w+2
     - the waiting node's first addresses and enables are loaded into the channel registers
   * - w+3
     - the banks sample the first read

The first read comes three edges after the last write, one inside the bound of four. A node that reads the other set starts as soon as the previous node's reads end. Within a move the reads use the source set and the writes the other set, so they do not meet on a bank.

Between the count pass and the move of one node there are four edges: the count's last read is captured at edge c+1, its octants counted at c+2, the counters are final at c+3 (when the byte is queued), and the prefix sums finish at c+5. The move's first read at c+4 reaches the destination stage at c+7, after the cursors are ready.

Stack
~~~~~

The stack is an eight-entry flop cache over one fakeram7_64x28 macro, so it holds 72 entries. A node at level L pushes at most eight children and pops the first of them at once, so at most seven wait at each of levels 1 to 8. The deepest push, from a level-8 node, leaves eight at level 9 for one cycle. At most 8 x 7 + 8 = 64 entries are pending, against the 72 that fit.

A pop is always served from the flops. When a push finds the cache full, the oldest cached entry is spilled to the macro in the same cycle. When the cache holds two entries or fewer and the macro is not empty, one entry is brought back in the background. A spill and a refill do not share a cycle, and the macro's clock runs only in a cycle with one of them.

Emitter
~~~~~~~

The emitter executes byte and small-node jobs in the order they were issued, from an eight-entry job queue and a four-entry queue for the small-node jobs' points, so the sequencer can run ahead of it. Every issue reserves room in both queues. It sends at most one byte a cycle on ``oc_*`` and marks the tile's last byte with ``oc_last``. The sequencer holds while either queue is full.

Small nodes
~~~~~~~~~~~

The reference model's largest workload estimate, 21,496 cycles, exceeds 90% of the budget (14,745 cycles), so entries of up to four points are finished by the emitter. The four points of such an entry lie in four different banks, so one read cycle with a per-bank address fetches them. When the emitter takes the job it registers, for each of the six pairs of points, the level at which their paths part and which of the two comes first. It then walks the points in that order and, for each, emits the nodes of its path from the level where it leaves the previous point down to level 9. Each node's byte is the OR of the one-hot octants, at that level, of the points that share its prefix. A duplicate adds no node. The walk gives exactly the bytes of the recursion, in the same place in the stream.

Throughput
----------

The figure ``tile_cycles`` and its budget are defined in the Oland-OCT interface, section Engine ports: 16,384 cycles at ``QUEUE_DEPTH`` 5 to 12 and 20,000 at 4. Note that the specification's sign-off goal on the workload's ``tile_cycles`` is 16,384 cycles at any depth, so a depth of 4 would meet the interface budget and still fail that goal.

We estimate an engine's cycles for a tile as the load plus the larger of the sequencer's time and the emitter's byte count. A range starting at base b with n points covers w = (b + n - 1) / 4 - b / 4 + 1 words.

.. list-table:: Cycle model (estimate)
   :header-rows: 1

   * - item
     - cycles
   * - load
     - 1,024 for a full tile, one point a cycle, root octants counted on the way
   * - root
     - move w + stalls + 13
   * - multi-point node at levels 1 to 8
     - count w + move w + stalls + 13
   * - multi-point node at level 9
     - count w + 13
   * - entry finished by the emitter
     - 1 (pop and one read cycle)
   * - emitter
     - one cycle for each byte, in parallel with the sequencer

The 13 cycles of overhead for each multi-point node are four edges from the count pass to the move, five from the move's last read to its last write, and four allowed for the turnaround. Stalls are the read cycles lost to full conflict queues at the chosen depth, plus the wait of the last write behind queued points. The reference model counts the workload's nodes by size and simulates the queues.

.. list-table:: Workload figures
   :header-rows: 1

   * - figure
     - source
     - value
   * - single-point, 2 to 4 point and larger nodes per tile (means)
     - reference model, ``python3 model/workload.py``
     - 816, 569 and 259
   * - largest cycle estimate, without and with the small-node rule
     - reference model, ``python3 model/workload.py``
     - 21,496 and 10,096
   * - largest ``tile_cycles`` at ``QUEUE_DEPTH`` 8, count-1 entries only in the emitter
     - testbench, ``+test=workload``, CI run at commit a731355
     - 14,285
   * - largest ``tile_cycles`` at ``QUEUE_DEPTH`` 8, entries of 1 to 4 points in the emitter
     - testbench, ``+test=workload``, sign-off bench run on the small-node RTL
     - 7,687

The estimate is over 14,745 cycles, so the small-node rule applies. The measured figure with it is 47% of the budget.

A sustained stream loads an engine in 1,024 cycles and keeps it for at most 16,384, so the six engines take at least 6 x 1,024 / 16,384 = 0.375 points a cycle on the workload, and ``s_pts_tready`` is low for much of the time.

Size and floorplan
------------------

Engine area
~~~~~~~~~~~

The engine is estimated at 24,000 cells at the first synthesis, at ``QUEUE_DEPTH`` 8. The mean cell area below is taken from the kit's LEF for a typical mix (the widths are the same in all Vt flavours, height 0.27 um).

.. list-table:: Mean cell area (estimate)
   :header-rows: 1

   * - group
     - share
     - cell used
     - area, um2
   * - flip-flops
     - 15%
     - DFFHQNx1
     - 0.2916
   * - inverters and buffers
     - 25%
     - INVx1 and BUFx2, mean
     - 0.0583
   * - two-input gates
     - 30%
     - NAND2xp5
     - 0.0583
   * - AOI, OAI and three-input gates
     - 20%
     - AOI21xp5
     - 0.0729
   * - XOR, adders and wide AO gates
     - 10%
     - XOR2xp5
     - 0.1312
   * - weighted mean
     -
     -
     - 0.1035

.. list-table:: Engine placed area (estimate)
   :header-rows: 1

   * - item
     - arithmetic
     - area, um2
   * - logic
     - 24,000 x 0.1035
     - 2,484
   * - scan
     - 3,600 flops x 0.0729 (SDFHx1 over DFFHQNx1)
     - 262
   * - repair buffers and upsizing
     - 10% of the logic
     - 248
   * - tap cells
     - about 5,000 x 0.0292
     - 146
   * - standard cells
     -
     - 3,140
   * - banks
     - 8 x 8.36 x 42
     - 2,809
   * - stack macro
     - 14.63 x 6
     - 88
   * - placed area
     -
     - 6,037

At 50% utilization the core needs 12,074 um2, which at 1.6 to 1 is 139 x 86.9 um. We take about 140 x 87 um (12,180 um2, 49.6%). In revision B the engine gives up an east strip of 10.7% of its width, about 15 um, leaving 125 x 87 um and 55.5%, the 56% of the specification. The outline is fixed from the placed area of the first full run, with scan and repair included, and ``QUEUE_DEPTH`` is set within 4 to 12 to come nearest 24,000 cells.

The first synthesis gave 24,031 cells at ``QUEUE_DEPTH`` 8, against 22,575 at 7 and 25,632 at 9, so the planned depth stands (the run record Engine cell count and queue depth). The first placement held 6,131.7 um2 of cells, taps, scan flops, repair buffers and macros. At 50% that needs 12,263 um2, which at 1.6 to 1 on the site and row grid is a core of 140.076 x 87.48 um, and a die of 142.236 x 89.64 um with its 1.08 um margin. The placed utilization is 49.9%.

The small-node path grew the engine to 6,397 um2 of placed cells, taps, scan flops, repair buffers and macros. On the first core the routed layout had held 1.045 times its placed area, so we sized the core for 50% of about 6,680 um2, some 13,360 um2, which at 1.6 to 1 on the site and row grid is 146.232 x 91.53 um (2,708 sites by 339 rows). With the 1.08 um margin the die is 148.392 x 93.69 um = 13,902.8 um2, the SIZE in the engine's abstract, under the specification's limit of 14,100 um2. The routed engine of sign-off run 5 fills 50.6% of that core. Revision B's strip is derived from that figure in section Revision B.

Engine floorplan
~~~~~~~~~~~~~~~~

The eight banks stand in one row along the south edge as four pairs, bank k of set 0 beside bank k of set 1. The macro pins are on its west side on M4, so the set-0 bank is mirrored (MY) and both pin edges of a pair face a 10 um channel. The channel holds the pair's read capture flops and its address and write drivers. A pair shares lane k and conflict queue k.

.. list-table:: Macro row, both revisions (x in um from the west edge, row at y = 2 to 44)
   :header-rows: 1

   * - pair
     - set-0 bank (MY)
     - channel
     - set-1 bank (R0)
   * - 0
     - bank 0, 4.00 to 12.36
     - 12.36 to 22.36
     - bank 4, 22.36 to 30.72
   * - 1
     - bank 1, 33.72 to 42.08
     - 42.08 to 52.08
     - bank 5, 52.08 to 60.44
   * - 2
     - bank 2, 63.44 to 71.80
     - 71.80 to 81.80
     - bank 6, 81.80 to 90.16
   * - 3
     - bank 3, 93.16 to 101.52
     - 101.52 to 111.52
     - bank 7, 111.52 to 119.88

The row is 4 x 26.72 um of pairs with 3 um between them and 4 um at the west edge, 119.88 um in all. The flow places the row instead flush with the south and east core edges, with two keep-outs (2 um) between pairs, so the built banks lie at x = 34.40 to 147.30 um on the die. Revision B then moves the row, as section Revision B describes.

- The band above the row, 43 um high, holds each lane's octant and rank logic and its queue above its pair, with the cursor unit at the centre.
- The sequencer, counters, stack cache, stack macro and emitter sit in the west part of the band, near the load and occupancy pins. The stack macro is placed at the west edge of the band, mirrored (MY) so its pins face the stack cache.
- West pins (M4) lie in the band, north of the stack macro. South pins (M5) lie over pair 0's channel, and each north pin (M5) has the same x as its south counterpart, so the ring and scan run straight between engines. The engine has no east pins.

.. list-table:: Engine pins
   :header-rows: 1

   * - edge
     - layer
     - ports
   * - west
     - M4
     - ``ld_valid``, ``ld_data[29:0]``, ``ld_last``, ``ld_ready``, ``ld_done``, ``oc_valid``, ``oc_data[7:0]``, ``oc_last``, ``oc_ready``, ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``test_mode``
   * - south, x 12.4 to 22.4
     - M5
     - ``ring_in_data[7:0]``, ``ring_in_valid``, ``scan_in[7:0]``
   * - north, x 12.4 to 22.4
     - M5
     - ``ring_out_data[7:0]``, ``ring_out_valid``, ``scan_out[7:0]``

The power grid has M1 and M2 rails and M5 and M6 straps, and the M5 straps over the macro row land on the banks' M4 supply pins. The supply pins are segments of the M6 straps within x = 0 to 131.652 um, the part of the outline common to both revisions, so they are identical in both and the top's vias land only there. Signals route on M1 to M6.

Top floorplan
~~~~~~~~~~~~~

The top's outline is built up from the engine's die, 148.392 x 93.69 um, which is the SIZE in the engine's abstract (see Engine area). The floorplan script reads that size from the abstract, so the outline follows the engine. Engine origins lie on a grid of 0.432 um across and 2.16 um up, where the 0.054 um sites, the 0.27 um rows and the 0.048 um M4 and M5 tracks meet. Every level keeps a 1.08 um margin between its die and core edges.

.. list-table:: Top width, revision A
   :header-rows: 1

   * - item
     - um
     - source
   * - west margin
     - 1.08
     - ``DIE_MARGIN``
   * - spine
     - 32.00
     - ``OLAND_OCT_SPINE_WIDTH``, see below
   * - keep-out west of the engines, 1.08 um rounded up so that the engines stand at x = 34.56 um on the 0.432 um grid
     - 1.48
     - engine keep-out of the top flow
   * - engine
     - 148.392
     - engine abstract
   * - keep-out east of the engines
     - 1.08
     - engine keep-out of the top flow
   * - east margin
     - 1.08
     - ``DIE_MARGIN``
   * - die width
     - 185.112
     -

The engine's height, 93.69 um, is 43.375 grid steps, so a channel aimed at 5 um comes out at 5.67 um (engine pitch 46 x 2.16 = 99.36 um) and one aimed at 10 um at 9.99 um (48 x 2.16 = 103.68 um). The middle channel thus just keeps within the specification's 10 um for a plain channel. The south channel is 5 um rounded up from the margin, and the north channel 5 um rounded up to the grid.

.. list-table:: Top height, revision A
   :header-rows: 1

   * - item
     - um
     - source
   * - south margin
     - 1.08
     - ``DIE_MARGIN``
   * - south channel, engine 0 at y = 6.48 um
     - 5.40
     - floorplan script, 5 um on the 2.16 um grid
   * - six engines
     - 6 x 93.69 = 562.14
     - engine abstract
   * - channels between engines 0 and 1, 1 and 2, 3 and 4, 4 and 5
     - 4 x 5.67 = 22.68
     - floorplan script, 5 um on the grid
   * - middle channel, engines 2 and 3
     - 9.99
     - floorplan script, 10 um on the grid
   * - north channel
     - 5.67
     - floorplan script, 5 um on the grid
   * - north margin
     - 1.08
     - ``DIE_MARGIN``
   * - die height
     - 608.04
     -

The die is 185.112 x 608.04 um = 112,556 um2 (112,555.5 before rounding), and the core 182.952 x 605.88 um = 110,847 um2. Top sign-off run 2 recorded both figures, and its floorplan check measured the channels at 5.67 and 9.99 um. The specification limits the die to 112,600 um2 for ``oland_oct`` and to 14,100 um2 for ``oct_engine``, whose die is 13,902.8 um2 (engine sign-off run 5). The die-area limits came after those runs, whose goals check did not cover them, so the comparison here is with the recorded figures.

The top has about 44 um2 in hand. That is less than one grid step of width (0.432 x 608.04 = 263 um2) or of height (2.16 x 185.112 = 400 um2), so the spine, the channels and the engine's die cannot grow in revision A.

The spine was planned at 20 um. At that width the south group and the merger packed to 75% once the clock tree and hold buffers were in, and global routing ended with 75,800 of overflow, mostly on M3 across the whole width. We widened the spine to 32 um. A spine of 30 um is avoided, because pdngen then adds an M7 strap on a reserved track at the east edge. The run table holds the 20 um top only up to detailed placement (die 173.016 x 606.42 um). The global route that showed the overflow has no run record, and its figures are those noted with the flow's floorplan settings.

.. list-table:: Top placement, revision A (um)
   :header-rows: 1

   * - object
     - x
     - y
   * - spine
     - 1.08 to 33.08
     - 1.08 to 606.96
   * - ``u_engine0``
     - 34.56 to 182.952
     - 6.48 to 100.17
   * - ``u_engine1``
     - 34.56 to 182.952
     - 105.84 to 199.53
   * - ``u_engine2``
     - 34.56 to 182.952
     - 205.20 to 298.89
   * - middle channel
     - 34.56 to 182.952
     - 298.89 to 308.88
   * - ``u_engine3``
     - 34.56 to 182.952
     - 308.88 to 402.57
   * - ``u_engine4``
     - 34.56 to 182.952
     - 408.24 to 501.93
   * - ``u_engine5``
     - 34.56 to 182.952
     - 507.60 to 601.29

All engines are placed R0, west pins facing the spine. The spine's cells (1,657.5 um2 in top sign-off run 2) would fit a much narrower strip, so its width is set by the local density of the south group and the merger, the buses and the clock tree, not by area. The 5.67 um channels carry the ring and scan drops between engines. The middle channel carries the 43 occupancy stream signals between the merger and the east edge on M4 and M6, with room for a column of repeaters.

- South edge: the point stream (68 pins) under the spine, at x = 2.60 to 31.55 um on a 0.432 um pitch, and ``ring_in_*`` and ``scan_in[7:0]`` (17 pins) at x = 36.64 to 45.85 um, straight below engine 0's own pins, all on M5.
- North edge: ``ring_out_*`` and ``scan_out[7:0]`` on M5, at the same x, straight above engine 5's pins.
- East edge: the 43 occupancy stream pins on M4, in the middle channel (y = 299.82 to 307.88 um).
- West edge, at mid-height (y = 299.72 to 304.96 um): ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en`` and ``test_mode`` on M4.

Pin positions are the centres on the final layout of top sign-off run 2.

Signals route on M1 to M7. Every third M7 track is blocked over the whole outline for the chip's sensor bus, and the top's buses over the engines use the other two thirds. M8 and M9 carry the power mesh, which reaches the engines' M6 pin segments and the spine's grid through via stacks placed clear of the blocked M7 tracks. The top's supply pins are its M9 straps, which run south to north.

Revision B
~~~~~~~~~~

Revision B keeps the frozen netlists and is proved equivalent to revision A. The engine gives up a strip along its east edge that raises its utilization to 56%, and the top gives up a strip of the same width.

Utilization is measured as in the project's floorplan check: the area of every instance except the fill cells (standard cells, tap cells and macros) over the core area. The routed engine of sign-off run 5 gives these figures.

.. list-table:: Engine area, revision A, sign-off run 5
   :header-rows: 1

   * - item
     - area, um2
   * - standard cells
     - 3,797.71
   * - tap cells (2,542)
     - 74.12
   * - macros (eight banks and the stack)
     - 2,896.74
   * - cells and macros
     - 6,768.58
   * - core, 146.232 x 91.53 um
     - 13,384.61
   * - utilization
     - 50.57%

The strip was first taken as 10.7% of the width (15.66 um), as if revision A stood at exactly 50%. On the measured area that strip gives 56.6%. For 56% the core needs 6,768.58 / 0.56 = 12,086.7 um2, which at the fixed height of 91.53 um is 132.052 um wide. The flow sizes the core on the site and row grid, so we round the width to the nearest whole site: 2,445 sites of 0.054 um, 132.030 um. The strip is then 146.232 - 132.030 = 14.202 um (263 sites, 9.7% of the width), and revision B stands at 6,768.58 / (132.030 x 91.53) = 56.01%. The tap cells that fall in the strip, about 7 um2 if they go in proportion to the width, lower that by less than 0.1 point. The next site either way gives 55.99% or 56.03%.

.. list-table:: Outlines
   :header-rows: 1

   * - level
     - revision A
     - revision B
     - utilization, A and B
   * - engine core
     - 146.232 x 91.53 um
     - 132.030 x 91.53 um
     - 50.6% (run 5) and 56.0% (estimate)
   * - engine die
     - 148.392 x 93.69 um, 13,902.8 um2
     - 134.190 x 93.69 um, 12,572.3 um2
     -
   * - top die
     - 185.112 x 608.04 um, 112,556 um2
     - 170.910 x 608.04 um, 103,920 um2
     -

The strip is a whole number of sites, so both levels keep whole sites in every row, and every coordinate west of the strip stays on its grid. Both levels measure everything from the south-west corner. The engines keep their origins, so the west, north and south pins of both levels keep their coordinates. The top's 43 output pins move with the east edge from x = 185.112 to x = 170.910 um and keep their y.

The engine's bank row stands flush with the east core edge, so in revision B the eight banks move 14.202 um west. The stack macro stays where it is. The specification lets macros move, but revision A's crossbar and capture timing does not carry over, and revision B is timed again.

The supply pins must be the same in both revisions. Both engines cut their M6 supply pins at x = 131.652 um, 15.66 um west of revision A's east core edge, where the first estimate of the strip put revision B's edge. That lies inside revision B's core, whose east edge is at x = 133.110 um, so the pins keep their coordinates and the signed-off revision A engine stays as built. The top's M9 supply pins must likewise be the straps that revision B also has, west of its core edge at x = 169.830 um. Revision A's grid covers the whole core, and its east-most VSS and VDD pair (x = 175.08 to 178.68 um) lies in the strip. The final stage of revision A therefore keeps that pair in the grid but drops it from the pins, eight straps a rail remaining.

The engine's floorplan, pin and grid scripts and the top's floorplan and final scripts take the revision and the strip as settings, and the engine's macro script places the bank row from the core edge. ``scripts/compare_pins.py`` compares the pin shapes of the two revisions, supply pins included.

Timing
------

.. list-table:: Timing plan
   :header-rows: 1

   * - path
     - plan
   * - SRAM read, 218 ps typical, 240 ps with the 10% derate
     - captured in a flop beside the bank, nothing else in that cycle
   * - cursor recurrence
     - octant match and per-octant counts registered a stage earlier, so the loop is an 11-bit add and the select
   * - prefix sums
     - two cycles
   * - stack pop to first read
     - prepared during the move, three edges after the last write
   * - crossbar to the eight banks
     - a stage of its own, queues above their pairs
   * - spine load bus, about 500 um
     - a register stage every two engines
   * - occupancy streams to the merger
     - a skid buffer at each end
   * - merger arbiter and output
     - grant registered, output beat from a flop

Placed timing at SS, with scan flops, clock gates, 5% OCV and 30 ps of setup uncertainty, must be within 5% of the period (50 ps) before routing starts. SLVT cells are kept for the few paths that need them, within the specification's 25% of cells.

Engine port budgets
~~~~~~~~~~~~~~~~~~~

The engine's port budgets are derived from the top's timing and are not locked. The top registers the load bus every two engines and puts a skid buffer at each end of each occupancy stream, so each load and occupancy port of an engine meets a top register with no logic between. We split the period in half at the boundary and charge the spine wire to the outside half. That gives 400 ps of outside delay on the load and occupancy ports, and the engine registers each of those ports beside the west edge.

.. list-table:: Load and occupancy ports in ``func`` (ps, SS, estimates)
   :header-rows: 1

   * - item
     - engine inputs
     - engine outputs
   * - top register clock to output (DFFHQNx1)
     - 110
     -
   * - spine wire, up to 110 um with repeaters
     - 100
     - 100
   * - top register setup
     -
     - 30
   * - skew between the top's registers and the engine's
     - 20
     - 20
   * - used outside the engine
     - 230
     - 150
   * - delay set at the engine port
     - 400
     - 400
   * - margin outside the engine
     - 170
     - 250
   * - clock uncertainty
     - 30
     - 30
   * - left inside the engine, setup or clock to output included
     - 570
     - 570

The ring ports take 5 ns each way, as at the top. Engine 5 drives ``ring_out_*`` straight from its node register, so the top's 5 ns budget on those pins keeps more than 4 ns of margin.

In ``shift`` the scan ports differ, because each chain segment ends in a lockup latch that opens half a period after the edge (see Scan). An engine's ``scan_out`` takes 3.5 ns of output delay, so its latch must reach the pin by 10 - 3.5 - 0.03 = 6.47 ns. Its ``scan_in`` takes 6.5 ns of input delay, which covers the previous segment's 6.47 ns and the drop across a channel, and leaves 3.47 ns to the first scan flop. A 5 ns budget on a latch-driven ``scan_out`` cannot be met, since the latch alone releases the bit 5 ns after the edge plus the clock insertion.

Top port paths
~~~~~~~~~~~~~~

.. list-table:: Top port paths in ``func`` (ps, SS, estimates)
   :header-rows: 1

   * - port
     - path
     - total
   * - ``s_pts_*`` inputs
     - 450 outside, 20 wire to the skid register, 30 setup, 30 uncertainty
     - 530
   * - ``s_pts_tready``
     - 110 clock to output, 20 wire, 450 outside, 30 uncertainty
     - 610
   * - ``m_occ_*`` outputs
     - 110 clock to output, 100 wire over 140 um (less in revision B), 400 outside, 30 uncertainty
     - 640
   * - ``m_occ_tready``
     - 400 outside, 100 wire, 60 select, 30 setup, 30 uncertainty
     - 620

Clocks
------

``clk`` enters the top on the west edge at mid-height. The top builds a balanced tree along the spine with equal-delay taps for the six engines' ``clk`` pins and for the spine's register groups: the south end, the three load stages, the six engine-side skid buffers, the merger, and the scan output registers at the north end. A plain trunk would put the input port registers at the south end about 100 ps after the output registers beside the entry. With the taps, the port registers and the engine registers see the edge within 20 ps at SS and at FF.

- The tap to an engine's ``clk`` pin is earlier than the spine taps by the engine's insertion delay, read from its timing model, so that the engine's registers and the spine's are aligned.
- The taps are built from the same buffer types as the engine's tree, so the match holds at both corners.
- ``ring_clk`` follows the same route with a separate tree.

Each engine builds a tree from its west ``clk`` pin. The SRAM clock pins hang on the register tree, each behind a gate, at the same depth as the capture flops of its channel.

Clock gates are RTL instances of one wrapper around the kit's ICG, with the test enable on ``test_mode``. They gate an idle engine, the conflict queue entries, the stack cache, the merger's packers and all SRAMs. A bank's clock runs only in a cycle with a read or a write, and the stack macro's only in a cycle with a spill or a refill. Each gate enable is ORed with its level's synchronized core reset, so a synchronous reset reaches the flops behind a closed gate.

Power and IR drop
-----------------

The specification's static drop is 3% per rail. The drops of the two levels add, so we give 2.0% to the top and 1.0% to the engine (14 mV and 7 mV at the 0.7 V typical supply).

The SRAMs are budgeted at 2 mW for each fakeram7_256x32 and 0.5 mW for the fakeram7_64x28. Their views charge 1.345 pJ on each clock edge, rising and falling, so one clocked cycle costs 2.69 pJ, and leakage is 128.9 uW.

.. list-table:: SRAM power (views at typical, 1 GHz)
   :header-rows: 1

   * - case
     - arithmetic
     - power
   * - ungated macro
     - 2.69 + 0.129
     - 2.82 mW, 41% over 2 mW and 5.6 times 0.5 mW
   * - bank at its budget
     - 0.129 + 2.69 a = 2.0
     - a = 69.6% of cycles clocked
   * - stack macro at its budget
     - 0.129 + 2.69 a = 0.5
     - a = 13.8% of cycles clocked

Each SRAM clock is therefore gated by its access. A bank is accessed at most once a cycle and only in the load and the passes over its set, and the stack macro only on spills and refills. The sign-off power run gives each instance's power from the views and the workload's activity, and a project script holds each SRAM instance to its budget. No extra macro power is configured, because sign-off would add it to the views' figure.

Resets
------

Each reset's effect and minimum length are given in the Oland-OCT interface, section Clocks and resets. Each level synchronizes ``rst_n`` and ``ring_rst_n`` in a reset synchronizer wrapper, with asynchronous assertion, release through two flops of the reset's clock, and a bypass in ``test_mode``. The other flops reset synchronously, so that all of them can be scan flops.

- The ready and valid outputs of the interfaces are forced low by the synchronizer's output, which asserts asynchronously, so no transfer completes in the cycle a reset arrives.
- Because gate enables are ORed with the reset, the minimum length counts edges with the gates open.
- After a core reset, the top and each engine request the settings again. The ring side answers from its committed copy, which only a ``COMMIT`` write loads and only the ring reset returns to the defaults. Uncommitted shadow values cannot reach the core.
- A ring reset alone restores the defaults, cancels a frame in progress and sends the defaults to the core, which applies them at the next packet start.

Scan
----

Scan is full, with eight chains at each level that do not mix clocks. Chains 0 to 6 run on ``clk`` and chain 7 on ``ring_clk``. Each level's segment of a chain ends in a lockup latch, transparent while its clock is low, so the hold between levels does not rest on the skew between their trees.

At the top, chain k runs from ``scan_in[k]`` on the south edge through the spine's segment k, then through engines 0 to 5, and then through one rising-edge flop on the chain's clock at the north end of the spine to ``scan_out[k]``. The flop is needed because engine 5's lockup latch opens 5 ns after the edge, so a latch-driven port would present its bit 5 ns plus the insertion delay after the edge, against the 4.97 ns that the 5 ns output budget and the 30 ps uncertainty allow. From the flop the bit reaches the pin within about 0.2 ns. The flop adds one bit to each top-level chain.

Scan is inserted after synthesis.

RTL freeze
----------

The RTL was frozen at commit 8767b62 for releases 1.0 to 1.3. The engine's RTL there is that of commit 8e2e32d, the small-node path with the one-hot level select. The top changed once after it, at commits 25bede9 and 8767b62: each occupancy stream buffer takes its ready from a flop of its own, because flat timing found the core reset, and then a flop that synthesis had merged across all buffers, reaching every engine's ``oc_ready`` across the die (top run 3). Both levels changed again at commits 6fb22ca, 7c76392 and 4cb35bf, in the settings and snapshot links after a core reset, and are built again from synthesis. Every other change to either level is made on its database by a scripted stage of the flow, and make rebuilds each database from the RTL and the committed scripts. The engine's first such stage (``flow/oct_engine/eco.tcl``) runs on the routed database and mends the misses that sign-off found on the routed engine:

- The work clock gate is upsized from ICGx1 to ICGx2, because its output edge was 69.6 ps at SS against the 60 ps limit.
- Each lockup latch of a ``clk`` chain moves to the nearest net of the stack cache's clock tree, driven by a buffer of the tree within 40 um, whose falling edge comes from 20 ps before to 10 ps after the port registers' mean arrival. On the register tree the latches opened 65 ps after that mean, which broke the port skew limit and left ``scan_out`` 30.6 ps short in ``func`` mode; a leaf 29 ps late still left it 10.8 ps short. Both revisions hang the latches below the same clock gate, because revision B's frozen check follows a latch's clock through the tree's buffers to its gate.
- Nets over the slew or capacitance limit on their extracted wires are buffered with a 15% margin, before and after the hold repair, because the stage routes every net again and a net's slew rose by 14% in that route.
- Hold is repaired with a 20 ps margin on the input paths and 12 ps elsewhere. The upsized gate brings the work tree a few picoseconds earlier, which takes that much hold from scan links into the register tree.

The stage then routes the whole engine again on its guides, because the detailed router reads no wire from the database. The first route's wires serve only this stage's extraction, so that route may leave up to five local markers, each reported, while this stage's route must leave none. Revision B's first layout, stitched in its own scan order before it took revision A's, left one in that route, an M2 spacing marker between a clock delay buffer's net and a VDD rail near the west core edge; with revision A's order its route left none.
