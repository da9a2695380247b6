Lane routing
============

These runs took the lane of run 4 (RTL of commit ``28a3a5a``, ``LANE_VARIANT=base``) from its repaired
clock tree (*Lane clock tree*) into routing. Figures rest on the fakeram typical view.

Route 1: global route without overflow, detailed route stopped at the LLR RAMs
-------------------------------------------------------------------------------

Global routing on M2 to M6 found no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              943359        334886           35.50%             0 /  0 /  0
    M3             1311125        631606           48.17%             0 /  0 /  0
    M4             1006414        155378           15.44%             0 /  0 /  0
    M5             1032563        228219           22.10%             0 /  0 /  0
    M6              713295          5653            0.79%             0 /  0 /  0
    Total          5006756       1355742           27.08%             0 /  0 /  0

Repair at global route then ran for 15 minutes and 650 passes with its worst path fixed on a clock gate
enable (-54 ps at global-route parasitics, against -37.5 ps after the tree) and was stopped. The flow now
skips that repair (``SKIP_INCREMENTAL_REPAIR``) and the routed lane is to be repaired on extracted
parasitics instead.

The detailed router stopped in its first pass, after 40 minutes, with 22 workers along the pin edge of
the four LLR RAMs (x = 143.64 to 147.63 um, at every height from 24 to 187 um)::

    [ERROR DRT-0255] Maze Route cannot find path of net u_llr_reorder.g_group\[0\].g_half\[0\].u_sram.read_data\[10\] in worker of routeBox ( 143640 23940 ) ( 147630 27930 ).
    Failed to find a path between pin u_llr_reorder.g_group\[0\].g_half\[0\].u_sram.u_ram/wd_in[7] and source aps:
    ( 519 738 4 ) (Idx) / ( 146364 43890 ) (coords)

Pin access had warned of every signal pin of those RAMs, and of none of the channel RAMs::

    [WARNING DRT-0418] Term u_llr_reorder.g_group\[0\].g_half\[0\].u_sram.u_ram/rd_out[0] has no pins on routing grid

The fakeram pins are 24 nm (``fakeram_256x64``) and 36 nm (``fakeram7_64x256``) tall on M4, whose tracks
are 48 nm apart from y = 12 nm, and every pin's centre lies 12 nm above a multiple of 48 nm in the
macro's own frame. The LLR RAMs stood at y = 22.68 um, 24 nm off that phase, so no M4 track passed
through any of their pins. The channel RAMs stood 6 nm off, so every pin still held a track.

A first guess, M5 straps over the pin edge, was tested by cutting them there on the globally routed
database (2 straps, 440 vias); pin access warned as before, and that run was stopped.

Fix: ``macros.tcl`` now moves each RAM column up to the next origin that puts the pins' centres on M4
tracks (at most 47 nm). On the floorplan this gives the LLR RAMs y = 22.704 um and the channel RAMs
y = 87.216 um.

Route 2: the LLR RAMs moved onto the track grid
-----------------------------------------------

To test the fix without placing the lane again, the four LLR RAMs were moved on the globally routed
database of route 1 by 24 nm up (and 23 nm west, which the fix does not do), with their 1,320 supply vias
to the M5 straps, and detailed routing was started again from there. Pin access then gave no DRT-0418
warning.

Route 1 had stopped between 20% and 30% of the first pass. Route 2 passed that point without an error and
was at 50% of the first pass (18,070 violations open, as is usual for the first pass) when it was stopped
after 45 minutes, to free the machine for other runs::

    Completing 30% with 18070 violations.
    Completing 50% with 18070 violations.
    elapsed time = 00:32:34, memory = 28380.66 (MB).

.. list-table::
   :header-rows: 1

   * - figure
     - route 1
     - route 2
   * - DRT-0418 warnings (pins off the routing grid)
     - 1,112, every LLR RAM signal pin twice
     - none
   * - first pass
     - stopped by DRT-0255 between 20% and 30%
     - past 50%, stopped by hand
   * - peak memory
     - 30.5 GB
     - 28.4 GB at 50%

Run 5: the RTL of the second area pass, placed, tree and route
----------------------------------------------------------------

Run 5 (``LANE_VARIANT=base``, RTL ``95ac30c``, flow of ``c91f278``) is the first run of the RTL with 212
clock gates in the outline of 164.16 x 252.72 um, with the macros on the M4 track grid from the floorplan
on, and eight pinned threads. Synthesis, floorplan and placement took 27 minutes, and the placed lane is
close to the clock::

    worst slack max -5.1
    tns max -98.4
    cells 94317, area 14235 um2 without taps and macros
      R     62306   66.1%
      L     23289   24.7%
      SL     8722    9.2%

The tree stage still used the gate-moving hook of *Lane clock tree*, written for the earlier RTL. With 212
gates it found too few register-tree nets at the arrival the gates needed and placed most of them 40 to
120 ps off, so the gated flops came out at 324 to 568 ps against 430 to 467 ps for the free flops::

    [INFO FLW-0913] Gated branches: 212 gates moved, 78 buffers removed; free flops 442.5 ps mean,
      429.9 to 466.6 ps, gated flops 480.7 ps mean, 324.0 to 568.1 ps.

Repair after the tree could not recover that spread (38 minutes)::

    worst slack max -203.1
    tns max -72987.5
    worst slack min -184.0
    [INFO RSZ-0032] Inserted 10950 hold buffers.
    cells 108222, area 15908 um2 without taps and macros

