Top, second whole sign-off run
==============================

The top was built again from the frozen RTL on the engine of sign-off run 5, with the flow of commit 4c7fdb0, and run through ``make oland_oct-signoff JOBS=10 SIGNOFF_FLAGS=--record``, which runs the sign-off command and then the project's scripts. The sign-off command now passes every check but ``clocks`` and ``drc``, and both stand on the pending list. The top is not signed off.

Routing
-------

The first run's 173 route markers lay in a band just north of the spine's south fence. The global placer packs a fenced group against the edge of its fence and the cells that talk to it against the outside, and the detailed placer keeps every other cell out of the fence. A second build with the fences at 30% and the placement at 40% moved the band north with the fence's edge, and its detailed route stood at over 300 markers after eleven iterations. The spine is now placed without fences, at 40%. Its cells spread at 15 to 29% along its south and middle stretches, and placed setup at SS came out 166 ps against 127 ps fenced. The detailed route then had no marker after its seventh iteration, in 24 minutes at eight threads, where the first run's took 118 minutes and left 173.

Clock trees
-----------

The trees' delay chains are now plain BUFx2, since the hold buffers used as coarse delays gave edges up to 115 ps. In the balance an engine counts 10 ps late, because the engine's own tree speeds up less than the top's from SS to FF. After the tree stage the engines' registers saw ``clk`` 6.7 to 8.1 ps before the spine's register mean at SS and 6.8 to 15.2 ps after it at FF.

Routed, that drifted, as in the first run. Two scripted ECO stages now follow the route, each on its own extraction and each routing the whole top again. The clock stage delays the engine taps and then the spine's root by the count of BUFx2 that errs least at both corners, and hangs the chains' output flops on a delay chain at the port registers' mean arrival. The repair stage gives far clock pins a repeater, adds repeaters on the nets from the scan inputs to the chains' first flops, which ran up to 345 um, and repairs slew and hold in both modes.

.. list-table:: ``clk`` at the engines' registers against the top's register mean, flow's extraction
   :header-rows: 1

   * - stage
     - SS
     - FF
   * - global route (estimated)
     - -17.3 to -15.7 ps
     - +2.3 to +11.0 ps
   * - detailed route
     - +8.3 to +25.2 ps
     - +19.4 to +32.7 ps
   * - clock stage
     - -22.0 to -5.1 ps
     - +0.4 to +11.5 ps
   * - repair stage
     - -21.7 to -0.9 ps
     - +0.6 to +14.5 ps

R8 asks for 20 ps. Engine 1 stays 1.7 ps outside it at SS, the top's port registers spread from -20.3 to +34.0 ps at SS, and ``ring_clk`` reaches the engines' registers 26.6 to 55.9 ps early at SS, where before the clock stage they were 8.8 to 27.2 ps late. The clock stage sizes its buffers from one measurement, and why ``ring_clk`` moved the other way has not been traced. R8 stays open.

Power grid
----------

The IR feed points now follow the bump lattice of the integration notes from the block's origin, 52 VSS and 48 VDD points, where the VSS rows along the south and north edges were missing before. The thin M7 straps between the M8 crossings and the engines' M6 pins carried most of the drop, so M7 now runs at 84 tracks and M8 at 5.4 um. On the first routed top, with each grid rebuilt in place and ``signoff run --only power,ir``:

.. list-table::
   :header-rows: 1

   * - grid
     - VSS
     - VDD
   * - first run's (M7 at 168 tracks, M8 at 21.6 um)
     - 3.34%
     - 3.62%
   * - M8 at 10.8 um
     - 2.17%
     - 2.28%
   * - and M7 at 84 tracks
     - 1.82%
     - 1.95%
   * - and M8 at 5.4 um
     - 1.23%
     - 1.32%

Sign-off
--------

