Lane implementation flow
========================

The lane (``det_lane``) is hardened once and placed eight times by the top. We build it with
OpenROAD-flow-scripts on the ASAP7 platform, with our own settings in ``flow/det_lane/config.mk`` and our
own hook scripts for the pins, the macros, the keep-outs, the power grid, scan and the clock tree. Scripts
shared with the top are in ``flow/common``. Every stage is a make target of ``flow/flow.mk``, run from the
project's root, and writes under ``build/det_lane``.

.. list-table::
   :header-rows: 1

   * - target
     - stage
     - database
   * - ``lane-synth``
     - synthesis at SS
     - ``1_synth.odb``, netlist ``1_2_yosys.v``
   * - ``lane-floorplan``
     - outline, pins, macros, keep-outs, taps, power grid, scan flops
     - ``2_floorplan.odb``
   * - ``lane-place``
     - global placement, scan stitching, repair, legalization
     - ``3_place.odb``
   * - ``lane-cts``
     - clock tree, then setup and hold repair
     - ``4_cts.odb``
   * - ``lane-route``
     - global and detailed routing
     - ``5_route.odb``
   * - ``lane-final``
     - threshold-flavour repair on extracted parasitics, fill, extraction, GDS
     - ``6_final.odb``, ``6_final.gds``
   * - ``lane-abstract``
     - LEF and one Liberty view a corner (SS, FF, TT) for the top
     - ``build/det_lane/abstract``

Threads are pinned (``LANE_CPUS``, eight by default), so that a run repeats exactly. The databases of the
default run are in ``build/det_lane/results/asap7/det_lane/base``, and ``LANE_VARIANT`` names another.

Constraints
-----------

Each mode has its own SDC in ``constraints``, in ps and fF as the ASAP7 libraries are.

.. list-table::
   :header-rows: 1

   * - mode
     - lane
     - top
     - held by case analysis
   * - ``func``
     - ``det_lane_func.sdc``
     - ``det_top_func.sdc``
     - ``scan_en`` = 0
   * - ``south_off``
     - ``det_lane_func.sdc``
     - ``det_top_south_off.sdc``
     - ``scan_en`` = 0, ``pwr_south_iso`` = 1
   * - ``shift``
     - ``det_lane_shift.sdc``
     - ``det_top_shift.sdc``
     - ``scan_en`` = 1

A lane keeps its functional constraints with the south row off, since a north lane runs and a south lane
is unpowered. Both levels take 3% of the period as setup uncertainty (300 ps in the shift mode) and 8 ps for
hold, with 5% derates early and late. The fakeram macros have a typical view only, so their cell delays are
derated by 10%.

Port delays count from the registers' mean clock arrival (``at_mean_arrival``), so the flow reads the SDC
again once the tree is built. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF, 10 fF on
the decoder outputs. The budgets outside the block are:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside
   * - every lane port
     - ``clk``
     - 60% (566 ps), so 40% is left inside the lane
   * - ``fe_*``
     - ``clk_fe``
     - 45% (458 ps)
   * - ``dec_*``
     - ``clk``
     - 65% (613 ps)
   * - ``pwr_*``
     - ``clk``
     - 50% (472 ps)
   * - ``scan_*``
     - the chain's clock (chain 3 on ``clk_fe``)
     - 50% (the lane keeps its 60%)

In the shift mode both clock ports carry 10 ns shift clocks, and every port keeps its percentage of that
period.

At the top, the two reset pins and the crossings between ``clk_fe`` and ``clk`` are bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk`` period, with ``set_false_path -hold``. These cover
the inputs of every two-flop synchronizer (Gray pointers, status bits and resets) and the paths from the
front-end FIFO entries to their head registers. No clock group or whole-clock false path is used.

The flow itself reads ``det_lane_flow.sdc`` and ``det_top.sdc``, which are the functional constraints with
``scan_en`` left free. Shift paths between neighbouring flops then get hold repair like any other path. The
lane's flow constraints also give the scan enable tree the whole period, since the enable settles over many
shift cycles.

Floorplan
---------

The outline follows from the synthesized lane. We count the standard cells as they will stand after scan
insertion and placement, add the taps and the macros, and size the core for 52% utilization. The RTL
changed in size while the flow was brought up (184,466, then 180,632, then 133,226, then 107,259, then
96,077 cells at synthesis), so the outline is one line of the settings (``DIE_AREA``, ``CORE_AREA``) and
is derived again whenever the lane's area moves by more than a few percent. The figures below are for the
RTL of the solver's second area pass (commit ``95ac30c``); the scan and repair factors are the ones
measured on run 3.

