Top placement and global route
==============================

These runs took ``det_top`` through floorplan, power grid, placement, clock
tree and global route, to test the top's flow and to show whether the spine
carries its wires (design review R5). The lane had no views yet, so the top
read stand-ins. Runs 1 and 2 used a box LEF of 110.16 x 180.36 um with the
lane's ports on its south edge and its supply pins on M6. Runs 3 and 4 used the LEF
that the lane's own abstract script writes from the lane's first global
placement (110.592 x 181.44 um, the real pins), with the same stand-in Liberty
views in every run: a 300 ps setup and 280 ps clock-to-output on every port
and a 250 ps clock tree path. Every figure below rests on those views and is
an estimate. The stand-ins are not part of the repository.

The top's RTL was taken as it landed, from about 05:40 to 07:05 UTC. In runs 2
to 4 its
``det_clamp`` was replaced by a version that instantiates the kit's AND2 and
OR2 gates, for the reason given under run 1.

Run 1: clamps merged by synthesis
---------------------------------

The first placement of the actual RTL failed the floorplan check on 280 of
the 292 clamps::

    FAIL u_lane7/llr_data[62] drives AO32x1_ASAP7_75t_R _56960_, not a two-input clamp gate
    FAIL u_lane7/llr_data[63] drives AO32x1_ASAP7_75t_R _56958_, not a two-input clamp gate
    lanes 8, spine 32.400 um, clamps 12
    FLOORPLAN CHECK FAILED (280)

``det_clamp`` is written as ``d & ~clamp`` and ``d | clamp``. Flat synthesis
merges each of these into the LLR merge's multiplexers (AO32, AO221) and the
idle AND tree, so most lane outputs reach a gate that is not a clamp and that
has other inputs besides the enable. When the south row is off, such a gate
sees a floating input. The fix belongs in the RTL: the wrapper must
instantiate the kit's gate (AND2 with the inverted enable, OR2 for ``idle``),
as ``det_clock_gate`` does for the ICG. Runs 2 to 4 used such a wrapper.

Run 2: exceptions emptied by the scan swap
------------------------------------------

With scan, the flow stopped in macro placement, reading the constraints that
the floorplan step had written::

    [ERROR STA-0560] set_false_path -from missing value.
    Error: 2_1_floorplan.sdc, 1228 STA-0560

The scan swap rebuilds every flop under its own name. The exceptions on the
front-end FIFO entries and on the synchronizer inputs lost their flops and were
written with empty ends. ``post_floorplan.tcl`` now drops every exception while
its flops still exist and reads the constraints again after the swap; the eight
exceptions then bind to the scan flops.

Run 2 then placed, and the floorplan check failed on two clamps::

    FAIL u_lane6/idle drives BUFx2_ASAP7_75t_R place8936, not a two-input clamp gate
    FAIL u_lane7/idle drives BUFx2_ASAP7_75t_R place8935, not a two-input clamp gate

Timing-driven global placement had pulled the ``idle`` clamps toward their
loads and buffered the wire from the lane, before the clamp strip existed. A
buffer there floats with the lane. ``clamps.tcl`` now takes such buffers out
and moves every clamp next to its lane pin before timing repair.

Run 2 went on through the clock tree and global route, with timing repair left
out to get the congestion figures sooner. An earlier run also showed that the
legalizer cannot place a repair buffer dropped over a lane row (DPL-0036 on a
wire repeater 90 um from the spine), which ``legalize.tcl`` settles.

Run 3, with both fixes and the lane's real outline and pins, passed the
floorplan check::

    lanes 8, spine 32.400 um, clamps 292
    FLOORPLAN CHECK PASSED

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - clamps that are a two-input gate in their strip
     - 12 of 292
     - 290 of 292 (run 2), 292 (runs 3 and 4)
   * - exceptions read back after the scan swap
     - stops (STA-0560)
     - 8 of 8
   * - buffers legalized out of the lane rows
     - stops (DPL-0036)
     - all

Figures of run 3
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 512.4 x 403.4 um
   * - cells after synthesis
     - 31,139
   * - placed cells (no taps)
     - 33,971, of which 6,817 flops and clock gates
   * - placed cell area
     - 4,894 um2, 17.1% of the top's rows (columns and spine)
   * - scan chains
     - 1,764 flops on each of chains 0 to 2 (``clk``), 1,445 on chain 3
       (``clk_fe``)
   * - global route overflow
     - 0 on every layer
   * - nets across the spine's middle
     - 371 (M2 156, M4 196, M6 19)