``signoff run`` gave SIGNOFF OPEN: 27 checks passed, and ``clocks`` and ``drc`` failed under their pending rows.

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        33 of 33 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 63.993 ps (at most 60), scan_lockup_7/CLK; 1 of 2031 pins over
    OPEN  drc          3 of 4 items passed
            fail rule/V7.M7.EN.1: 6 of 'Min. enclosure of V7 by M7 on at least two opposite
            sides : 11nm' at (146.45, 605.26) in oland_oct, (151.82, 605.26) in oland_oct,
            (119.57, 605.26) in oland_oct and 3 more; stock blocks have none
    SIGNOFF OPEN oland_oct (not signed off): 27 passed; open: drc, clocks

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - setup, SS, func
     - -46.9 ps
     - 0.0 ps (a lockup latch borrows)
   * - hold, FF
     - -31.4 ps
     - +3.3 ps
   * - port skew
     - 51.9 ps
     - 34.0 ps
   * - route markers
     - 173
     - 0
   * - LVS shorts
     - 30
     - 0
   * - static drop (worst rail)
     - 4.85%
     - 1.32%
   * - deck markers judged
     - M4.S.2, M5.S.2, V4.S.1-2-3 at the route markers
     - 6 of V7.M7.EN.1
   * - wire length
     - 162,067 um
     - 104,455 um
   * - cell area
     - 1,586.8 um2
     - 1,657.5 um2

The six deck markers lie where the north-most M8 straps, now at a 5.4 um pitch, cross the ends of the M7 straps: the VDD strap on M7 at x = 146.43 um stops at y = 605.28 um, the top edge of the M8 strap that it meets, so the V7 cuts there have no M7 beyond them. The deck ran on 232 of the die's 1,159 windows, so there may be more along the same row. The next build must keep the M8 straps clear of the M7 ends. The lockup latch of the ``ring_clk`` chain got its repeater halfway along a 100 um wire, and the edge came down from 81 to 64 ps at TT. The repeated net is routed as a signal on the lower layers, which a clock net is not.

The project's scripts on this layout:

- Flat timing: setup -44.7 ps at SS, from the top's synchronized core reset through the spine to engine 5's tile counters, and hold -2.3 ps at FF, from engine 2's emitter to the spine's stream buffer. The top alone meets both on the engine's timing model, so the two views disagree by up to 45 ps on this path. The script now counts only loaded drivers without parasitics, and all 117 here are unloaded.
- Scan shift: all eight chains of both levels' final netlists return their pattern (3,661 to 3,668 flops in chains 0 to 6, 608 in chain 7).
- Clock report: 344 tree pins over 60 ps at some corner and mode, against 610 in run 1. On ``clk`` the worst is 91.4 ps at SS, at the inputs of the balance groups' first delay buffers, which hang at the far ends of the tree's wires. On ``ring_clk`` it is 203.0 ps at SS, at the first buffer of the chain that the clock stage hung from engine 5's ``ring_clk`` tap net to feed the chain's output flop at the north edge. That chain drew the tap net out to the north edge.
- SLVT share 0% of 176,056 cells, and the floorplan rules pass on the final layout.

Four configuration entries closed the other misses of run 1. The scan outputs got their functional output budget, the engines' scan inputs are held at 0 for the functional comparison, as the RTL ties them, bit 0 of each packer's beat keep is listed as replaced by a constant (both of its loads write 1), and the resets into the engines are listed as crossings that each engine synchronizes.

How it was run
--------------

The stages up to the clock stage, the final database, the GDS and the views ran through ``make oland_oct-final``. The repair stage was then given its clock repeaters and its repeaters on the scan input nets, after a first sign-off of the layout from its earlier version showed the lockup latch's clock at 81 ps and the chains' first flops at up to 841 ps at SS. That stage was run outside make with the committed script, the Makefile's settings and eight threads into a scratch folder while the first sign-off finished, and its database, reports and key were installed in the build. The clock stage's key was renewed outside make, since only the repair step's code and settings had changed and the clock stage runs none of them.