.. list-table::
   :header-rows: 1

   * - item
     - area (um²)
   * - standard cells at synthesis (96,077 cells, 16,221 flops)
     - 12,918
   * - at the floorplan, after the scan swap (+3.1%)
     - 13,318
   * - taps and end caps
     - +140
   * - buffers and resizing of timing-driven placement and repair (11%, measured on run 3)
     - +1,465
   * - macros (2 x 33.25 x 46.8, 4 x 16.72 x 42.0)
     - 5,921
   * - total, as placed
     - 20,844
   * - core at 52%
     - 40,085

We keep the lane tall, as the Floorplan section of the specification has it, because the LLR RAM column
alone is 168 um high and needs a strip below it for the output registers. The core is 162.0 x 250.56 um
(40,591 um²) inside a 1.08 um margin, so the die is 164.16 x 252.72 um and the lane should place at about
51.4%. The width is 95 times 1.728 um, a common multiple of the site (0.054 um) and of the M5 and M7
pitches, and the height is 29 times 8.64 um, a common multiple of the row (0.27 um) and of the M4 and M6
pitches, so that mirrored copies stay on track at the top. Runs 1 to 4 used the outline derived for
107,259 cells, 164.16 x 267.84 um. In the new outline the CI's global placement of commit ``da3dd17``
reads 49.9%, before the repair buffers that the table counts.

Note that the specification's Floorplan section estimated 27,000 cells for a lane, in 110 x 180 um.
Synthesis gives about 3.6 times as many cells, so the lane, and with it the top's die, is about 2.1 times
that area.

Macros and keep-outs (``macros.tcl``, ``keepouts.tcl``):

- The two ``fakeram7_64x256`` channel RAMs are stacked against the west edge, turned MY so that their pins
  face east into the logic, and centred on the lane's height, next to the covariance builder that reads them.
- The four ``fakeram_256x64`` LLR RAMs are stacked against the east edge, unturned (pins west), from 21.6 um
  above the south edge. The strip below them holds the LLR output registers next to their pins.
- No pin edge faces another macro or the lane's side, and every macro is flush with the core, so no channel
  is left in which logic could be trapped.
- Stacked RAMs stand four M4 tracks (0.192 um) apart. Each RAM has a read-data pin on its lower edge, and
  a wire leaving it on M4 passes the top corner of the RAM below. Abutted, every seam kept one M4 spacing
  marker through the whole detailed route (lane run 10).
- Each macro has a 2.16 um (x) by 1.08 um (y) halo. The tap step cuts the rows there, and a hard placement
  blockage over the same ring keeps global placement out too.
- Each fakeram input needs about 50 ps of hold at every corner. A soft blockage over a 6 um strip beside
  each pin edge keeps global placement out, so that hold repair finds free sites next to the pins. A
  partial (density) blockage does not serve here, because the detailed placer treats it as hard.

Pins (``pins.tcl``) are all on the south edge, which faces the spine, on M5 tracks. The work and soft-symbol
links, ``scan_in``, ``scan_en``, ``rst_n`` and ``clk`` are west of the centre, with ``clk`` nearest to it.
The LLR link (``llr_ready`` included), ``idle`` and ``scan_out`` are east of it. The order is fixed by name
and bit, so a port added to the lane without a place stops the floorplan.

