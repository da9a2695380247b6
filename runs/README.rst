Runs
====

Each row is one run that decided something. Times are at SS (0.63 V, 100 C)
with 5% OCV and 3% setup uncertainty unless the record says otherwise, and hold
is at FF. Every figure that rests on the fakeram typical view or on stand-in
lane views is an estimate, as its record says. Blank cells were not measured.

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 9 9 9 8 6 23

   * - run (record)
     - level
     - stage reached
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells, area
   * - lane run 1 (*Lane synthesis and placement*)
     - lane
     - placed
     - -665.7
     - -6,553
     - -11.6 (before the tree)
     - 89 (placer estimate)
     - not run
     - 208,022 cells, 25,142 um²
   * - lane run 3 (*Lane synthesis and placement*)
     - lane
     - placed
     - -131.9
     - -241
     - -11.3 (before the tree)
     -
     - not run
     - 143,908 cells, 19,274 um²
   * - lane run 4 (*Lane synthesis and placement*)
     - lane
     - placed
     - -7.9
     - -0.125
     - -9.4 (before the tree)
     -
     - not run
     - 105,106 cells, 15,303 um²
   * - lane tree (*Lane clock tree*)
     - lane
     - clock tree
     - -741.8 (not repaired)
     -
     - -37.8
     -
     - not run
     - 227,633 cells, 27,187 um²
   * - lane run 3 tree (*Lane clock tree*)
     - lane
     - clock tree
     - -290.2 (not repaired)
     - -477
     - +9.7
     -
     - not run
     - 20,693 um² (10,660 hold buffers)
   * - lane run 4 tree (*Lane clock tree*)
     - lane
     - clock tree, repaired
     - -37.5
     - -1.35
     - +8.9
     -
     - not run
     - 118,394 cells, 16,758 um² (4,943 hold buffers)
   * - lane route 1 (*Lane routing*)
     - lane
     - global route; detailed route stopped (DRT-0255 at the LLR RAM pins)
     -
     -
     -
     - 0
     - not reached
     -
   * - lane route 2 (*Lane routing*)
     - lane
     - half the first detailed-route pass, stopped by hand
     -
     -
     -
     - 0
     - not reached
     -
   * - top run 6 (*Top placement and global route*)
     - top
     - placed, lane's own views
     - -1,579.5 (``clk``, from ``scan_en`` and iso fanout)
     - -3,241
     -
     -
     - not run
     - 34,213 cells at synthesis
   * - top run 5 (*Top placement and global route*)
     - top
     - placed, lane's own views
     - -1,426.8 (``clk``), -256.6 (``clk_fe``)
     - -3,125
     -
     -
     - not run
     - 31,802 cells at synthesis, die 726.64 x 576.18 um
   * - top run 4 (*Top placement and global route*)
     - top
     - global route
     - -1,488 (``clk``)
     - -4,324
     - -135
     - 0
     - 956 after three detailed-route passes (stopped)
     - 32,214 cells, 4,745 um²
   * - top run 3 (*Top placement and global route*)
     - top
     - global route
     - -1,297 (``clk``)
     - -3,182
     - -111
     - 0
     - not run
     - 33,971 cells, 4,894 um²
   * - solver area pass (*Solver synthesis*)
     - solver
     - global placement
     - -32 (result packing)
     -
     -
     -
     - not run
     - 77,471 cells
   * - demapper area cut (*Demapper and soft-symbol maker area*)
     - units
     - synthesis
     - +94 and +8
     -
     -
     -
     - not run
     - 11,223 and 12,665 cells
   * - lane mutants (*Lane mutants: the bench on the Yosys view*)
     - lane
     - function
     -
     -
     -
     -
     -
     - 27 of 30 caught, 18 of 20 in control

The pictures are ``det_lane_place.png`` (the placed lane) and
``det_top_place.png`` (the placed top on stand-in lane views).