The run was routed all the same, to take a whole lane through routing, repair after routing, GDS and
sign-off for the first time. Global routing needed its extra iterations and ended without overflow::

    M2              877273        303909           34.64%             0 /  0 /  0
    M3             1226403        597765           48.74%             0 /  0 /  0
    M4              940464        165879           17.64%             0 /  0 /  0
    M5              970286        202277           20.85%             0 /  0 /  0
    M6              673647         31430            4.67%             0 /  0 /  0
    Total          4688073       1301260           27.76%             0 /  0 /  0

Pin access took 10 minutes. The first pass of the detailed route took 1 hour 57 minutes on eight threads
and peaked at 36.2 GB, and it left 34,379 violations, twice as many as route 2 had at half its first
pass::

    Completing 100% with 34379 violations.
    [INFO DRT-0267] cpu time = 14:59:40, elapsed time = 01:57:01, memory = 33636.18 (MB), peak = 36200.27 (MB)

The second pass counted 45,304 violations at 10%, eight minutes in. At that rate the route could not reach
fill and GDS within the machine time left for it, its tree does not close, and it held the memory that the
other runs needed, so it was stopped there. The route is to be taken up again from a tree that closes.
The hold buffers after this tree (10,950, most of them at the RAM pin edges where the fakeram inputs need
50 ps of hold) are a likely cause of the violation count, which the next route will show.

The stock tree without the hook (variant ``b6``, from the same placed database) clocks the gated flops with
the free ones on average (402 to 462 ps against 426 to 463 ps before repair), so the hook was removed from
the flow (``30849bb``). That tree is still far from closing: the tree builder puts the 212 gates on a
tree of their own from the clock port, beside the register tree, and since the two share no clock path,
the 5% derate costs about 42 ps on every path between a free and a gated flop. A typical path launches
from ``u_solver.u_sequencer.pass_two_mode`` at 443 ps and is captured by a register-file flop of a MAC cell
at 361 ps (early-derated), 87 ps short. After setup repair ``b6`` stood at -143 ps and -96 ns over 3,055
endpoints, with 10,655 endpoints left for hold repair, and it was stopped there.

.. list-table::
   :header-rows: 1

   * - after the tree, SS
     - run 5 (gate-moving hook)
     - ``b6`` (stock tree)
   * - gated flops, before repair
     - 324 to 568 ps
     - 402 to 462 ps
   * - free flops, before repair
     - 430 to 467 ps
     - 426 to 463 ps
   * - setup WNS / TNS after repair
     - -203.1 ps / -73.0 ns
     - -143.4 ps / -95.8 ns
   * - hold endpoints before hold repair
     - 10,083
     - 10,655
   * - worst setup endpoint
     - ``u_llr_reorder.g_entry[0].u_gate.u_icg/ENA``
     - the same

The worst endpoint of both is the enable of the LLR FIFO's clock gates. Its enable is ``pop ||
entry_push || !rst_n``, and both ``llr_ready`` and ``rst_n`` are lane inputs with 60% of the period spent
outside. ``rst_n`` then crosses its fanout tree of about 170 ps before it reaches the gate, which is
clocked about 150 ps before the flops. No tree fixes that path. The cure is in the RTL (a registered reset
inside the lane, and a gate enable that does not depend on ``llr_ready``), which is a change after the
freeze with this record as its reason.

Layer adjustment trial (``g1``)
-------------------------------

With the platform's flat adjustment of 0.25, the global route of ``b7`` put 83% of its demand on M2 and M3
(34% and 48% of their capacity) and left M4 to M6 at 5 to 21%, and the first detailed-route pass of run 5
ended with most of its violations on M2 and M3 between cell pins (10,974 end-of-line keep-outs and 3,534
shorts on M2). Trial ``g1`` routed ``b7``'s tree database again with 0.55 on M2, 0.45 on M3 and 0.15 on
M4 to M6, set before global routing, to move the long wires up. The derated M2 fell to 485,327 tracks
against ``b7``'s demand of about 300,000, and the router went into its extra iterations to remove overflow
and was still in them after 16. The lower layers' capacity is short near the cells, not over the lane as
a whole, so the trial was stopped and the flow keeps the flat 0.25.

Run 6: global route and a first detailed-route pass
----------------------------------------------------

Run 6 routed the tree of run 6 (*Lane clock tree*) with the flow's settings. Global routing needed two
rounds of extra iterations, took 41 minutes with pin access, and ended without overflow::

    M2              877275        322354           36.74%             0 /  0 /  0
    M3             1226403        641314           52.29%             0 /  0 /  0
    M4              940464        202078           21.49%             0 /  0 /  0
    M5              970286        227821           23.48%             0 /  0 /  0
    M6              673647         52472            7.79%             0 /  0 /  0
    Total          4688075       1446039           30.85%             0 /  0 /  0

The demand is 11% above ``b7``'s (1,446,039 against 1,305,415), although the run has 4,258 fewer cells.
The chains stitched by clock leaf run between leaf clusters, where chains by location ran between
neighbours, so the scan wires are longer.

At run 5's pace the detailed route would not converge within the machine time of one session, so run 6
took the detailed route to the end of its first pass only (``DETAILED_ROUTE_END_ITERATION=1``), without
antenna repair after it (``SKIP_ANTENNA_REPAIR_POST_DRT=1``), to reach repair after routing, fill, GDS and
a sign-off run on a whole lane. Pin access took 14 minutes, and the first pass 2 hours 19 minutes on
eight threads, at a peak of 36.4 GB, and left more violations than run 5's::

    [INFO DRT-0199]   Number of violations = 51281.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing      579      0   1177      0   3856      0   1075      0    955      0     56
    Short                0      1   3879    263   2260     63    991     82    593      2     32
    eolKeepOut           0      0  11556      0   3440      0   2924      0    750      0     21