The power grid (``pdn.tcl``) has M1 and M2 rails along the rows, M5 and M6 straps on a 5.4 um pitch, and
the M6 straps as the lane's supply pins, which the top reaches from its M7 straps. The fakeram supply bars
on M4 are tied to the M5 straps that cross them. Signals route on M2 to M6.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - ``CORNER``
     - ``WC``
     - the clock is met at SS (0.63 V, 100 C)
   * - ``ASAP7_USE_VT``
     - ``LVT RVT SLVT``
     - LVT first, so flops and clock buffers are LVT, and SLVT only where ABC needs it
   * - ``ADDER_MAP_FILE``, ``SYNTH_ARGS``
     - empty, ``-noabc``
     - the stock adder cells and Yosys' own ABC pass give slow multipliers at this clock
   * - ``ABC_AREA``
     - 0
     - the delay script
   * - ``DONT_USE_CELLS``
     - platform list and ``DFFHQx4``
     - ``DFFHQx4`` has no scan twin, and make passes the list because the platform overwrites it
   * - ``SYNTH_MEMORY_MAX_BITS``
     - 65536
     - the reciprocal seed and the MAC schedule are constant tables, inferred as ROMs
   * - ``REMOVE_ABC_BUFFERS``
     - 1
     - the floorplan removes ABC's buffers instead of sizing gates without placement
   * - ``SYNTH_CANONICALIZE_TCL``
     - ``register_arrays.tcl``
     - arrays of registers become flops word by word before synthesis, which would otherwise widen an
       array written at once into one word and name every flop after the first word
   * - ``-nofsm`` in ``SYNTH_ARGS``
     - set
     - state machines keep their encoding and their register names

``det_clock_gate`` is read for synthesis from ``flow/common/det_clock_gate.v``, which instantiates
``ICGx1_ASAP7_75t_R`` with ``SE`` on ``scan_en``. The list of RTL files comes from the design's own
description (``designs/det_lane.json``), with that file in place of the wrapper.

Scan
----

After the floorplan, ``flow/common/scan_swap.tcl`` rebuilds every ``DFFHQN`` and ``DFFLQN`` flop as the
``SDFH`` or ``SDFL`` flop of the same drive and Vt, with ``SE`` on ``scan_en``. The kit's scan flops have
``QN`` only, as the flops that synthesis maps to, so every chain inverts at each stage. After global
placement, ``flow/common/scan_stitch.tcl`` stitches by location: the scan flops of each clock are cut into
bands by height, one a chain, and each band is walked in 5 um columns from west to east, alternately up and
down. Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``, and the tie cell that held ``scan_out[k]``
low in the RTL is removed. ``SCAN_CHAINS`` pairs clocks with chain counts (``clk 4`` for the lane), and
``SCAN_EXCLUDE`` keeps instances out of the chains, for example synchronizer stages at the top.

Placement
---------

Global placement is timing driven and routability driven, at a target density of 0.56. At 0.62 the densest
10 um bin held 1,815 pins, at 0.56 it holds 1,617 (trial ``r8``, *Lane routing*). Every cell is padded by
one site on either side in global placement and in legalization, which leaves the router room to reach
pins on M1 and M2 and cut the first detailed-route pass's markers by 15% and its time by half (lane run
10). Placement, the tree and
global routing depend on the thread count, so they run on three pinned threads, as lane run 9 did, and the
detailed router, which repeats exactly at any count, on twelve. Buffers that it keeps, and every later insertion,
are joined to the supply nets at once. After ``repair_design``, setup is repaired on the globally placed
netlist at both corners (``place_repair.tcl``), and the detailed placer then legalizes it. Repair is bounded
to 3,000 iterations (``PLACE_REPAIR_ITERATIONS``, about 7 minutes at this size), so that a netlist that
misses by more than sizing and buffering can recover stops with its paths reported. The repair aims at a
setup margin of 40 ps (``PLACE_SETUP_MARGIN``), because the tree then costs most lane paths 20 to 40 ps
through the derate on the clock paths and the spread between branches. On run 5's placement the margin
took the failing endpoints after the tree from 1,842 to 1,288 and TNS from -36.1 to -21.4 ns, for 0.1%
more area (*Lane clock tree*). Each placed database
gets a summary in ``reports/.../3_place_summary.rpt``: worst slack and TNS, the worst endpoint at each
corner, the cell count and area, and the Vt shares. The stock metrics are skipped, since they take minutes a
stage at this size.

Clock tree
----------

Before the tree is built, the clock wires are estimated on M5 instead of the platform's 51 ohm/um, and the
fakeram clock pins are taken off the clock net, because the tree builder would give them a tree of their
own, clocked well before the registers. Once the tree is built, each macro clock pin joins the ungated leaf
net whose driver is nearest to it, among the nets that clock flops directly.