Global route had no overflow anywhere (run 2 alike, with 337 nets across the
middle). At the spine's middle the router used 156 of 839 M2 tracks, 196 of
675 M4 tracks and 19 of 506 M6 tracks::

    M2             1433449        170803           11.92%             0 /  0 /  0
    M4             1331546        156070           11.72%             0 /  0 /  0
    M6              869206         38478            4.43%             0 /  0 /  0
    Total          7469867        541133            7.24%             0 /  0 /  0

The plan counted about 590 nets there. The RTL has fewer, because the LLR
merge is a chain of one 66-bit link from column to column and the soft-symbol
data is one bus for all lanes. At 24.8 nets a micron (*Top implementation
flow*) the 371 nets need 15.0 um, so the 32.4 um spine has wide margin for
wires. The congestion map is hottest in the west half of the spine, where the front-end FIFO heads, the distributor and the
start of the work links sit: M2 there is close to full under the dense cells,
and M4 carries the links in streaks. M5 to M7 are nearly empty.

.. list-table:: Setup slack by clock (run 3)
   :header-rows: 1

   * - corner
     - clock
     - placed WNS (ps)
     - placed TNS (ps)
     - failing
     - global route WNS (ps)
     - global route TNS (ps)
   * - slow
     - ``clk``
     - -1,194
     - -2,571,817
     - 6,104
     - -1,297
     - -3,181,921
   * - slow
     - ``clk_fe``
     - -981
     - -1,324,771
     - 1,452
     - -1,556
     - -1,982,917
   * - fast
     - ``clk``
     - -411
     - -434,996
     - 3,284
     - -455
     - -680,582
   * - fast
     - ``clk_fe``
     - -801
     - -1,075,609
     - 1,451
     - -1,148
     - -1,514,007

The placed figures are with ideal clocks, the global-route figures with the
built tree and no repair after it. Hold at global route, before any hold
repair, is -111 ps at SS and -100 ps at FF on ``clk`` (870 and 1,626
endpoints) and -24 and -27 ps on ``clk_fe``. They are far from closure, from two causes
outside the floorplan:

- ``clk``: the soft-symbol maker's axis arithmetic (``det_soft_axis``) is one
  stage of about 2,040 ps at SS, a chain of about 20 adder cells from
  ``last_gain`` to ``full_mean``. It needs pipelining.
- ``clk_fe``: the flow's constraints free ``scan_en``, which is an input on
  ``clk``, so its path to the scan enable of every ``clk_fe`` flop is timed
  between the two asynchronous clocks at their closest edges (2 ps apart).
  Every ``clk_fe`` endpoint fails that way. The flow's constraints need a
  bound of their own for ``scan_en`` into ``clk_fe``.

After the clock tree, the lanes' clock pins are reached at 472 to 523 ps at
SS, and the top's ``clk`` flops at 469 to 819 ps, 747 ps on average, so the
lane pins lead by about the stand-in's 250 ps clock tree path, as intended. The
spread of 350 ps among the top's own flops comes from the gated branches and
is the next work on the tree.

A first static drop estimate was made on the run 3 grid with 50 mW assumed for
each lane and no top cells (PSM with its default sources): 3.65% on VDD,
3.43% on VDD_SW and 4.50% on VSS, against the top's 1.9%. Halving the M7
pitch to 5.4 um lowered VDD to 3.19% and VSS to 3.82%, so ``pdn.tcl`` now uses
that pitch. The lane is one current sink in this model and its power is a
guess, so the figures only rank the options. The drop at sign-off, with the
lanes' own power and the bumps as pad-sized sources, has not been run.

Run 4: the final scripts
------------------------

Run 4 repeated run 3 with the scripts as they now stand (M7 straps every
5.4 um among them) and the RTL of about 07:05 UTC. It passed the floorplan check and global route had no overflow.
``runs/det_top_place.png`` is its congestion map over the placed top.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 29,877
   * - placed cells (no taps)
     - 32,214, of which 6,817 flops and clock gates
   * - placed cell area
     - 4,745 um2, 16.5% of the top's rows
   * - nets across the spine's middle
     - 391 (M2 178, M4 165, M6 48)
   * - global route overflow
     - 0 on every layer

.. list-table:: Slack by clock (run 4)
   :header-rows: 1

   * - corner
     - clock
     - placed setup WNS / TNS (ps)
     - global route setup WNS / TNS (ps)
     - global route hold WNS / TNS (ps)
   * - slow
     - ``clk``
     - -1,396 / -3,595,425
     - -1,488 / -4,324,102
     - -135 / -31,063
   * - slow
     - ``clk_fe``
     - -982 / -1,371,058
     - -1,579 / -2,057,844
     - -25 / -4,729
   * - fast
     - ``clk``
     - -522 / -912,657
     - -529 / -1,238,750
     - -119 / -45,612
   * - fast
     - ``clk_fe``
     - -787 / -1,104,520
     - -1,157 / -1,551,649
     - -39 / -11,589