The end-iteration setting of 1 counts inclusively, so the router went on into its second pass. That pass
had reached 10% after 9 minutes and had not reached 20% after 33, which put its end and the lane's GDS
past the session's machine time, so run 6 was stopped there, with no database written. The first pass
spends most of its time in a few stretches of the lane (three of its ten progress steps took 16, 31 and
39 minutes, the others 3 to 15), the same pattern as run 5.

.. list-table:: First detailed-route pass
   :header-rows: 1

   * - figure
     - run 5
     - run 6
   * - cells, hold buffers
     - 108,222, 10,950
     - 103,941, 6,839
   * - global-route demand
     - 1,301,260
     - 1,446,039
   * - wire after the first pass
     - 753 mm
     - 837 mm
   * - violations after the first pass (DRT-0199)
     - 45,304
     - 51,281
   * - time, peak memory
     - 1 h 57 min, 36.2 GB
     - 2 h 19 min, 36.4 GB

Fewer hold buffers did not make the route easier. The violation count followed the wire length, which the
scan wires between clock leaves raised by 11%.

Run 7: the whole lane to GDS on an unfinished route
---------------------------------------------------

Run 7 (``LANE_VARIANT=base``, RTL ``805530d``, flow of ``5a5d979`` with the placement margin of 40 ps) is
the first lane taken to GDS. Its RTL registers the lane's reset once and gives the LLR FIFO's clock gates an
enable without the pop. Synthesis took 6 minutes and gave 95,957 cells, and floorplan and placement took
22 minutes on eight threads. The placed lane meets the clock::

    worst slack max 2.2
    tns max 0.0
    cells 94799, area 14283 um2 without taps and macros
      R     62060   65.5%
      L     23509   24.8%
      SL     9230    9.7%

The tree and its repair took 18 minutes. Repair left four endpoints at the LLR FIFO's gate enables, whose
enable from ``llr_ready`` now passes one AND-OR, and 1,000 or so solver register inputs up to 24 ps short::

    worst slack max -45.5
    tns max -3476.4
    worst slack min 9.0
    [INFO RSZ-0032] Inserted 6237 hold buffers.
    cells 103865, area 15598 um2 without taps and macros

    u_llr_reorder.g_entry[0].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1186.0 1231.5  -45.5 (VIOLATED)

The gate's clock arrives ahead of the registers' and its setup is 56 ps, so an enable that leaves a port at
60% of the period cannot reach it. The RTL now loads the four entries through an enable instead
(``2ae6e21``), which run 7 does not contain.

Global routing took 24 minutes without overflow (demand 1,442,222, 1,040 mm)::

    M2              877168        322782           36.80%             0 /  0 /  0
    M3             1226403        619454           50.51%             0 /  0 /  0
    M4              940464        221067           23.51%             0 /  0 /  0
    M5              970286        232298           23.94%             0 /  0 /  0
    M6              673647         46621            6.92%             0 /  0 /  0

The detailed route was first started to converge, on twelve threads. Its first pass took 1 hour 28
minutes at a peak of 36.6 GB and left 49,673 violations, as many as run 6's first pass::

    [INFO DRT-0199]   Number of violations = 49673.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing      611   1218      0   3726      0   1296      0    634      0     28
    Recheck             26   5602      0   3758      0   1140      0    251      0     24
    Short                0   4067    226   2080     50   1080     78    398     12     38
    eolKeepOut           0  11793      0   3252      0   2543      0    381      0     15

The pass ran fast through 30% (9 minutes) and then spent 12, 26 and 28 minutes on three later tenths.
The router writes no database until it ends, and at the pace of runs 5 and 6 the second pass alone
would have run past the machine time left, so it was stopped early in the second pass and started again
from global route with the first pass only (``DETAILED_ROUTE_END_ITERATION=0``, thirteen threads) and
without antenna repair after it, to take the lane through repair after routing, fill, GDS and sign-off.

The first pass alone, on thirteen threads, took 1 hour 28 minutes again (pin access 9 minutes before it)
at a peak of 36.7 GB, and ended with the same 49,673 violations, so the pass repeats exactly across the
two thread counts. The router's own antenna check found nothing (``ANT-0002 Found 0 net violations``).
The markers of its report lie mostly between x = 50 and 100 um, in the band of the solver's MAC cells,
not at the RAM pin edges (violations a 10 um column, west to east)::

    x/10um   1    2     3     4     5     6     7     8     9    10    11    12    13   14
    markers  348 1170  2399  3229  4272  6054  4917  5162  5848  2488  2324  1401  1098  178

Repair after routing (``route_eco.tcl``) extracted the route and read setup at -771.1 ps (TNS -653 ns)
and hold at -358.5 ps, against -45.5 ps after the tree. The worst paths run through solver nets that carry
57 and 71 fF (``place16633``, ``_102438_``), far more than their placement estimate; the shorts and
detours that the first pass leaves are the likely cause, which was not checked further. Threshold swaps
chosen on that timing would only raise the SLVT share, so the repair was stopped and fill was run without
it (``PRE_FILLCELL_TCL`` empty on the command line).

Fill, the final report and the GDS took 13 minutes (``6_final.gds``). The project's own checks on the
final database and netlist::

    CHECK lane-util PASS 53.3% (cells 15720 um2, macros 5921 um2, core 40591 um2, limit 52 +- 3)
    CHECK slvt PASS 9.6% det_lane (9964 SLVT, 25392 LVT, 68509 RVT of 103865 cells, limit 32%)
    CHECK scan PASS det_lane: 4 chains, longest 4056
    CHECK reset-x PASS det_lane netlist: 629 samples of the control outputs, none unknown

