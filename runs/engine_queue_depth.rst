Engine cell count and queue depth
=================================

The first synthesis of the engine (ORFS with CORNER = WC, LVT cells, DFFHQx4 barred, RTL at commit e68dc84) counted the cells at the planned ``QUEUE_DEPTH`` of 8. We then synthesized the same RTL at depths 7 and 9, with only the parameter's default changed in a copy under ``build/depth/``, to find the depth nearest 24,000 cells.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - cells
     - of them buffers
     - area (um2, macros included)
   * - 7
     - 22,575
     - 2,531
     - 5,646.1
   * - 8
     - 24,031
     - 2,706
     - 5,783.1
   * - 9
     - 25,632
     - 2,869
     - 5,966.2

Each count includes the nine SRAM macros. Depth 8 lies 31 cells from 24,000, so the planned depth stands and the throughput budget is 16,384 cycles. Without its buffers the engine at depth 8 has 21,325 cells.

Commands: ``make oct_engine-synth`` for depth 8, and ``make oct_engine-synth OCT_ENGINE_SYNTH_BUILD=build/depth/qN/out OCT_ENGINE_RTL="..."`` on the copies for 7 and 9. The counts are the ``cells`` line of each ``reports/1_synth_stat.txt``.
