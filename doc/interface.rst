Oland-OCT interface
===================

Oland-OCT takes tiles of lidar points on a 64-bit AXI4-Stream, voxelizes them, deals each tile to one of six octree engines and returns one packet of occupancy bytes for each tile on a 32-bit AXI4-Stream. Settings and status live on a byte-wide register ring. This note gives what is seen at the ports and registers of both levels, and the outcome wherever two requests can meet on one resource.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - test mode, 0 in functional mode; bypasses the reset synchronizers and opens the clock gates
   * - ``scan_in[7:0]``
     - in
     - scan chain inputs; chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``
   * - ``scan_out[7:0]``
     - out
     - scan chain outputs, held at 0 until scan is inserted

Each level synchronizes both resets itself. Assertion is asynchronous, and release passes two flops of the reset's own clock.

.. list-table:: Reset lengths and effects
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - Clears the voxelizer, dealer, spine, merger and every engine. Tiles in flight are dropped. Ring registers keep their values. The counters that ``SNAPSHOT`` copies (``TILES``, ``DROPPED``, ``OVERFLOW`` and each engine's ``TILES`` and ``LAST_CYCLES``) restart from 0. After release the top and each engine request the committed settings from the ring side and hold ``s_pts_tready`` (top) or ``ld_ready`` (engine) low until they have arrived.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - Returns every register of the ring nodes, the status registers included, to its reset value and cancels a frame in progress. The ring side then sends the default settings to the core side, which applies them at the next packet start. Core traffic continues.
   * - both
     - 8 ``clk`` cycles and 4 ``ring_clk`` cycles
     - Both of the above. The core starts with the default settings.

While a reset is asserted, no port of the logic behind it completes a transfer. The ring keeps serving frames during ``rst_n`` alone. ``s_pts_tready``, ``m_occ_tvalid`` and ``ring_out_valid`` at the top, and ``ld_ready``, ``oc_valid`` and ``ring_out_valid`` at each engine, are forced low by the reset synchronizer's output, which asserts asynchronously, so a reset that arrives just before a clock edge cannot complete a beat at that edge. Input on ``ring_in`` is ignored during a ring reset.

The lengths above cover the two synchronizer flops, one edge with every clock gate open for the synchronous reset behind them, and the settings handshake, which recovers from a reset of either side at any step (see Settings transfer).

Point stream input
------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``s_pts_tdata[63:0]``
     - in
     - one point: x in [15:0], y in [31:16], z in [47:32], tile number in [63:48]
   * - ``s_pts_tuser``
     - in
     - 1 on the first beat of every packet, 0 on the others
   * - ``s_pts_tlast``
     - in
     - 1 on the last beat of a packet
   * - ``s_pts_tvalid``
     - in
     - beat valid
   * - ``s_pts_tready``
     - out
     - beat accepted when valid and ready are both 1 at a rising edge of ``clk``

A packet is one tile, of one or more beats, with no limit on its length. The tile number is taken from the packet's first beat and the field is ignored on the other beats. In normal operation the beat after ``s_pts_tlast`` starts a packet whatever its ``s_pts_tuser``. After a core reset the dealer discards beats until one arrives with ``s_pts_tuser`` = 1, and deals that packet. A reset that interrupted a packet therefore never turns its remainder into a tile, and the first complete packet after reset or power-up is dealt.

``s_pts_tready`` is low while a reset is asserted, and until the settings have arrived after a core reset. At a packet's first beat it is 1 only if an engine is free and the header-only slot is empty, as the dealer's state showed a few cycles earlier (see Dealer), so a sustained stream waits for an engine before its first beat. Because that state is a few cycles old, the dealer can still hold a packet's first beat for some cycles, and ``s_pts_tready`` then falls a few beats into that packet. The exact cycle in which ``s_pts_tready`` falls is free, and no beat is ever lost. Once the dealer has started a packet, the rest of it flows at one beat a cycle.

Voxelizer
---------

Per axis, with the settings in force for the packet (see Settings transfer):

- d = c - origin, a 17-bit signed difference of the 16-bit coordinate c and the 16-bit origin;
- v = d >> shift, with shift from 0 to 6;
- the tile coordinate is v[9:0], and the tile index is v >> 10 (6 bits).

The reference tile index of a packet is the (x, y, z) tile index of its first point whose three differences are all non-negative. A point is kept when its three differences are non-negative and its tile index equals the reference. Every other point is dropped by the voxelizer and counted in ``DROPPED``. A packet with no point of non-negative differences keeps nothing.

Of the kept points, the dealer passes the first 1,024 to the engine in arrival order and drops the rest, which are counted in ``OVERFLOW`` and set the header's overflow flag.

Dealer
------

The dealer keeps a busy bit for each engine and one header record for each engine, plus one header-only slot.

- A packet starts when its first beat is accepted. The dealer then chooses the engine: the first in the order p+1, p+2, ... (modulo 6) whose busy bit is 0 and whose ``ld_ready`` is 1, where p is the engine chosen last (5 after reset, so engine 0 goes first). It sets that engine's busy bit in the same cycle.
- The first beat of a packet is accepted only if such an engine exists and the header-only slot is empty. Otherwise ``s_pts_tready`` stays low.
- Kept points go to the chosen engine, one a cycle, in arrival order.
- At the packet's last beat the header record is written: the engine's record if at least one point was kept, the header-only slot otherwise. A packet that kept nothing sends nothing to its engine and clears that engine's busy bit in the next cycle.
- An engine's busy bit clears when both its ``ld_done`` pulse has arrived for the tile and the coder has accepted that tile's header beat. One header record per engine is then enough, however the coder stalls.

Which engine serves a tile depends on the timing of earlier tiles. A checker should match output packets to tiles by tile number.

Occupancy stream output
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``m_occ_tdata[31:0]``
     - out
     - header fields, or occupancy bytes in byte lanes 0 to 3
   * - ``m_occ_tkeep[3:0]``
     - out
     - bytes present: 4'b1111 except on a packet's last payload beat, where it is 4'b0001, 4'b0011, 4'b0111 or 4'b1111
   * - ``m_occ_tid[2:0]``
     - out
     - engine number 0 to 5, or 6 for a header-only packet
   * - ``m_occ_tuser``
     - out
     - 1 on a header beat
   * - ``m_occ_tlast``
     - out
     - 1 on the last beat of a packet
   * - ``m_occ_tvalid``
     - out
     - beat valid
   * - ``m_occ_tready``
     - in
     - coder ready

Each tile leaves as one packet on one TID: a header beat, then the engine's occupancy bytes in order, four to a beat, byte n of the tile in lane n mod 4 of payload beat n / 4.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - tile number, from the packet's first input beat
   * - [26:16]
     - kept points, 0 to 1,024
   * - [27]
     - overflow: more than 1,024 points were kept
   * - [28]
     - the voxelizer dropped at least one point of the packet
   * - [31:29]
     - 0

A header beat has ``m_occ_tkeep`` = 4'b1111 and ``m_occ_tuser`` = 1. A tile that kept no point is a header-only packet on TID 6, with ``m_occ_tlast`` on its header beat. Header-only packets leave in arrival order. A tile with points always has at least ten occupancy bytes, so its header never carries ``m_occ_tlast``.

Order. The beats of one TID are in order, and the tiles of one engine leave in the order they were dealt. Beats of different TIDs interleave, and their order is free: the arbiter grants round-robin over the seven sources that hold a full beat, a packet's last beat, or a header. A beat, once valid, stays valid with the same content until it is accepted.

A core reset ends every open output packet without ``m_occ_tlast``. After it, every TID starts again with a header beat, so the coder must drop an open packet of a TID on which a header beat arrives.

Occupancy byte stream
---------------------

An engine describes its tile's octree over levels 0 to 9. A node at level L covers the points that share bits [9:10-L] of x, y and z. Its children at level L+1 are numbered by the octant index {x[9-L], y[9-L], z[9-L]} (x is the most significant bit). A node's occupancy byte has bit k set where child k holds a point. The children of a level-9 node are voxels.

The byte stream is the depth-first pre-order of the non-empty nodes, children in ascending octant order, starting with the root. Every non-empty node at levels 0 to 9 gives exactly one byte, so duplicate points merge into one voxel. A node with a single point gives a chain of one-hot bytes down to level 9 at the same place in the stream.

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ld_valid``
     - in
     - a point of the current tile
   * - ``ld_data[29:0]``
     - in
     - the point's tile coordinates: x in [29:20], y in [19:10], z in [9:0]
   * - ``ld_last``
     - in
     - end of the tile; with ``ld_valid`` = 1 it marks the last point, and alone it follows the last point
   * - ``ld_ready``
     - out
     - the engine can start a tile: idle, enabled, out of reset and holding its settings
   * - ``ld_done``
     - out
     - one-cycle pulse when the banks of the tile are free again
   * - ``oc_valid``, ``oc_data[7:0]``, ``oc_last``
     - out
     - one occupancy byte a cycle at most; ``oc_last`` marks the tile's last byte
   * - ``oc_ready``
     - in
     - merger ready
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - in
     - ring from the south neighbour
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - out
     - ring to the north neighbour

The engine takes one point a cycle with no back-pressure once a tile has started, and never receives a tile without points. A tile holds 1 to 1,024 points. ``ld_done`` follows the tile's last bank access, so the next tile's load can start while the emitter is still sending bytes. Its bytes then follow the previous tile's ``oc_last`` in the same stream. At most two tiles are open in an engine, one emitting and one loading or processing, and ``ld_ready`` is low while two are open. A tile may start only once ``ld_ready`` has been 1 since the previous tile's ``ld_done``, and at most 16 cycles after ``ld_ready`` fell. A byte on ``oc_*``, once valid, stays valid with the same content until ``oc_ready`` accepts it.

Engine timing bounds. These hold in every cycle and are asserted in the RTL:

- A popped node whose reads use the set that the previous move pass wrote issues its first read at most four cycles after that move's last write.
- A point that finds its destination queue empty is written at most six cycles after its read. A point that finds k points ahead of it in its queue is written at most 6 + k cycles after its read.

Throughput. The figure ``tile_cycles`` of a tile is the number of ``clk`` cycles from the acceptance of its first input beat to the acceptance of its packet's last output beat, with the packet's input beats offered back to back and ``m_occ_tready`` held at 1. On the sustained workload, defined below, the largest figure must not exceed 16,384 cycles at ``QUEUE_DEPTH`` 5 to 12, or 20,000 cycles at 4.

The workload is a lidar scan of a street, as the reference model generates it:

- The sensor stands 1.8 m above flat ground, between two walls 12 m high that run along x at y = +7 m and y = -9 m.
- 64 beams are spread evenly from +2.0 to -24.8 degrees of elevation and all fire at each azimuth step. The steps of one tile are equal, drawn uniformly from 0.1 to 0.2 degrees.
- A return is the first ground or wall surface within 100 m, with a range noise of 1 cm (one sigma), quantized to coordinates of 5 mm with the sensor at x = y = 32768 and the ground at z = 32768.
- The settings are ``ORIGIN_X`` = ``ORIGIN_Y`` = 2048, ``ORIGIN_Z`` = 3696 and ``SHIFT`` = 2, which put the sensor at the centre of its tile in x and y and the ground 2 m above the tile's floor.
- Tiles are taken in turn from the sensor's own tile and its two neighbours in x. Each holds the first 1,024 returns that fall in it, in the order of arrival, with the sweep starting at a random azimuth in the sensor's tile and toward a random point of the tile otherwise.

Register ring
-------------

The ring is byte-wide and runs on ``ring_clk``: ``ring_in`` on the top's south edge, the top's node, engines 0 to 5, then ``ring_out`` on the north edge. Each node registers the byte, so ``ring_out`` follows ``ring_in`` by seven cycles.

A frame is three bytes on three consecutive cycles with ``ring_in_valid`` = 1: the hop count, the command and the data. Valid must be low for at least one cycle between frames. Bytes after the third of one run of valid bytes pass through unchanged and act on nothing.

.. list-table:: Frame bytes
   :header-rows: 1

   * - byte
     - content
   * - 0
     - hop count: 0 selects the receiving node, 1 the next and so on (top node 0, engine k at k + 1); 8'hFF marks a frame already served
   * - 1
     - command: bit 7 is 1 for a write, bits [6:0] the register address
   * - 2
     - data: the value to write, or any value for a read

A node that receives hop count 0 performs the access and sends 8'hFF on. A node that receives 8'hFF passes it on unchanged, and any other value is passed on less one. For a read the selected node replaces the data byte with the register's value, and for a write it passes the data byte on unchanged. A frame that finds no node leaves the ring with its hop count less seven. Unmapped addresses read as 0 and ignore writes. After a ring reset a node ignores ``ring_in``, and passes nothing on, until ``ring_in_valid`` has been low for a cycle, so the rest of an interrupted frame has no effect. Its own reset releases two ``ring_clk`` edges after ``ring_rst_n`` rises, so a frame whose first byte arrives in the first three cycles after the release is ignored whole, and a later one is served.

.. list-table:: Top node registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 8'h00, 8'h01
     - ``ORIGIN_X``
     - read, write
     - 0
     - shadow x origin
   * - 8'h02, 8'h03
     - ``ORIGIN_Y``
     - read, write
     - 0
     - shadow y origin
   * - 8'h04, 8'h05
     - ``ORIGIN_Z``
     - read, write
     - 0
     - shadow z origin
   * - 8'h06
     - ``SHIFT``
     - read, write
     - 0
     - shadow shift in bits [2:0]; a write whose bits [2:0] are 7 stores 6
   * - 8'h07
     - ``COMMIT``
     - write; read gives bit 0 = transfer busy
     - 0
     - any write copies the shadow registers into the committed copy and sends it to the core
   * - 8'h08
     - ``SNAPSHOT``
     - write; read gives bit 0 = snapshot busy
     - 0
     - any write copies the core's counters into the status registers
   * - 8'h09, 8'h0A
     - ``TILES``
     - read
     - 0
     - packets dealt, header-only ones included, modulo 2^16, at the last snapshot
   * - 8'h0B, 8'h0C
     - ``DROPPED``
     - read
     - 0
     - points dropped by the voxelizer, modulo 2^16, at the last snapshot
   * - 8'h0D, 8'h0E
     - ``OVERFLOW``
     - read
     - 0
     - points dropped by the 1,024-point limit, modulo 2^16, at the last snapshot
   * - 8'h0F
     - ``ID``
     - read
     - 8'h4F
     - node identity
   * - 8'h10 to 8'h16
     - ``ACTIVE_*``
     - read
     - 0
     - the committed copy, in the order of 8'h00 to 8'h06

.. list-table:: Engine node registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 8'h00
     - ``ENABLE``
     - read, write
     - 1
     - shadow enable in bit 0; a disabled engine finishes its tiles and then holds ``ld_ready`` low. Because ``ld_ready`` reaches the dealer a few cycles late, an engine still takes a tile that starts within 16 cycles after its ``ld_ready`` fell
   * - 8'h07
     - ``COMMIT``
     - write; read gives bit 0 = transfer busy
     - 0
     - as at the top node
   * - 8'h08
     - ``SNAPSHOT``
     - write; read gives bit 0 = snapshot busy
     - 0
     - as at the top node
   * - 8'h09, 8'h0A
     - ``TILES``
     - read
     - 0
     - tiles finished, modulo 2^16, at the last snapshot
   * - 8'h0B, 8'h0C
     - ``LAST_CYCLES``
     - read
     - 0
     - cycles of the last finished tile: the edge that accepts its last byte less the edge that accepts its first load beat, saturating at 16'hFFFF
   * - 8'h0F
     - ``ID``
     - read
     - 8'h45
     - node identity
   * - 8'h10
     - ``ACTIVE_ENABLE``
     - read
     - 1
     - the committed enable

Every two-byte register holds its low byte at the lower address. Bits that a register does not define read 0 and ignore writes.

Settings transfer
-----------------

Ring writes change only the shadow registers. A write to ``COMMIT`` copies them into the committed copy in the ring domain and starts one four-phase request and acknowledge handshake, through two-flop synchronizers, that carries the whole settings word to the core. The core side answers every request from the committed copy, never from the shadow registers, so a reset of either side can never put an uncommitted value into effect.

- A commit during a transfer updates the committed copy at once, and one more transfer follows the current one.
- The core holds the word it received and applies it when a packet's first beat is accepted. Every point of a packet uses the word in force at its first beat, so a tile never sees half of an update. A transfer that completes in the same cycle as a packet's first beat applies from the next packet.
- After a core reset the core side requests the settings and the ring side answers with the committed copy. The core side acknowledges a transfer already under way at the release without using it and takes only a transfer that the ring side starts after the release. The first packet after a core reset therefore uses the committed copy as it stands after the release, with every ``COMMIT`` written before the release. The word arrives at most 12 ``ring_clk`` cycles after the core reset's release. With an idle enabled engine, ``s_pts_tready`` (at an engine, ``ld_ready``) rises at most 12 ``ring_clk`` cycles and 16 ``clk`` cycles after the release. The request is a level, so the ring side may answer more than once, always with the same committed word.
- After a ring reset the ring side sends the defaults to the core side, which applies them at the next packet start. The defaults arrive at most 12 ``ring_clk`` cycles after the ring reset's release.
- Either side, reset in any step of the handshake, returns to idle and the other side completes or restarts its step, because the request and acknowledge are levels that each side reads only through its synchronizer.

A snapshot works the same way in the other direction. A write to ``SNAPSHOT`` raises a request; the core side copies its counters into a holding register and acknowledges, and the ring side loads the status registers from it. A multi-byte counter therefore never tears. A ``SNAPSHOT`` write during a snapshot is ignored. The core side of the snapshot takes no core reset, so a snapshot that meets a core reset still ends with exactly one copy of the counters, as they stand when its request reaches the core side: from before the reset, or from after the reset has cleared them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - first beat of a packet
     - several engines free
     - round-robin from the engine after the one chosen last
   * - busy bit
     - ``ld_done`` and header sent in different cycles
     - cleared in the cycle after the later of the two
   * - engine banks
     - load writes and tile processing
     - never meet: a tile is dealt only to an engine whose banks are free
   * - banks in a move pass
     - reads and writes
     - reads use the source set and writes the other set, so they never share a bank
   * - a destination queue
     - up to four lanes in one cycle
     - all are taken, in lane order (lane 0 first); a read group moves on only if every queue will then still have four free entries, and a group that could overflow one is dropped before the queues and read again, so no point is lost or written twice
   * - stack cache
     - push and pop
     - never in one cycle; a node's children are pushed one a cycle, highest octant first, while the sequencer takes the lowest child directly
   * - stack macro
     - spill and refill
     - never in one cycle; a spill moves the oldest cache entry out when the cache is full, a refill brings one back when it holds two or fewer
   * - emitter queue
     - byte and chain jobs
     - executed in the order the sequencer issued them
   * - output arbiter
     - engines and the header-only slot
     - round-robin over the seven sources, one beat a cycle
   * - header record
     - a header and the engine's first payload byte
     - the header always leaves first on its TID
   * - ring frame and core traffic
     - a commit while packets flow
     - the committed word applies from the first packet that starts after it has arrived
   * - two ring frames
     - frames with less than one idle cycle between them
     - the second frame's bytes pass through and act on nothing