``signoff run signoff/det_lane.toml`` was started on run 7 from a checkout of ``805530d``, the RTL that
made it, without the function checks that CI runs on that RTL (bench, coverage, mutants), gate-level
simulation, the proofs (equiv, rtl) and the decks (drc, lvs). Its extraction agrees with the flow's on the
unfinished route (setup -0.771 ns, hold -0.358 ns at FF, 3,608 endpoints short at SS), and electrical fails
on slews up to 1.6 ns on scan inputs and on five outputs over their capacitance limit. The static drop of
each rail, fed over its 47 M6 pin shapes, is within the lane's 0.5%::

    VDD  Worstcase IR drop: 3.32e-03 V   Percentage drop  : 0.47 %
    VSS  Worstcase IR drop: 2.84e-03 V   Percentage drop  : 0.41 %

    SIGNOFF FAIL det_lane (not signed off): 14 passed; failed: routing, slack, clocks, electrical;
      open: size; not applicable: antenna; not run: bench, coverage, mutants, gatesim, equiv, rtl,
      frozen, drc, lvs, rebuilt, levels, goals, faults, record

Placement, structure, crossings, grid, macros, power, parasitics, corners, ir, sdc, constrained and
exceptions pass. The drop rests on the fakeram's typical view and the specification's macro powers, so it
is an estimate. ``size`` fails as listed in ``signoff/pending`` (87,918 cells without buffers and ties).
``routing`` fails on the first pass's markers (for example 912 cut spacings on V3 and 215 cut shorts on
V2). ``clocks`` fails on port skew, 82 of the 151 port registers beyond 47 ps of their mean at SS, the
worst a channel store input register 145 ps early, and on clock slew at TT (166 ps against 60 at 22 solver
register pins). Port skew was not judged on a lane before, and it needs the port registers on leaves near
the mean, which the tree does not yet aim at.

The decks were run on run 7 later, with the power check again, from the same checkout (``--only
power,drc``), so that the top's sign-off can count the lane's power. Power is 64.551 mW as before. The GDS
holds every wire, via, pin and cell of the database, and the deck's 258 rules find 1,174 markers in 12
of them, all from the first pass's unfinished route::

    fail rule/M4.AUX.3: 278 of 'M4 may not bend'
    fail rule/M4.S.1: 232 of 'Min. vertical spacing between M4 : 24nm'
    fail rule/M4.S.2: 366 of 'Min. horizontal spacing between M4 : 40nm'
    fail rule/V4.S.1-2-3: 175 of 'Min. spacing between V4 : 33nm'
    fail rule/M5.S.2: 60 of 'Min. vertical spacing between M5 : 40nm'
    (and M2.S.6, M3.S.6, M5.AUX.3, V3.S.1, V3.S.2, V3.W.1, V5.S.1-2-3 with 4 to 19 each)

Trial ``p9``: the LLR FIFO through an enable
--------------------------------------------

Trial ``p9`` (RTL ``2ae6e21``) was placed and given its tree on six threads, beside the other runs. It
synthesized to 95,836 cells, but its placement came out far worse than run 7's on eight threads, at
-83.4 ps (TNS -39.5 ns), in the solver's multipliers, which the change does not touch. After the tree it
stands at -102.4 ps (TNS -72.3 ns, hold +9.2 ps with 6,333 buffers). The placement of this RTL and
settings depends strongly on the thread count, so the flow keeps its eight pinned threads, and ``p9`` is
no measure of the change as a whole.

It does show the cure for ``llr_ready`` to be wrong. The FIFO entries' enable now fans out from the port
to 260 registers, and misses by 60.9 ps::

    u_llr_reorder.g_entry[0].data[47]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1322.4 1383.3  -60.9 (VIOLATED)

A port input that arrives 60% into the cycle cannot reach either a gate or a wide enable. The next cure is
to register ``llr_ready`` at the lane's edge and let the merge stage take one word more after it lowers
ready, which changes the LLR link's rules in the interface specification.

Trial ``r8``: lower density and less of M2 and M3 for global routing
---------------------------------------------------------------------

Trial ``r8`` took run 7's floorplan (RTL ``805530d``) through placement, the tree and global routing
with two changes aimed at the first pass's markers on M2 and M3: a placement density of 0.56 instead of
0.62, and global-routing layer adjustments of 0.5 on M2 and 0.35 on M3 instead of 0.25 (set before
global routing only, so the placer does not read them). At 0.56 the cells spread into the free corners
of the band, and the densest 10 um bin holds fewer pins::

    density 0.62 (run 7)   densest bin 1,815 pins, highest bin utilization 0.66
    density 0.56 (r8)      densest bin 1,617 pins, highest bin utilization 0.58

The spread costs timing in the solver, whose register-file writes fan out over a larger area. Placed,
``r8`` stands at -12.1 ps (TNS -1.42 ns) against +2.2 ps, and after the tree at -49.9 ps (TNS
-29.0 ns, hold +9.9 ps with 7,620 buffers) against -45.5 ps (TNS -3.48 ns). Apart from the LLR FIFO's
gate enables, which the RTL of ``6456ca8`` removes, run 7's worst solver path after the tree was
-23.7 ps and ``r8``'s is -49.9 ps (``u_solver.g_cell[2].u_cell.g_register[21].value[11]``).

Global routing with the tighter layers needed 53 extra iterations in two rounds, took off the
non-default rule of 16 solver clock nets to reduce congestion (GRT-0273), and ended without overflow
after 49 minutes, against 25 iterations and 24 minutes for run 7. It moved about a tenth of M2's demand
and more onto M4 to M6, and added 11% of wire::

    Layer         Resource        Demand        Usage (%)
    M2              581755        293146           50.39%
    M3             1022436        631840           61.80%
    M4              940464        299461           31.84%
    M5              970286        295492           30.45%
    M6              673647         81633           12.12%
    Total          4188588       1601572           38.24%