Run 4 was then given to the detailed router, still without timing repair, to
see whether the spine and the grid route. It had not finished when this record
was written. The violations fell from 10,846 after the first pass to 1,334
after the second and 956 after the third, every one on M1 to M5 under the dense
cells in the spine (spacing, end-of-line and shorts on M2 and M3 mostly). None
was on M6 to M9 or on the vias of the grid (V6 to V8), so the grid's cut pitches
hold so far. The wire length was 306 mm, 88 mm of it on M2, 88 on M3 and 91 on
M4.

The floorplan check was also run on databases spoiled on purpose, and failed
on each: a south lane turned R0 and a north lane moved 4 um east (orientation,
row, stacking and a 14 um channel), and one SI pin and one lane scan input cut
in run 4's placement::

    FAIL top chain 0 breaks after 1557 flops
    FAIL scan_in[30] does not reach u_lane6/scan_in[2]
    FLOORPLAN CHECK FAILED (2)

Run 5: the lane's own views
---------------------------

Run 5 (``TOP_VARIANT=real``) read views written by ``make lane-abstract`` from
lane run 4's placed database (*Lane synthesis and placement*): a LEF of the
real outline, 164.16 x 267.84 um, and Liberty views whose clock path is that of
an unbuilt tree, so every figure across the lane boundary is an estimate. The
die follows from the LEF and came out at 726.64 x 576.18 um::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 726.640 576.180 ) um

The floorplan check passed (eight lanes, 32.4 um spine, 292 clamps, top chains
of 1,900, 1,900, 1,901 and 1,445 flops). Placed setup slack, ideal clocks::

    slack slow  setup clk     WNS  -1426.8 ps  TNS -3124713.0 ps  failing 7203
    slack slow  setup clk_fe  WNS   -256.6 ps  TNS     -256.6 ps  failing 1
    slack fast  setup clk     WNS   -397.3 ps  TNS  -600654.1 ps  failing 4416

The bound on ``scan_en`` into ``clk_fe`` (in the flow's constraints) took the
``clk_fe`` miss from -982 ps to a single endpoint, a scan output fed by a
synchronizer's first stage, which the scan exclusions still have to remove.
The ``clk`` miss is one path family, the soft-symbol maker's axis arithmetic::

    Startpoint: u_soft_router.u_soft_maker.g_axis[0].u_axis.last_gain[1]$_DFFE_PP_
    Endpoint: u_soft_router.u_soft_maker.g_axis[0].u_axis.split_high[21]$_DFFE_PP_
                  2310.5   data arrival time
                  -1426.8   slack (VIOLATED)

Alone, the same RTL keeps at least +154 ps in every stage (*Demapper and
soft-symbol maker area*). The difference is the top's synthesis settings: the
stock adder map and ABC's area script turn the adders into ripple chains. The
top now synthesizes as the lane does (no adder map, the delay-driven ABC
script at 943 ps).

Run 6: the lane's synthesis settings
------------------------------------

Run 6 (``TOP_VARIANT=real2``) repeated run 5 with the top synthesized as the
lane is (34,213 cells). The soft-symbol maker's adders no longer appear among
the worst paths, and the floorplan check passes again. The worst setup paths,
placed, now all start at test controls whose fanout placement has not yet
buffered: ``scan_en``, which the flow's constraints leave free, into every scan
enable, and ``u_power_ctrl.iso`` through the south lanes' scan-output clamps::

    slack slow  setup clk     WNS  -1579.5 ps  TNS -3241405.1 ps  failing 7410
    slack slow  setup clk_fe  WNS   -266.6 ps  TNS     -266.6 ps  failing 1

    u_chan_fifo.capture_data[199]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  959.38 1612.26 -652.88 (VIOLATED)
    u_lane7/scan_in[3] (det_lane)         696.10 1571.98 -875.88 (VIOLATED)

The functional modes hold ``scan_en`` by case analysis, so these paths are the
shift and flow view only; they need a buffered ``scan_en`` tree and the clamp
enable kept out of the scan chains, which is the next work at the top.

Not run or not checked
----------------------

- Timing repair after the clock tree and after global route; a finished
  detailed route, and everything after it.
- A top run on lane views from a routed lane.
- Sign-off IR drop. The grid passed ``check_power_grid`` on all three nets
  (every shape connected); the estimate above is all that ran.
- ``signoff run --early`` on the placed top.
