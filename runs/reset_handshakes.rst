Settings and snapshot across a core reset
=========================================

Both links carry a word between the ring domain and the core through a four-phase handshake, and both levels use them: the top's node and each engine's. Two faults showed when a core reset met a handshake, and the benches below decided the repair.

Settings
--------

In a long core reset the core side's ``need`` and cleared acknowledge made the ring side start a transfer at once and load ``hold`` with the committed copy of that moment. A ``COMMIT`` during the reset only set ``pending``. At the release the core took the old word, raised ``s_pts_tready`` or ``ld_ready`` on it, and the new word followed as one more transfer. So the first packet after the reset used the settings committed before it, and an engine disabled during the reset still took the first tile.

The core side now resets its acknowledge and its request synchronizer to 1 (commit 6fb22ca). After a core reset it acknowledges a request that is still high without taking its word, the ring side withdraws it, and only a transfer that starts after the release is taken. That holds for resets of any length, the minimum included, because the synchronizer's reset value keeps the acknowledge high until it passes the request as it really stands.

Snapshot
--------

A core reset between the core's copy and the ring side's load of ``status`` cleared the acknowledge. At the release the core saw ``pending`` still high and copied its counters into ``holding`` again, up to the ring edge at which ``status`` loads from it. A first repair (commit 6fb22ca) held the acknowledge high through the reset, as for the settings. The new bench run then found that the ring side took that pulse, seen up to two ``ring_clk`` cycles late, as the acknowledge of a ``SNAPSHOT`` written just after the release, and loaded the holding register of before the reset. The snapshot's core side now takes no core reset at all (commit 7c76392): a snapshot under way ends with exactly one copy, and ``holding`` stays still until the ring side has loaded it and ``pending`` has fallen. An assertion in ``snapshot_link.sv`` (commit 4cb35bf) states that the core side never copies while the ring side's synchronized acknowledge is high.

Bench runs
----------

``signoff run --only design,bench`` (or ``--only bench``) at both levels, each run with its own output folder, with the testbench of commit 4cb35bf and its run list. The two new runs are ``+test=reset_settings`` and ``+test=reset_snapshot``.

.. list-table::
   :header-rows: 1

   * - RTL
     - reset_settings
     - reset_snapshot
   * - 0959eed, before any repair
     - fails at both levels: "top commit in a core reset: the first packet after the release left on TID 6 with set mask 00000002, expected 00000004" and "engine 0, disabled in a core reset, got 1 of the tiles offered at the release"
     - passes at both levels, since every value it shows at the ports is one the rule accepts; with the assertion of 4cb35bf added to its ``snapshot_link.sv``, fails at the top: "Assertion failed in oland_oct_tb.dut.u_registers.u_snapshot_link"
   * - 6fb22ca, acknowledge held high in reset
     - passes
     - fails at both levels: "SNAPSHOT written 3 cycles after a core reset's release: TILES, DROPPED, OVERFLOW read 1 1 0, the previous snapshot, expected 0 0 0"
   * - 4cb35bf
     - passes at both levels
     - passes at both levels (design 14 of 14, bench 16 of 16 at each level, 172 s)

With the repaired settings link, unchanged since 6fb22ca, the first packet after a long reset leaves with header 0x001E0000 (30 kept) on an engine TID, and ``s_pts_tready`` rose at most 57 ns after a release against the 136 ns that 12 ``ring_clk`` and 16 ``clk`` cycles allow (seeds 1 to 8 of a local Verilator build of the bench at 6fb22ca; 56.2 ns at 7c76392). On 7c76392 the reset sweep of ``reset_snapshot`` saw the copy before the reset 39 times and after it 10 times at the top node, and 19 and 6 times at engine 0's, with no mixed or earlier copy; 31 writes just after a release all read the counters after the reset.

Not in the project's checks: sign-off's bench allows no reference inside the design, so the ``holding`` register was watched only by a probe bench outside the repository. On 0959eed it saw ``holding`` change between the acknowledge and the load of ``status`` after 15 of the top's resets and 8 of engine 0's, down to 0.45 ns before the load; on 7c76392, in none of 160 windows at the top and 50 at engine 0. The minimum-length sweeps of ``reset_settings`` pass on 0959eed too, so only its long resets catch that fault. The two runs took the places of ``+test=core_reset +seed=2`` and ``+test=both_resets +seed=2`` under sign-off's limit of twelve runs.