M3's demand did not fall, and clock nets lost their spacing rule, so the layer adjustments were dropped.
The detailed route of ``r8`` was not run, so whether the lower density eases the first pass is not
known from this trial, and the flow keeps 0.62.

Run 8: the registered ready, placed at 0.56
-------------------------------------------

Run 8 (``LANE_VARIANT=b8``, RTL of ``6456ca8``, ``PLACE_DENSITY=0.56`` on the command line, eight pinned
threads) is the first lane with ``llr_ready`` registered at its pin. Synthesis gave 96,465 cells. The
port's path and the FIFO's enables behind the new register now meet with room to spare, where trial
``p9`` missed by 60.9 ps::

    u_llr_reorder.ready_seen$_DFF_P_/D (SDFHx1_ASAP7_75t_L)             1273.1 1235.5   37.6 (MET)
    u_llr_reorder.g_entry[0].data[19]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1298.1 1084.5  213.6 (MET)

Placement took 25 minutes and the tree with its repair 46 minutes (beside ``r8``'s global route on the
same cores)::

    placed      worst slack max -23.9   tns max -193.3
    tree        worst slack max -48.3   tns max -18151.6   worst slack min 9.4
                [INFO RSZ-0032] Inserted 8851 hold buffers.
                cells 107402, area 15880 um2 without taps and macros (SLVT 9.4%)

Every one of the worst paths is now in the solver. The worst starts at a sequencer instruction register,
crosses the band through five buffers (250 ps), and ends through a chain of twenty adder gates at a MAC
cell's reciprocal sum::

    u_solver.instruction[0][207]$_SDFF_PN0_/CLK ... u_solver.g_cell[0].u_cell.recip_sum[32]$_DFF_P_/D  -48.3

The next group are the register-file writes of MAC cell 2 (-41 to -45 ps), as in ``r8``. Both are
distances across the solver's band that the lower density lengthened. A register stage on the
instruction word near each cell, or a denser solver, is the cure that these paths call for.

Global routing with the stock layer adjustments took 16 minutes and 14 extra iterations, and ended
without overflow. Its demand is 3% above run 7's (1,067 mm of wire against 1,040 mm), so the spread did
not shorten the wiring::

    M2              877261        346031           39.44%             0 /  0 /  0
    M3             1226403        660894           53.89%             0 /  0 /  0
    M4              940464        206536           21.96%             0 /  0 /  0
    M5              970286        240597           24.80%             0 /  0 /  0
    M6              673647         33031            4.90%             0 /  0 /  0
    Total          4688061       1487089           31.72%             0 /  0 /  0

Its detailed route was started on twelve threads and stopped at 80% of the first pass (49 minutes,
28,368 violations, 35.0 GB), once lane run 9 had met the clock after its tree, so that the router's
time went to the RTL that closes.

Run 9: the early inversion and the load format in the read cycle
----------------------------------------------------------------

Run 9 (``LANE_VARIANT=b9``, RTL of ``b87f806``, density 0.56, three pinned threads to global route)
takes the two cures that run 8's paths asked for. A MAC cell now inverts a subtracted product in its
align stage and adds the carry in the add stage, so the add/subtract bit no longer passes the adder, and
a load picks its port format in the read cycle, which had 105 ps to spare in run 8. Synthesis gave 95,665
cells (800 fewer). Placed, the lane has 25 ps to spare where run 8 missed by 23.9 ps, and after the tree
it meets the clock::

    placed      worst slack max 25.3    tns max 0.0
    tree        worst slack max 0.3     tns max 0.0     worst slack min 8.4
                [INFO RSZ-0032] Inserted 6578 hold buffers.
                cells 102867, area 15485 um2 without taps and macros (SLVT 9.8%)

    u_solver.u_recip.count_below$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1272.5 1272.3 0.3 (MET)

The worst path is now the reciprocal's normalization, and neither of run 8's groups is among the worst.
Synthesis took 6 minutes, placement 23 and the tree 23.

Global routing took 48 minutes on three threads, 30 extra iterations, and took the non-default rule off
12 clock nets of the MAC cells' register files (GRT-0273) before it ended without overflow. Its overflow
in the extra iterations sat on those nets, where the gated register-file clocks of one cell cross (up to
387 over a capacity of 21 in one 0.57 um cell at x = 65.5 um), and near the channel RAM's read data pins.
The demand is 3% below run 8's::

    M2              877443        339809           38.73%             0 /  0 /  0
    M3             1226403        651088           53.09%             0 /  0 /  0
    M4              940464        193253           20.55%             0 /  0 /  0
    M5              970286        219614           22.63%             0 /  0 /  0
    M6              673647         35791            5.31%             0 /  0 /  0
    Total          4688243       1439555           30.71%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - SS with OCV
     - run 8 (``6456ca8``)
     - run 9 (``b87f806``)
   * - synthesized cells
     - 96,465
     - 95,665
   * - placed setup
     - -23.9 ps
     - +25.3 ps
   * - setup after the tree, TNS
     - -48.3 ps, -18.2 ns
     - +0.3 ps, 0
   * - hold after the tree, hold buffers
     - +9.4 ps, 8,851
     - +8.4 ps, 6,578
   * - cells after the tree
     - 107,402
     - 102,867
   * - global-route demand, overflow
     - 1,487,089, 0
     - 1,439,555, 0

