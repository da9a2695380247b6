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
     - ``post_floorplan.tcl``, ``scan_exclude.tcl``
     - flops kept out of the chains, scan swap, with the constraints'
       exceptions read again afterwards
   * - macro placement
     - ``lanes.tcl``
     - places the lanes, north row R0, south row MX
   * - after macro placement
     - ``keepouts.tcl``
     - placement blockages over both lane rows, rows cut back to the columns
   * - power grid
     - ``pdn.tcl``
     - supplies, M8 and M9 straps, bump pins, core grid, lane connections
   * - before global placement
     - ``pre_global_place.tcl``, ``port_registers.tcl``, ``merge_stages.tcl``
     - decoder port registers held beside their pins, and each LLR merge
       stage's sequence registers in the spine below its own lanes
   * - after global placement
     - ``global_place.tcl``
     - scan stitch, the clamp strip of each south lane (``clamps.tcl``),
       then the scan enable and clamp enable trees (``fanout_trees.tcl``)
   * - after resizing
     - ``flow/common/place_repair.tcl``
     - setup repair at both corners, bounded to 3,000 iterations
   * - before each legalization
     - ``legalize.tcl``
     - gives the legalizer the range to move buffers out of a lane row
   * - clock tree
     - ``pre_cts.tcl``, ``post_cts.tcl``, ``clock_balance.tcl``,
       ``gate_skew.tcl``
     - clock wire model and lane clock pins taken off, then leaf balance,
       lanes joined at their insertion delay, clock gates whose enable misses
       clocked later, the constraints again and repair after the tree
   * - global route
     - ``pre_route.tcl``, ``spine_congestion.tcl``
     - layer capacities, then the count of nets across the spine's middle

Floorplan
---------

The die is derived from the lane's outline, which the flow reads from the
lane's LEF, so that a change of the lane moves the whole plan with it. With the
lane's present outline (164.16 x 252.72 um):

.. list-table::
   :header-rows: 1

   * - part
     - width or height
     - note
   * - west column
     - 20 um
     - front-end ports, FIFOs and the tone distributor's head
   * - lanes and channels
     - 4 x 164.16 + 3 x 10 = 686.64 um
     - channels of 10 um, below the specification's 12 um
   * - east column
     - 20 um
     - decoder ports and the a-priori queue
   * - die width
     - 726.64 um
     -
   * - edge strips
     - 2 x 4.05 um
     - beyond the lane rows, kept free of cells
   * - lane rows
     - 2 x 252.72 um
     -
   * - spine
     - 32.4 um
     - 120 rows, derived below
   * - die height
     - 545.94 um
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
The RTL has 425 in run 12 (*Top placement, clock tree and routing*), because
the LLR merge is one 66-bit chain from column to column and the soft-symbol
data is one bus for all lanes, which needs 17.1 um. We keep the planned
32.4 um: it leaves room for about 800 nets, and the spine also holds most of
the top's cells, which fill 16.5% of the columns and spine before timing
repair. The floorplan check holds the spine to at least 24 um, the height that
the plan's wire count needs.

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
       ``rst_n``, ``scan_en`` and ``pwr_*`` at the spine; ``scan_in`` and
       then ``fe_smp_*`` below it
   * - east
     - ``dec_apriori_*``, ``dec_restart`` and ``dec_restart_ack`` above the
       spine; ``dec_llr_*`` and ``scan_out`` below it

The scan enable and the scan inputs stand next to the spine because their
loads are spread over the whole die, while each front-end group feeds its own
FIFO in the west column.

Constraints
-----------

The flow reads ``constraints/det_top.sdc``: the functional constraints with
``scan_en`` left free, so that hold repair also covers the shift paths between
flops. Freed, ``scan_en`` would be a single-cycle path at 943 ps from the west
edge to scan enables up to 700 um away, which no mode has: sign-off holds it
at 0 in ``func`` and ``south_off`` and times it against the 10 ns shift clock
in ``shift``. The flow bounds it as the shift mode does, 5 ns from the port
with the outside share counted. It also limits every net to 24 loads.

In ``func`` and ``south_off`` the chains do not shift, so setup is not checked
from the ``scan_in`` ports or to the ``scan_out`` ports (hold is). Those paths
run from the west edge to the lanes' scan pins, and from the lanes' chain ends
(through their clamps for the south row) to the east edge, up to 700 um in one
cycle with half the period outside. With repeaters on the flow's wire model at
about 0.8 ps a micron, they need 550 ps against about 200. The shift mode
times them at 10 ns.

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
     - 0.544 um, a pair every 2.7 um, picking up each lane's M6 pins
     - VDD_SW and VSS over the south lanes, VDD and VSS elsewhere
   * - M8
     - 2.0 um, twelve to a bump pitch (4.17 um), alternating with VSS
     - VDD above the spine's south edge; below it VDD_SW over the south row
       and VDD over the columns; VSS everywhere
   * - M9
     - 2.0 um under each bump column, every 25 um, and one VDD strap along the
       core's edge in each column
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
rules. The M8 and M9 straps are 2.0 um wide, the most that the rules allow on
either layer.

