Oland-OCT design review
=======================

Before design work started, the plan was checked against the requirements by working concrete cases through it: areas and pin counts against the floorplan, timing budgets across the boundaries and corners, the clock and power plans, and the design's own hazards. Only faults that could be shown with a failing case were kept, and the plan was changed as listed below. R1 to R10 come from that reading, and R11 to R16 from a second reading of the changed plan.

In the last column, ``+test=NAME`` is a run of the top-level testbench (``workload``, ``corners``, ``backpressure``, ``ring``, ``core_reset``, ``ring_reset``, ``both_resets``, ``one_point``, ``reset_settings`` or ``reset_snapshot``). Other entries name a sign-off check or one of the project's scripts. The results are kept with the runs, not here. A later change to the architecture gets the same reading and is added to this table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - Engines 0 to 4 are busy and engine 5 is idle. A one-point packet is dealt to engine 5, and for the next five cycles its ``ld_ready`` still reads high at the dealer through the spine registers. The next packet goes to engine 5 as well, and both tiles are corrupted.
     - high
     - The dealer keeps a busy bit for each engine, set when it deals and cleared by the engine's ``ld_done`` pulse (tightened by R14).
     - ``+test=one_point``, back-to-back one-point packets with one engine idle, checked against the model
   * - R2
     - The SRAM views charge 1.345 pJ per clock edge and 129 uW of leakage, 2.82 mW per macro at 1 GHz while its clock runs. On the ungated register tree a bank is 41% over its 2 mW and the stack macro 5.6 times its 0.5 mW, and the IR split rests on those budgets. Sign-off would add any configured macro power to the views' figure.
     - high
     - Each SRAM clock is gated by its access. The stack macro is clocked only to spill from a full cache or refill a nearly empty one. No extra macro power is configured, and a project script holds each SRAM instance's power in the sign-off power run to its budget.
     - Sign-off power on the ``+test=workload`` activity, and the project's SRAM power script, seen to fail once on a bad input
   * - R3
     - An idle engine's clock gate is closed while ``rst_n`` is low. The flops behind it see no edge, so their synchronous reset does not act, and the first tile runs from an unknown or leftover scan state.
     - high
     - Each clock gate enable is ORed with its level's reset. The minimum reset length counts edges with the gates open.
     - Four-state Icarus run with no control output unknown after reset, and ``+test=core_reset`` and ``+test=both_resets`` from a random start state
   * - R4
     - A ring write sets shift to 3, then a core reset alone returns the core's copy to its default. Nothing sends the value again, so later tiles use the default while a ring read still returns 3.
     - high
     - After a core reset the core requests the settings again and holds ``s_pts_tready`` low until they arrive.
     - ``+test=core_reset``, non-default settings and a core reset in mid-traffic, tiles checked against the model
   * - R5
     - ``ORIGIN_X`` moves from 0x00FF to 0x0100 over the byte-wide ring. If each frame took effect alone, a packet starting between the two frames would use 0x0000, and a packet starting between the x and y writes would mix old and new values. A two-byte status read can tear the same way.
     - medium
     - Shadow registers and a ``COMMIT`` register. One handshake carries the whole settings word, which is applied at a packet start. A status read takes a snapshot through the same kind of handshake.
     - ``+test=ring``, settings updated while packets flow, each tile checked against the settings in force at its first beat
   * - R6
     - A core reset arrives 0.3 ns before an edge. The synchronously reset ``s_pts_tready`` is still 1 at that edge, so a beat is accepted and lost. After release the rest of a 600-beat packet is dealt as a new 300-point tile under the same tile number.
     - medium
     - Ready and valid outputs are forced low by the asynchronously asserted reset. After a core reset the dealer discards the rest of a cut packet (revised by R11). The interface specification states what the coder sees of a packet left open by a reset.
     - ``+test=core_reset``, ``+test=ring_reset`` and ``+test=both_resets``, each reset in mid-packet on the input and on the output, and an access in the first cycle after it
   * - R7
     - ASAP7 M6 is horizontal, so supply pins drawn as whole M6 straps run to the east boundary. In revision B all supply pin shapes would change, although none is an east-edge pin.
     - medium
     - Supply pins are M6 strap segments inside the part of the outline common to both revisions, identical in both, and the top's vias land only there.
     - The pin comparison script, revision A against revision B, supply pins included
   * - R8
     - With ``clk`` entering at mid-height on a plain trunk, the input port registers at the south end of the spine arrive about 100 ps after the output port registers beside the entry at SS, and about 50 ps at FF. Sign-off wants port registers within 5% of the period or 30 ps of their mean.
     - medium
     - A balanced top tree with equal-delay taps for the engines and the spine's register groups, within 20 ps at SS and FF.
     - Sign-off clocks check at the top, at all corners
   * - R9
     - If the first synthesis gives 21,500 cells, coming nearest 24,000 raises ``QUEUE_DEPTH`` to 12. At depths 5 to 7 the budget stays 16,384 cycles, but the estimate was made at 8. An outline sized on the netlist before scan ends near 54% utilization.
     - medium, in part
     - Not taken as padding, because the requirements set the depth within its accepted range to come nearest the planned size, and each depth buffers real conflicts. Taken in part: throughput is measured at the chosen depth against its budget, and the outline is derived from the placed area with scan and repair, for 50% (56% in revision B).
     - ``+test=workload`` at the chosen depth, and the project's floorplan check of utilization on the final layout of both revisions
   * - R10
     - In a 16-point node whose interleaved octants send four lanes to one bank, the fourth point is written nine cycles after its read, while the requirements state six. Read literally, that bound would leave deep queues unusable.
     - note
     - Six cycles is the bound for a point that finds its queue empty, and a queued point gets one more cycle for each point ahead of it. The interface specification states both.
     - RTL assertions on both bounds, active in all testbench runs
   * - R11
     - Every core reset, power-up included, threw away one complete tile. The dealer discarded beats up to the next ``s_pts_tlast`` and could not tell a packet cut by the reset from an idle stream, so the first whole packet after reset was discarded.
     - high
     - ``s_pts_tuser`` is set on the first beat of each packet. After a core reset the dealer discards only until a beat arrives with it.
     - ``+test=core_reset``, the first complete packet after each reset checked against the model, and power-up at the start of each run
   * - R12
     - A header-only packet had no defined TID. Sent on an engine's TID, it could land inside that engine's open packet.
     - high
     - Header-only packets use TID 6 and leave in arrival order.
     - ``+test=corners`` and ``+test=backpressure``
   * - R13
     - A single point below the origin at the start of a packet dropped the whole tile, because the reference tile index was taken from the packet's first point.
     - medium
     - The reference tile index is taken from the first point whose three differences are all non-negative.
     - ``+test=corners``
   * - R14
     - While the coder stalled, an engine could finish several short tiles and take more, and nothing bounded or stored their headers.
     - high
     - The busy bit clears only when ``ld_done`` has arrived and the tile's header beat has been sent, so one header record per engine is enough.
     - ``+test=backpressure``, short tiles while ``m_occ_tready`` is held low
   * - R15
     - A core reset made the core request the settings again, and the answer came from the shadow registers, so uncommitted values could take effect.
     - high
     - The ring domain keeps a committed copy, loaded only by a ``COMMIT`` write and returned to the defaults by the ring reset. It answers each core request.
     - ``+test=core_reset`` with shadows written and not committed, and ``+test=both_resets``
   * - R16
     - A scan output driven by a lockup latch presents its bit 5 ns after the edge plus the clock insertion, while the 5 ns output budget with 30 ps of uncertainty allows 4.97 ns.
     - high
     - The top adds one rising-edge flop per chain, on that chain's clock, between engine 5's lockup latch and ``scan_out[k]``.
     - Built in top sign-off run 2 (run record Top, second whole sign-off run) as ``scan_end_0`` to ``scan_end_7``. Sign-off timing in ``shift`` at the top passes at SS, TT and FF, and the scan shift simulation passes through all eight chains of both levels