The flow now places at 0.56 and takes placement, the tree and global routing on three pinned threads, as
run 9 did.

Run 9's detailed route is the first lane route measured past its second pass. On twelve threads, after
5 minutes of pin access, the first pass took 1 hour 8 minutes and left 45,621 violations (run 7: 49,673
in 1 hour 28 minutes), and the second took 1 hour 29 minutes and cut them to 8,883, a fifth. Memory rose
through the second pass to a peak of 41.5 GB::

    [INFO DRT-0199]   Number of violations = 45621.
    [INFO DRT-0267] cpu time = 12:39:14, elapsed time = 01:08:21, memory = 35782.96 (MB), peak = 38258.10 (MB)
    [INFO DRT-0199]   Number of violations = 8883.
    [INFO DRT-0267] cpu time = 17:13:20, elapsed time = 01:28:52, memory = 36801.04 (MB), peak = 41517.30 (MB)

After the second pass most violations are still spacing and end-of-line on M2 and M3 (1,610 metal
spacings on M3, 1,800 end-of-line keep-outs on M2) and cut spacing on V3 and V4 (228 and 206). The top's
route fell from 15,875 to 1,999 in its second pass and then converged in five more (*Top placement,
clock tree and routing*), so the lane's is converging as well, at about eight times the top's time a
pass. The third pass had reached 10% about four minutes in when the machine was stopped, and the
route's database was lost with it.

Run 9 again, on a new machine
-----------------------------

The machine was replaced after run 9's second pass, and the build folder went with it, so run 9 was taken
again from a clean checkout (``LANE_VARIANT=b9``, the same commit of the RTL and flow, three pinned
threads to global route). It repeats run 9 exactly: 95,665 cells at synthesis, +25.3 ps placed, +0.3 ps
and +8.4 ps hold after the tree with 6,578 hold buffers, and the same 12 clock nets without their
non-default rule at global route, which took 50 minutes. Synthesis to global route took 1 hour 38
minutes in all (synthesis 7, global placement 11, repair 4, the tree 18).

The detailed route again on twelve threads, after 10 minutes of pin access, ended its first pass with the
same 45,621 violations. The pass took 1 hour 24 minutes instead of 1 hour 8, because the continuous
integration run shared the machine for its first hour::

    [INFO DRT-0199]   Number of violations = 45621.
    [INFO DRT-0267] cpu time = 14:28:51, elapsed time = 01:24:12, memory = 34462.04 (MB), peak = 36460.59 (MB)

The second pass again ended with 8,883 violations, after 1 hour 39 minutes (the continuous integration
run's top check shared the machine at low priority), at a peak of 41.7 GB::

    [INFO DRT-0199]   Number of violations = 8883.
    [INFO DRT-0267] cpu time = 18:46:04, elapsed time = 01:39:02, memory = 37113.86 (MB), peak = 41718.85 (MB)

The third pass converges slowly: 1 hour 30 minutes in, at 80%, it still counted 7,138 violations
(8,488 at 30%, 8,050 at 60%), a fifth fewer than it started with, where the top's third pass had cut its
count by almost a third (1,999 to 1,374). At that pace the route will not end within a session's hours, and the
cause, most likely the crowding in the solver's MAC band where run 7's markers lay, has not been
examined yet.


Run 10: one site of padding around every cell
----------------------------------------------

Run 9's first pass had left most of its markers between neighbouring cells on M2 (10,425 end-of-line
keep-outs and 3,179 shorts), where the router has to reach pins that sit one site apart. Run 10
(``LANE_VARIANT=b10``, RTL ``b87f806``, flow of ``6e05972``) pads every cell by one site on either side,
in global placement and in legalization (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``), and changes nothing else. Trial ``b11`` padded at legalization
only. Both ran on three pinned threads beside each other, on a faster machine than run 9's (synthesis
3 minutes instead of 7, the tree 8 instead of 18).

Padding costs no timing. The padded placement has 29 ps to spare, and after the tree the lane meets the
clock with fewer hold buffers than run 9::

    placed      worst slack max 28.9    tns max 0.0
    tree        worst slack max 0.5     tns max 0.0     worst slack min 6.9
                [INFO RSZ-0032] Inserted 6361 hold buffers.
                cells 103188, area 15546 um2 without taps and macros (SLVT 9.7%)

Global routing needed 15 extra iterations instead of 30, kept the non-default rule on every clock net
(run 9 and ``b11`` dropped it on 12 and 14 register-file clock nets) and took 6 minutes. Its demand is
9% above run 9's, since the cells stand further apart::

    M2              877441        385671           43.95%             0 /  0 /  0
    M3             1226403        716445           58.42%             0 /  0 /  0
    M4              940464        203697           21.66%             0 /  0 /  0
    M5              970286        236903           24.42%             0 /  0 /  0
    M6              673647         25034            3.72%             0 /  0 /  0
    Total          4688241       1567750           33.44%             0 /  0 /  0

``b11`` (legalization padding only) placed at +24.3 ps and missed by 1.8 ps after the tree with 7,320
hold buffers, so its route was stopped in pin access and run 10 was routed.

The detailed route on twelve threads cut the first pass's markers by 15% and the second's by 26%, and
each pass took under half of run 9's time::

    [INFO DRT-0199]   Number of violations = 39004.
    [INFO DRT-0267] cpu time = 05:44:14, elapsed time = 00:29:50, memory = 34445.10 (MB), peak = 37001.79 (MB)
    [INFO DRT-0199]   Number of violations = 6542.
    [INFO DRT-0267] cpu time = 07:37:01, elapsed time = 00:39:33, memory = 38099.18 (MB), peak = 41569.61 (MB)
    [INFO DRT-0199]   Number of violations = 4672.
    [INFO DRT-0267] cpu time = 06:08:20, elapsed time = 00:31:44, memory = 37124.98 (MB), peak = 41569.61 (MB)

