Top implementation flow
=======================

The top (``det_top``) places the eight hardened lanes in two rows around a
horizontal spine and fills the spine and two side columns with its own logic.
We build it with OpenROAD-flow-scripts on the ASAP7 platform, with our own
settings in ``flow/det_top/config.mk`` and our own hook scripts for the lane
rows, the pins, the keep-outs, the power grid and bumps, the clamps, the clock
tree and global routing. The scan swap and stitch scripts are shared with the
lane (``flow/common``). Every stage is a make target of ``flow/flow.mk`` run
from the project's root (``top-synth`` to ``top-final``), and writes under
``build/det_top``. The top reads the lane views that ``lane-abstract`` writes:
``det_lane.lef`` and one Liberty file a corner.

.. list-table::
   :header-rows: 1

   * - hook
     - script
     - what it does
   * - after floorplan
     - ``post_floorplan.tcl``
     - scan swap, with the constraints' exceptions read again afterwards
   * - macro placement
     - ``lanes.tcl``
     - places the lanes, north row R0, south row MX
   * - after macro placement
     - ``keepouts.tcl``
     - placement blockages over both lane rows, rows cut back to the columns
   * - power grid
     - ``pdn.tcl``
     - supplies, M8 and M9 straps, bump pins, core grid, lane connections
   * - after global placement
     - ``global_place.tcl``
     - scan stitch, then the clamp strip of each south lane (``clamps.tcl``)
   * - before each legalization
     - ``legalize.tcl``
     - gives the legalizer the range to move buffers out of a lane row
   * - clock tree
     - ``pre_cts.tcl``, ``post_cts.tcl``
     - clock wire model, then the constraints again and repair after the tree
   * - global route
     - ``pre_route.tcl``, ``spine_congestion.tcl``
     - layer capacities, then the count of nets across the spine's middle

Floorplan
---------

The die is derived from the lane's outline, which the flow reads from the
lane's LEF, so that a change of the lane moves the whole plan with it. With the
outline of the lane's floorplan (110.592 x 181.44 um):

.. list-table::
   :header-rows: 1

   * - part
     - width or height
     - note
   * - west column
     - 20 um
     - front-end ports, FIFOs and the tone distributor's head
   * - lanes and channels
     - 4 x 110.592 + 3 x 10 = 472.4 um
     - channels of 10 um, below the specification's 12 um
   * - east column
     - 20 um
     - decoder ports and the a-priori queue
   * - die width
     - 512.4 um
     -
   * - edge strips
     - 2 x 4.05 um
     - beyond the lane rows, kept free of cells
   * - lane rows
     - 2 x 181.44 um
     -
   * - spine
     - 32.4 um
     - 120 rows, derived below
   * - die height
     - 403.4 um
     -

The north row (``u_lane0`` to ``u_lane3``, west to east) is placed R0 and the
south row (``u_lane4`` to ``u_lane7``) MX, so that every lane's pins, which are
all on its south edge, face the spine. ``place_macro`` puts the mirrored copies
on the routing tracks. Lane ``l`` of the north row stands exactly above lane
``l + 4``.

The top's cells may use the two columns and the spine only. Both lane rows,
channels and edge strips included, get a placement blockage, and their rows
are cut back to the columns, so that no tap lands there either. The south row
is on VDD_SW, so a top cell there would sit on the wrong supply. Resizing and
the clock tree can still drop a buffer over a lane row, up to 90 um from the
spine, which is beyond the legalizer's default reach of 27 um. Every
legalization after global placement is therefore given a reach of 200 by
120 um.

Spine height
~~~~~~~~~~~~

M7 runs north to south and the lanes own M1 to M6 over their outlines, so every
east-west wire of the top runs in the spine. We size the spine on M4 and M6
alone and leave M2 to the cells' own wiring:

- M4 has 20.8 tracks a micron and M6 15.6, 36.4 together.
- The core grid's M6 straps (two of 0.288 um every 10.8 um) take about 1.0
  track a micron, which leaves 35.4.
- At 70% use, a micron of spine carries 24.8 nets.

The nets that cross the spine's middle are counted after global route by
``spine_congestion.tcl``. The plan's estimate of about 590 nets needs 23.8 um.
The RTL has 391 in the latest run (*Top placement and global route*), because
the LLR merge is one 66-bit chain from column to column and the soft-symbol
data is one bus for all lanes, which needs 15.8 um. We keep the planned 32.4 um: it leaves room for
about 800 nets, and the spine also holds most of the top's cells, which fill
16.5% of the columns and spine before timing repair. The floorplan check holds
the spine to at least 24 um, the height that the plan's wire count needs.

Pins
----

Every port is on M4 on the die's west or east edge, centred on the spine, so
that the logic behind each group sits in the spine's end and its column.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, north to south
   * - west
     - ``fe_chan_*`` above the spine; ``clk_fe``, ``rst_fe_n``, ``clk``,
       ``rst_n`` and ``pwr_*`` at the spine; ``fe_smp_*``, ``scan_en`` and
       ``scan_in`` below it
   * - east
     - ``dec_apriori_*``, ``dec_restart`` and ``dec_restart_ack`` above the
       spine; ``dec_llr_*`` and ``scan_out`` below it