The tree builder treats the lane's 208 clock gates as sinks of a tree of their own and counts the latency of each
gate's branch as the gate's insertion delay, so on average the gated flops are clocked with the free ones.
That tree shares only the clock port with the register tree, though, so on a path between a free and a
gated flop no part of the clock paths is common and the 5% derate costs about 42 ps at SS. ``gate_tree.tcl``
therefore moves every gate, after the macros, onto a small tree that starts where the register trunk
first splits (``clknet_0_clk_regs``, about 200 ps from the port). The trunk is then common to every path,
and reconvergence pessimism removal gives its derate back. The trunk is followed from the port while
exactly one buffer below a net leads to free flops and no flop hangs on the net, so that a repeater ahead
of the split, or the root of the gates' old tree beside it, does not end it. With the RAMs apart at their
seams (trial ``b13``) the port drives such a repeater, whose net also carries the old gate tree, and an
earlier rule stopped there and hung the gates about 230 ps before the free flops. The new tree has three
levels:

- eight region buffers (BUFx12f) on the split net, one at the centre of each eighth of the gates (two
  columns at the median x, four rows at the quartiles of y),
- one group buffer for at most eight gates of a region that lie within 20 um and within one 10 ps bin of
  latency,
- the gates.

The ten gates with the longest latencies (the channel, sample, soft and third gates of the slots, the
channel store's gate and the output gate, 142 to 204 ps) hang straight on the trunk or on a region net,
whichever arrival suits them. The old gate tree is removed. Each group buffer is then set in turn to BUFx2
(RVT), BUFx3, BUFx4, BUFx6f and BUFx12f, with the parasitics estimated again at each step, and keeps the size
that brings the mean arrival of its gated flops closest to the free flops' mean. A group that is still more
than 12 ps early at the weakest size gets a BUFx2 (RVT) in front of its buffer, and the sizes are chosen
again. Every step estimates the whole lane's parasitics (about 35 s), so the hook takes about 12 minutes.

On the placed lane of run 5, the stock tree clocks the free flops at 426 to 463 ps (mean 439) and the gated
flops at 402 to 462 ps (mean 441). After the hook, the free flops are at 427 to 464 ps (mean 437) and the
gated flops at 421 to 460 ps (mean 441), and the mean of every gated branch lies between 15 ps before and
17 ps after the free flops' mean. Setup repair after the tree then ends at -138.6 ps and -26.1 ns, where it ended at
-143.4 ps and -95.8 ns on the stock tree, and hold repair adds 11,104 buffers (*Lane clock tree*).

The scan chains are stitched by location before the tree exists, so neighbours on a chain often hang on
different clock branches, and their direct ``QN`` to ``SI`` connections fail hold. ``scan_restitch.tcl``
stitches each chain again once the tree is built, with the same flops and ends, so that the flops of one
clock leaf net follow each other, the leaves taken in the order in which the old chain reached them. On
the placed lane of run 5 with the gate tree, this takes the hold misses before repair from 4,764 to 1,357,
and those on scan inputs from 3,557 to 271, and over a whole tree stage the hold buffers from 11,104 to
6,839 (lane run 6, *Lane clock tree*). When a chain's port moves to the new last flop, the net that it
leaves is renamed, since a net left under the port's name would be the port in the written netlist and
would short the old last flop's loads to the new one; and a repeater that also drives logic keeps its
input. Lane run 10, restitched before this rule, failed equivalence on five registers.

``SKIP_CTS_REPAIR_TIMING`` is set, and ``post_cts.tcl`` sets ``::clock_tree_built``, reads the SDC again
(port budgets now count from the mean arrival), and repairs setup and then hold, at SS and FF together.
The hold margin is 10 ps, since hold inside a lane reads 4 to 6 ps worse in flat timing than alone. Setup
repair is bounded by ``CTS_REPAIR_ITERATIONS``, and 0 leaves it out, for a netlist whose misses are in the
RTL. Note that an iteration after the tree costs far more than one at placement.

Routing and repair after routing
--------------------------------

The global router weighs layer resistance (``ENABLE_RESISTANCE_AWARE``), and design and timing are repaired
on its parasitics before the detailed route. Placement estimates cannot see the detours that the router
takes beside the channel RAMs' pin edge, and one such net, mostly on M2 and M3, cost lane run 10 about
880 ps (-634 ps on the global route's parasitics, -8.9 ps with both settings in trial ``b12``).

The lane's global route keeps 55% of M2 and 50% of M3 for the detailed router and 15% of M4 to M6
(``LANE_LAYER_ADJUSTMENTS``, set in ``flow/det_lane/global_route.tcl``), in place of the platform's
25% on every layer. The placer still reads the platform's figure from the floorplan, so placement is
unchanged. In lane run 15 this moved a quarter of the M2 demand and a fifth of the M3 demand onto M4 and
M5, for 4% more wire, and the detailed route's second pass ended with a fifth fewer markers. The pass
took as long as before (1 h 48 min on twelve threads), so the setting does not shorten the route by
itself. The same hook takes the tree's double-spaced rule off every gated clock net and keeps it on the
ungated trunk from the clock port. The tree builder gives the rule to the root of each gated tree, 416
nets on lane run 14's tree, and after run 15's second pass a quarter of the markers were on such nets,
most in the solver's register files. With both settings lane run 16's detailed route, on run 14's tree,
ended without violations after seven passes in 1 h 24 min, where runs 14 and 15 had not finished three
passes in over three hours.

The last
misses are repaired on the routed database, by ``route_eco.tcl`` in ``flow/common``, which the fill stage
sources before it places fill.
It extracts the wires with the platform's OpenRCX rules in a session of its own (extraction drops the
router's patches from the database it reads), reads the result at SS and FF, and swaps cells
between threshold flavours: cells on paths that miss setup go to SLVT, and cells on paths within 5 ps of
a hold miss go to RVT where their setup slack keeps 20 ps. A cell that drives a clock net keeps its
flavour, since a swap there moves the clock of every register behind it, which no check of the swap's
own path sees (50 clock cells among lane run 16's first 846 setup swaps took hold from -12.4 to
-17.9 ps). An ASAP7 cell's flavours share their pins and
obstructions, so no wire moves and the extraction stays valid. Each kind of repair runs at most five
rounds (``ROUTE_ECO_ROUNDS``), and setup swaps stop once SLVT cells reach 28% of the logic cells, under
the specification's 32%. A swap hands the nets of the cell to the global router's estimate, whose detours
are far slower than the routed wires, so the extracted parasitics are read again after every round. Without
that, lane run 10's repair read its own result as -1,170.3 ps where sign-off found -263 ps, and on the same
database with the parasitics read again it ends at -262.8 ps (trial ``b10e``). A round that leaves the
worst setup slack lower than before, or a hold round that does not improve hold, is undone.

Slews, port buffers and weak clock drivers need new cells, which ``route_repair.tcl`` adds before the
swaps where ``ROUTE_REPAIR`` is set. Lane run 11 had 138 pins over the slew limit at SS once extracted,
on long wires whose slew is nearly the same at every corner, and global route had repaired them on
estimated wires. The repair reads the extracted wires at SS against a lowered limit
(``ROUTE_REPAIR_MAX_SLEW``, 300 ps against the sign-off limit of 320 ps), so that a net just under the
limit is not left to the next change of wires, and puts a ``BUFx4f`` halfway between the driver and the
failing loads of each such net. Every switching port whose net is not a single buffer gets a buffer beside
its pin, since sign-off wants one between the port and the logic (the scan stitch wires the lane's scan
ports straight to the chain ends). Where ``ROUTE_REPAIR_CLOCK_SLEW`` is set, a clock net whose slowest
register or macro clock pin is over it at SS gets the next stronger buffer as its driver, for up to three
rounds with the parasitics read again after each. The lane sets it to 62 ps, since on its clock pins the
slew at SS is 1.06 to 1.52 times the slew at TT, where sign-off's limit is 60 ps. Where ``ROUTE_REPAIR_PORT_SKEW`` is set
(the top), a register that captures from an input port and misses setup gets BUFx2 stages in front of its
clock pin, as far as 25 ps past the input delay's reference register, the 20 ps kept on the paths that it
launches and 5 ps of hold at FF allow. On top run 23's routed database with placement estimates this
gave one stage each to lane 7's and lane 6's clamp enable registers (-142.1 to -131.1 ps and -80.4 to
-73.9 ps) and to the power controller's idle register. Where ``ROUTE_REPAIR_HOLD_MARGIN`` is set (the
lane 10 ps, the top 5 ps), every endpoint under that hold slack at any corner gets a chain of BUFx2 cells
in front of its pin, one for each 12 ps missing, as long as its setup slack at SS keeps a guard with
30 ps counted for each cell. The guard is ``ROUTE_REPAIR_HOLD_GUARD`` where set (the top, 5 ps) and
``ROUTE_ECO_SETUP_GUARD`` (20 ps) otherwise. The top's decoder port registers missed hold by up to
9.8 ps with 38 to 44 ps of setup slack on top run 24's routed database, which the 20 ps guard left
without a chain. A flop's output into the next flop's scan input has no cell to swap, and such hops between
register files on different gated clocks made 60 of the 67 hold misses of lane run 16's first repair. The
margin is above the swaps' 5 ps because setup swaps that come later can speed up a launching flop. The new and
resized cells are then legalized among the placed cells. In the top (``ROUTE_REPAIR_LOCK``) every other
placed cell is locked meanwhile, so that only the repair's own cells move. In the lane the legalizer may
move placed cells to make room, and every cell that it moves is counted as touched. The wires of all
touched nets are set aside, and the global and detailed routers connect them again incrementally. The
swaps then read parasitics extracted from the repaired database.

An earlier attempt at resizing after routing had the global router's callbacks crash unless
``global_route -start_incremental`` had run, and its detailed route rerouted untouched nets and stopped on
broken connectivity. Removing the touched nets' wires before the incremental routes avoids both.
The incremental detailed route can stop on a pin without an access point (DRT-1231), also on a cell
that the repair neither added nor moved. The error that reaches the script names no pin, so the repair
reads the pins from what the step's log gained during that route. The wires of every net on an old cell
named are set aside as well, a new cell named is given a free site on either side and legalized again,
and the route runs again, at most three times. If it still
stops, or names only nets that are already set aside, the whole repair is taken back (connections, new cells and nets, swapped masters, moved cells, and
the wires that were set aside, which the stopped router has not changed) with warning FLW-0947, and the
stage goes on with the routed database as it was, so that the flavour swaps, fill and sign-off follow.
What the repair would have mended then shows in sign-off. Any other router error ends the stage. A hold
miss that would take more than four BUFx2 stages (about 48 ps at FF) is left alone with warning
FLW-0946, since it comes from the constraints or the views rather than the wires.

The lane's detailed route is the flow's longest step. Its first pass takes 1 hour 28 minutes on twelve
threads and about 37 GB, and leaves about 50,000 violations, mostly end-of-line and spacing on M2 and M3
between cell pins (lane runs 5 to 7, *Lane routing*). Only one lane route fits in the machine's memory at a
time, and the top's route (13 GB) does not fit beside it. Less global-route capacity on M2 and M3
overflowed (trial ``g1``).

Lane views
----------

``lane-abstract`` writes ``det_lane.lef`` and ``det_lane_slow.lib``, ``det_lane_fast.lib`` and
``det_lane_typical.lib`` (the typical view serves the top's power runs) from the latest database (final, clock tree or
placed, in that order). Each corner is written in a session of its own, and
from the functional SDC without port drivers (``::timing_views``), because ``write_timing_model`` would
count the driver into every arc. Views from a database before routing are estimates, and views from the
placed database have an ideal clock.

Checks in CI
------------

``lane-ci-place`` runs the lane through global placement (variant ``ci``) and reads each mode's SDC on the
placed database (``flow/det_lane/ci_checks.tcl``). It fails on a warning while an SDC is read (a name that
matches nothing), on an unconstrained endpoint or unclocked register in the functional mode, on a macro
outside the core, loose or overlapping, on a supply pin off its net, or on a grid that is not connected.
A missing or unfinished log fails too. Endpoints are not judged in the shift mode there, because OpenSTA
passes no clock edge through a clock gate whose test enable is held at 1. ``lane-ci-early`` runs the
sign-off tool's early checks on the same database in every mode.

At the present size the placement target takes about 35 minutes from a clean checkout (synthesis 8,
global placement 17, the checks 4) and the early run 8 minutes on three cores, which is more than CI's
aim of 20 minutes for everything.

``lane-ci-check`` runs ``scripts/check_lane_floorplan.tcl`` on that database with the flow settings. It holds
the lane to 52% utilization within 3 points, the macro orientations, edges and pin sides, the halos and
hold buffer strips, the pin sides, M2 to M6 for signals and M6 for supply pins, and four scan chains, each
from ``scan_in[k]`` to ``scan_out[k]``, that cover every scan flop.

``top-ci-early`` writes lane views from that placement, synthesizes the top on them and runs the sign-off
tool's early checks on the top's netlist. ``check-upf`` then reads ``upf/det_top.upf`` against the top's
synthesized database, so every name of the power intent is resolved at each landing.