The lane grids' halos are given in the lane's own frame, where the pin edge
is the bottom edge and faces the spine, so both rows take the same halo. On the
spine side the halo ends half a row inside the placement halo. With the halo
on the placement halo's edge, the rail of the spine's outermost row got no via
and dropped 19.9% (top run 15, *Top static IR drop*). The columns' south halves
lie under the south row's bumps, none of which is VDD, so each column has its
own VDD strap on M9 along the core's edge, fed from the north row over M8.

Each bump is a pin of its rail on M9, the size of a 16 um pad, on the strap
beneath it: 70 bumps for VDD, 70 for VDD_SW and 165 for VSS on the present
die. Sign-off feeds each rail over these pins, which are its block pins on the
top layer, so the drop is read as from pads and not from points. The sign-off
configuration has no ``[power]`` sources table at present. Each lane counts
with the power of its own sign-off run on the same GDS, which ``make signoff``
runs before the top's.
``flow/det_top/power_sources.tcl`` writes one from the bump pins of a database
with its grid, a row of feed points 2 um apart along each pad's strap, should
explicit feed points be needed; it must be run again whenever the die
changes::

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

Scan
----

The top has three chains on ``clk`` and one on ``clk_fe``, swapped and
stitched by the shared scripts. Two kinds of flop are kept out of the chains
by ``scan_exclude.tcl``, which finds them in the netlist after the floorplan
and hands their exact names to the swap:

- the clamp enable registers, one a south lane
  (``g_south[4..7].clamp_enable``), found by tracing the enable input of every
  south lane's clamp back through inverters and buffers. As scan flops they
  would toggle the clamps while the chains shift and corrupt the 16 chains of
  the south row. As plain flops they keep loading ``pwr_south_iso``, which is
  low in shift, so the clamps stay open;
- the first stage of every synchronizer (``*.u_sync_*.meta*``, as the
  constraints find the synchronizer inputs), 17 flops, so that no chain
  passes through or ends on a flop that may be metastable.

The flow stops unless each south lane's clamps have one enable register of
their own.
After stitching, ``scan_outputs.tcl`` gives each scan output a buffer beside
its pin, since the last flop of a chain also feeds logic and sign-off's
electrical check flagged ``scan_out[0]`` and ``scan_out[1]`` without one (top
run 14). The top's own four chains end on flops that may hold an unknown after
power-up, so their outputs first pass an AND gate with ``scan_en``, and the
buffer follows the gate, because a gate at the pin does not count as a port
buffer (top run 22).

Placement
---------

Global placement is timing driven but not routability driven. The placer's
congestion estimate spreads each net over its bounding box, which for a net
between a column and an east lane covers lane rows whose M1 to M6 are blocked.
It counted 19% of the tiles as overflowing where global route finds none, and
inflated cells for an hour without converging, so congestion is left to the
global router.

The decoder ports keep 330 ps inside the block, so each must be registered
beside its pin. Left to itself the placer pulled some of those registers far
inland by their other loads (``dec_restart`` 530 um from its pin, 236 ps
short). Before global placement, ``port_registers.tcl`` therefore puts the
cells from each ``dec_*`` port to its first registers, and those registers
(214 cells), on the east ends of the rows nearest the pin and holds them there,
so that the placer arranges the rest around them.

The LLR merge has one stage a column, and each stage's unit sequence registers
(``remaining``, ``unit``, ``row``, ``granted``, ``token``) load the tone count
at a pass start. The placer pulled the sequence registers of all four stages
to the west, next to the configuration, so that column 3's ``row`` reached its
``granted`` through about 1,000 um of wire in one cycle (*Top placement, clock
tree and routing*, run 11). ``merge_stages.tcl`` therefore puts each stage's
sequence registers (65 flops) in the spine's middle row below its lanes'
``llr_valid`` pin and holds them there, so that the comparators gather around
them. Both groups are released for repair and legalization right after global
placement. After ``repair_design``, setup is repaired at both corners, bounded
to 3,000 iterations, as in the lane.

Test and clamp enable trees
---------------------------

``scan_en`` reaches about 7,200 pins (every scan flop, clock gate and lane)
and the clamp enables 73 clamps each along the south row. Repair buffers such nets
as one chain of buffers, which gave ``scan_en`` about 1.1 ns of insertion, so
``fanout_trees.tcl`` builds each a tree after global placement. The buffers
already on the net are taken out, the loads are cut into compact groups of at
most 24 (``FANOUT_TREE_GROUP``) by splitting at the median of the longer side,
a ``BUFx4f`` drives each group from its centre, and the buffers are grouped
again until the driver has at most 24 loads. A buffer whose group centre falls
in a lane row is moved into the spine. Each clamp's own enable inverter is
moved next to its clamp in the strip, and each lane's clamp enable register
and its inverter to the west end of that lane's clamps, at their mean height.
The path from ``pwr_south_iso`` on the west edge to the register has only the
port's half period, less the derates on the two clock paths, while the tree
below the register has a whole cycle to reach the clamps and the registers
behind them. At the centre of lane 7's clamps, 663 um from the pin, the
register missed setup by 81 ps on top run 24's global route. Repair then adds
repeaters on the long upper branches and sizes the buffers.