After the second pass the end-of-line keep-outs on M2 had fallen from run 9's 1,800 to 1,407, and M3's
metal spacing from 1,610 to 1,279.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10 (padded)
   * - placed setup
     - +25.3 ps
     - +28.9 ps
   * - after the tree: setup, hold, hold buffers
     - +0.3 ps, +8.4 ps, 6,578
     - +0.5 ps, +6.9 ps, 6,361
   * - global route: extra iterations, clock nets without their rule, demand
     - 30, 12, 1,439,555
     - 15, 0, 1,567,750
   * - violations after passes 1, 2 and 3
     - 45,621, 8,883, about 7,000 (stopped at 80%)
     - 39,004, 6,542, 4,672
   * - time of passes 1 and 2, peak memory
     - 1 h 08, 1 h 29 (older machine), 41.5 GB
     - 30 min, 40 min, 41.6 GB

The fourth pass then cut the count to 123 in 17 minutes, and the fifth to 5. The route ended after 48
passes and 2 hours 7 minutes with four violations, 896 mm of wire and no antenna violation::

    [INFO DRT-0199]   Number of violations = 123.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0267] cpu time = 23:56:10, elapsed time = 02:07:28, memory = 36319.40 (MB), peak = 41569.61 (MB)
    [INFO ANT-0002] Found 0 net violations.

The four are M4 spacings at the seams between stacked RAMs. The lowest read-data pin of each upper RAM
(``read_data[0]``) sits at its bottom edge, and the wire that reaches it comes within M4 spacing of the
lower RAM's blockage, which ends on the same line::

    violation type: Metal Spacing
      srcs: inst:u_llr_reorder.g_group\[0\].g_half\[0\].u_sram.u_ram net:u_llr_reorder.g_group\[0\].g_half\[1\].u_sram.read_data\[0\]
      bbox = (146.3600, 64.7040) - (146.3840, 64.7520) on Layer M4

The same stands at the three seams of the LLR RAMs and at the seam of the channel RAMs. The cure is a gap
between stacked RAMs of at least one M4 pitch, kept on the M4 track grid, in ``macros.tcl``; it was not made
in this run.

Repair after routing read the timing on parasitics extracted from the wires, and found it far from the
tree's estimate::

    route eco before  setup   -457.5 ps  TNS   -39258.7 ps  hold   -75.7 ps
    route eco: 1951 cells swapped to SLVT for setup, 2389 to RVT for hold, SLVT 11697 of 107352 cells
    route eco after   setup  -1170.3 ps  TNS    -8164.4 ps  hold   -65.3 ps

The worst paths run from the ingress through two repeaters that placement repair had put on one net, 93 um
apart, to the channel store and the ingress's round registers. The wire between them carries 67 fF and
17 kohm in the extraction, and its delay at SS is about 720 ps::

    place15040/Y (BUFx5_ASAP7_75t_L)    cap 69.2   slew  37.3   delay  92.7
    place15039/Y (BUFx3_ASAP7_75t_L)    cap 18.1   slew 110.6   delay 718.9
    u_ingress.round_tones_b[12]$_DFFE_PP_/D                     slack -457.5

The global route had already laid it so: its guide runs west from x = 35 um into the band below the
channel RAMs and back, on 190 M2 and 73 M3 boxes, and timing on the global route's own parasitics reads
-634.2 ps (TNS -78.7 ns). The flow had skipped repair at global route since run 4, so nothing looked at
timing between the tree and the routed database. The swaps to SLVT cannot cure a wire, and the swaps to
RVT for hold slowed the worst path further, so the ECO's setup figure is worse than before it. Run 10
was still taken through fill and GDS, to give the first finished lane layout to sign-off (see *Run 10
sign-off* below).

Trial ``b12``: resistance-aware global route and repair on its parasitics
-------------------------------------------------------------------------

Trial ``b12`` starts from run 10's tree database (copied, so everything up to the tree is run 10's) and
runs global routing with the router's resistance-aware mode (``ENABLE_RESISTANCE_AWARE``) and the stock
repair of design and timing on global-route parasitics (``SKIP_INCREMENTAL_REPAIR=0``), on three pinned
threads. The stage took 20 minutes, inserted 221 buffers for setup and 463 for hold, and ended without
overflow. The router moved demand from M2, M3 and M4 onto M5 and M6::

    M2              877441        367201           41.85%             0 /  0 /  0
    M3             1226403        680932           55.52%             0 /  0 /  0
    M4              940464        165990           17.65%             0 /  0 /  0
    M5              970286        265179           27.33%             0 /  0 /  0
    M6              673647         58592            8.70%             0 /  0 /  0
    Total          4688241       1537894           32.80%             0 /  0 /  0