Power grid
----------

VDD feeds the top and lanes 0 to 3, VDD_SW lanes 4 to 7, and VSS is shared. The
south lanes' supply pins are joined to VDD_SW by a global connection by
instance, and VDD_SW is the secondary supply of the core domain.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - nets
   * - M1, M2
     - rails along the rows of the columns and the spine
     - VDD, VSS
   * - M5, M6
     - 0.12 um every 5.4 um, 0.288 um every 10.8 um
     - VDD, VSS
   * - M7
     - 0.544 um, a pair every 5.4 um, picking up each lane's M6 pins
     - VDD_SW and VSS over the south lanes, VDD and VSS elsewhere
   * - M8
     - 1.6 um every 12.5 um, alternating with VSS
     - VDD above the spine's south edge; below it VDD_SW over the south row
       and VDD over the columns; VSS everywhere
   * - M9
     - 1.6 um under each bump column, every 25 um
     - VDD and VSS over the north row and spine, VDD_SW and VSS over the south
       row

Each rail has its own bump array on a 50 um pitch. VSS bumps stand on the
die's centre lines and the supply bumps half a pitch away in both directions,
so the arrays are offset by half a pitch and every M9 strap lies under one
column of its own rail's bumps. The VSS straps run the whole height, which
joins the ground of both halves in metal. The M8 and M9 straps are drawn by the
script at those positions, and ``pdngen`` adds the vias down to M7 as an
existing grid. Vias between M6 and M7 use a cut pitch of 0.08 um and those
between M8 and M9 0.114 um, because the default arrays break the via spacing
rules.

Each bump is a pin of its rail on M9, the size of a 16 um pad, on the strap
beneath it: 40 bumps for VDD, 40 for VDD_SW and 77 for VSS. The sign-off
configuration reads them as pad-sized sources, a row of feed points 2 um apart
along each pad's strap. ``flow/det_top/power_sources.tcl`` writes that
``[power]`` table from the bump pins of a database with its grid, and is run
again whenever the die changes::

    DB=build/det_top/results/asap7/det_top/base/2_floorplan.odb \
      OUT=flow/det_top/power_sources.toml \
      openroad -exit -no_init flow/det_top/power_sources.tcl

Clamps
------

Each output of a south lane must drive exactly one two-input gate, its clamp,
whose other input is the clamp enable. A clamp written as logic does not
survive flat synthesis, which merges it into the gates around it, so the
clamp wrapper must instantiate the kit's gate.

After global placement the clamps of each south lane are put in a group whose
region is the 3.24 um strip of the spine above that lane, each clamp is moved
next to its lane pin, and the legalizer finds it a site in the strip. The strip
is made only then, because global placement mishandles such a small region
(negative utilization, divergence). Timing-driven placement may already have
buffered the wire to a clamp that it had pulled away, and such buffers are
taken out, since they would float with the lane. The flow stops if a south lane
output then drives anything other than one cell. Detailed placement
improvement is left out, because it moves clamps out of their strip.

Clock tree
----------

The tree is built with the lanes' clock pins as sinks. The tree builder reads
each lane's insertion delay from the clock tree path of its Liberty view and
balances the lane pins against the top's flops with it. Clock wires are
estimated on M5. After the tree, the constraints are read again with
``clock_tree_built`` set, so that port budgets count from the mean clock
arrival, and setup and hold are repaired at both corners.

Routing
-------

Signals route on M2 to M7 and the clock on M4 to M7. The global router keeps a
quarter of every layer's capacity for the detailed router. After global route,
``spine_congestion.tcl`` writes ``5_spine_crossing.rpt`` with the nets that
cross the spine's middle on each horizontal layer against the tracks there.
Any overflow stops global routing.

Checks
------

``scripts/check_top_floorplan.tcl`` holds a placed database to the plan: eight
lanes in their rows and orientations, each north lane above its south lane,
channels of at most 12 um, a spine of at least 24 um, every lane pin on the
edge that faces the spine, every port on its planned edge, no top cell in a
lane row, and one two-input clamp for each south lane output in the strip
above its lane, whose enables all come from one driver through buffers and
inverters only. It also traces the top's scan chains 0 to 3 from
``scan_in`` to ``scan_out`` through the SI pins, and each lane's four chains
from their ports to the lane and back, through the clamps for the south row.
It prints ``FLOORPLAN CHECK PASSED`` or each failure, and exits with
1 on a failure::

    DB=build/det_top/results/asap7/det_top/base/3_place.odb \
      openroad -exit -no_init scripts/check_top_floorplan.tcl

``flow/det_top/clock_slack.tcl`` reports the worst and total negative setup
and hold slack of each clock at each corner on a placed or globally routed
database, for the run records.