Clock tree
----------

Left to itself, the tree builder put the lanes and the 74 clock gates on a
branch of their own, balanced against the lanes' insertion delay by a chain of
about 300 delay buffers, and the registers on another. The top's registers
came out at 1,032 to 1,226 ps at SS, mostly apart from each other by two long
branches, and hold repair stopped at 9,761 buffers (RSZ-0060). The top's tree
is therefore built in three steps:

- ``pre_cts.tcl`` takes the eight lane clock pins off the clock, and the tree
  is built for the top's registers and clock gates alone, with clock wires
  estimated on M5. Its leaves then spread over about 170 ps, latest at the
  decoder port registers on the east edge.
- ``clock_balance.tcl`` puts a chain of ``BUFx2`` in front of the driver of
  every leaf net that is early, counting 30 ps a buffer, in rounds until no
  leaf is a buffer short of the latest (about 1,600 buffers, leaves within
  about 40 ps of each other for ``clk`` and 30 ps for ``clk_fe``).
- Each lane's clock pin then joins the net of the ungated tree whose
  arrival, plus the wire to the lane at an estimated 0.5 ps a micron, puts
  the lane's registers level with the top's, and the long joins get
  repeaters. A lane's registers are clocked between the minimum and maximum
  clock tree path of its view (287 and 636 ps at SS in the views of the
  present lane's tree), so the middle is taken. The leaf balance chains are
  not joined: a lane's wire on one of their small buffers made that buffer,
  and its registers, up to 95 ps late. The estimate is still short for the
  long joins near the root: in run 12 the lanes' registers came out 32 to
  145 ps after the top's mean.

Views of a placed lane time its registers from an ideal clock
(``LANE_TREE_BUILT=0``, which ``flow/flow.mk`` sets from the stage the views
came from, and which may be given with ``LANE_VIEWS``). They serve placement
only. Their ``clk`` pin carries the lane's whole clock net (3,073 fF at SS in
the views of the lane's global placement, against 20 fF with its tree), which
no join can drive: the lane pins arrived 1 to 12 ns late. The tree is
therefore built on views from a lane with its tree, by running the tree
stage alone on the placed database (``make top-step-cts LANE_VIEWS=...``),
since new views are newer than every result and ``top-cts`` would start again
from synthesis.

After that, the constraints are read again with ``clock_tree_built`` set, so
that port budgets count from the mean clock arrival. A clock gate is clocked a
branch earlier than its registers, and the enable of the decoder output gate
comes from ``dec_llr_ready`` with 330 ps inside the block, which left it 130 ps
short. ``gate_skew.tcl`` clocks every gate whose enable misses setup later, by
a chain of buffers in front of its clock pin, as far as the paths that its
registers launch allow with 20 ps to spare. Each buffer delays the gate's
registers by about 25 ps at SS and 11 ps at FF, and so takes that much hold
from every path into them, scan paths included. Unbounded, the shifts left
hold misses of up to 254 ps that repair could not mend in run 12, so a shift
may leave at most 30 ps of hold debt at FF on those paths. With the bound,
hold after repair came to -101 ps at FF in run 13, against -156 ps, and the
registers behind clock gates are still the worst. Setup and hold are
then repaired at both corners, with up to 60% more buffers than instances
allowed, because about 5,700 shift and port paths need hold buffers (the
stock fifth stopped at 10,040, RSZ-0060). Total slack is worked on the worst
tenth of the failing endpoints only, after the tree and at global route: over
all of them, setup repair ran at 20 iterations a minute on the soft-symbol
maker's stall fanout.

The lane joins, up to and including the tree net that each lane joins, keep no
non-default rule. With the tree's double spacing, the wire at lane 0's clock
pin, on the edge of the lane's blockage, overflowed one gcell 200 times, and
the global router took 20 minutes to give up the rule. In run 10 five such
nets still had the rule, and global route spent 28 minutes on extra
iterations before it dropped it (GRT-0273).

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
above its lane, whose enables come from that lane's own clamp enable register
(``g_south[l].clamp_enable``) through buffers and inverters only, and those
four registers and every synchronizer first stage are plain flops, not scan
flops. It also traces the top's scan chains 0 to 3 from
``scan_in`` to ``scan_out`` through the SI pins, and each lane's four chains
from their ports to the lane and back, through the clamps for the south row.
It prints ``FLOORPLAN CHECK PASSED`` or each failure, and exits with
1 on a failure::

    DB=build/det_top/results/asap7/det_top/base/3_place.odb \
      openroad -exit -no_init scripts/check_top_floorplan.tcl

``make top-check`` runs it on the final database of ``TOP_VARIANT`` (or on
``TOP_CHECK_ODB``), and ``make signoff`` runs it after the project's own
checks.

``flow/det_top/clock_slack.tcl`` reports the worst and total negative setup
and hold slack of each clock at each corner on a placed or globally routed
database, for the run records.