On the global route's parasitics the lane is now 8.9 ps short, at the ingress's stage registers behind
the work and soft-symbol inputs, which leave the lane 40% of the period::

    worst slack max -8.9
    tns max -50.8
    worst slack min 9.8
    u_ingress.soft_stage_data[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1369.9 1378.7   -8.9 (VIOLATED)

.. list-table:: Timing on global-route parasitics, SS with OCV
   :header-rows: 1

   * - figure
     - run 10
     - ``b12``
   * - setup WNS, TNS
     - -634.2 ps, -78.7 ns
     - -8.9 ps, -0.051 ns
   * - hold WNS
     - -94.3 ps
     - +9.8 ps
   * - global-route demand, overflow
     - 1,567,750, 0
     - 1,537,894, 0

The flow now takes both settings (``944ca8d``). The detailed route of ``b12`` is the next run.

Run 10 sign-off
---------------

``signoff run signoff/det_lane.toml -D variant=b10`` in all three modes, in its default folder, took
32 minutes on six jobs. It is the first sign-off run of a lane whose route has finished::

    SIGNOFF FAIL det_lane (not signed off): 17 passed; failed: gatesim, equiv, rtl, routing, power,
      ir, slack, clocks, electrical, record; open: size

Among the 17 that pass are ``lvs`` (the kit has no LVS deck, so sign-off traces the GDS's metal and vias to
the cells' pins), ``drc`` (89 of the die's 442 windows, no class of marker beyond a stock block's),
``macros``, ``grid``, ``placement``, ``crossings``, ``structure``, ``sdc``, ``constrained``, ``exceptions``
and the mutants. ``antenna`` is not applicable, as the kit has no antenna rules. The failures:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - gatesim
     - 9 of 9 runs pass on the synthesized netlist, 9 of 9 fail on the final one
     - the scan restitch fault below (``LLR ...9f``, expected ``...97``: bit 3)
   * - equiv
     - 5 of 16,227 registers differ (``u_llr_reorder.g_entry[0..3].data[3]`` and a MAC product bit)
     - the same
   * - rtl
     - 6,828 of 15,923 registers differ from the RTL, 40 macro inputs
     - the same fault among them; not read apart
   * - routing
     - 4 M4 spacings
     - the RAM seams (see *Run 10*)
   * - power, ir
     - not measured
     - the workload fails on the final netlist, so there is no activity
   * - slack
     - setup -263 ps at SS (103 endpoints, TNS -5.8 ns), hold -65.3 ps at SS and -60.1 ps at FF
     - the detours of run 10's global route (see *Run 10*)
   * - electrical
     - 368 pins over the slew limit at SS, 1.57 ns worst
     - the same detours
   * - clocks
     - 15 clock pins over 60 ps of slew at TT, 289 ps worst, in the channel store
     - not looked into
   * - record
     - no committed row in ``runs/signoff.csv``
     - no lane run has been worth recording yet

The scan restitch fault. Equivalence on snapshots of the tree stage, each against the synthesized
netlist, placed the fault in the restitch hook (``scan_restitch.tcl``)::

    3_place, after the gate tree                         PASS  equiv        6 of 6 items passed
    after scan_restitch.tcl                              FAIL  equiv        5 of 6 items passed

The hook moves each chain's port from the old last flop to the new one. Where the port net was the old
last flop's own output net, that net kept the port's name (``scan_out[1]``) and its functional loads, and
in the written netlist a net of the port's name is the port, so the old flop's loads were shorted to the
new last flop. The old last flops of chains 1 and 2 are ``u_llr_reorder.landed[0][3]`` and
``landed[1][3]``, which load bit 3 of the FIFO entries. A first cure that only kept shared repeaters in
place made it worse (29 registers), which showed that the connectivity was right and the name was
wrong. The hook now renames the net it leaves (``daa065d``), and the tree database of run 10, restitched
again, passes::

    after scan_restitch.tcl, fixed                       PASS  equiv        6 of 6 items passed

Every lane tree since the hook came in (``3ad4d9f``) may carry the same fault. Run 7's sign-off left
gate-level simulation and equivalence out, so none of them was seen to fail before run 10.

Trials ``b13`` and ``b14``
--------------------------

``b13`` took the whole flow again with a gap of four M4 pitches between stacked RAMs. Its tree stage
stopped in the gate tree hook, which expected the register trunk to start with a buffer and found the
clock port's net splitting at once (``Empty command name``). With the hook taking the port's net as the
trunk (``7f72882``) the tree repair stood at -136.8 ps, far from run 10's, and the trial was stopped. The
gap is not in the flow; the RAM seams stay as in run 10 until the gate tree handles that tree.

``b14`` takes run 10's placement (copied) through the tree with the fixed restitch and through global
route with the flow's settings of ``18b2d25``, on three pinned threads. The tree stage repaired to
-55.6 ps at ``scan_out[2]``, whose port now hangs on its new last flop in the demapper, with 6,403 hold
buffers. Global routing with repair took 22 minutes, inserted 224 buffers for setup and 450 for hold, and
ended without overflow. Equivalence of its database against the synthesized netlist passes, so the
restitch fix holds in the flow, and the worst paths on the global route's parasitics are the ingress's
stage registers, as in ``b12``::

    worst slack max -8.3
    tns max -122.0
    worst slack min 9.7
    u_ingress.work_stage_data[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1365.8 1374.1   -8.3 (VIOLATED)

    signoff run signoff/det_lane.toml --only equiv -D variant=(b14 at global route)
      equiv: every register's next state as in the synthesized netlist

Its detailed route (about two hours on twelve threads) did not fit in this session and is the next run.

Not run
-------

No lane has finished its detailed route (run 9's first route was stopped in its third pass, and its repeat was still routing when this record was written, see above), so
there is no DRC count of a finished route (the deck's
count on run 7's first pass is above), no repair after routing on meaningful timing and no lane timing
after routing. Lane run 7's GDS holds the first pass's route with its 49,673 violations. Gate-level
simulation, the proofs and LVS of the lane have not been run. The LLR FIFO's enables (``2ae6e21``) were
only placed in trial ``p9``, and lane run 8's detailed route was stopped in its first pass. Only run 9 has
timed a second pass to its end; the first pass repeats exactly on twelve and thirteen threads, and its
markers gather in the solver's band.
