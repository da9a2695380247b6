Top placement, clock tree and routing
=====================================

These runs continue *Top placement and global route* (runs 1 to 6). They take
``det_top`` from the netlist of run 6 toward a routed top. The variants are
``TOP_VARIANT`` names under ``build/det_top``. The top read views that ``make
lane-abstract`` wrote. For the lane outline of 164.16 x 267.84 um they came
from the lane's placed database (run 8, views without a clock tree) and from
its clock tree database (runs 9 and 10, clock tree paths of 334 and 573 ps at
SS). For the outline of 164.16 x 252.72 um they came from the lane's global
placement (runs 11 and 12 up to placement) and from its clock tree (run 12
from the tree on, 287 and 636 ps at SS). All have the lane's real outline and
pins, but none is a routed lane's, so every figure across the lane boundary
is an estimate. Runs 11 and 12 reused run 10's netlist, since the top's RTL
and synthesis settings had not changed.

Run 7 (``t1``): placer congestion on stand-in views
---------------------------------------------------

Run 7 tried the new scan exclusions on stand-in views (the lane's ports on its
outline, no timing arcs) while the lane was still being placed. Routability
driven global placement did not converge. It counted a fifth of the tiles as
overflowing, reverted to its snapshot and inflated cells again for an hour,
with the overflow stuck at 0.38 to 0.45::

    [INFO GPL-0041] Total routing overflow: 1203.6327
    [INFO GPL-0042] Number of overflowed tiles: 247475 (19.23%)

The estimate spreads each net over its bounding box. A net from a column to an
east lane covers lane rows whose M1 to M6 are blocked by the lane's abstract,
so it counts overflow where the global router has found none in every run
since run 2. Routability driven placement is now off (``GPL_ROUTABILITY_DRIVEN
= 0``), and global route judges congestion. The run was stopped.

Run 8 (``t2``): scan exclusions and setup repair at placement
-------------------------------------------------------------

Run 8 was the first on the lane's own views (from the placed lane). The scan
swap kept the clamp enable register and the 17 synchronizer first stages out
of the chains, found by query::

    [INFO FLW-0904] Scan: clamp enable u_power_ctrl.iso$_DFF_P_ (292 clamps) and 17 synchronizer first stages kept out of the chains.
    [INFO FLW-0900] Scan: 7140 flops swapped to scan flops, 18 kept out of the chains.

Setup repair after ``repair_design`` (``place_repair.tcl``, as in the lane)
and a fanout limit of 24 were added. Repair stalled on 8,984 endpoints at
-1,203 ps, and was stopped after 900 iterations. The placed netlist showed why:

- ``repair_design`` had buffered ``scan_en`` as one chain of nine buffers
  along the spine, 1,050 ps from the port to the last scan enable, and the
  clamp enable likewise (776 ps to the clamp of ``llr_data[68]`` of lane 4).
- With repeaters, a wire on the flow's model costs about 0.8 ps a micron at
  SS. Paths that cross the die in one cycle with half of the period outside
  cannot meet: ``scan_en`` to the east column (700 um), ``scan_in[35]`` to
  lane 7 (-516 ps), the lanes' chain ends to ``scan_out`` on the east edge
  (-3,522 ps for ``scan_out[20]`` from lane 4, before repair) and chain 3 from
  the west column to ``scan_out[3]`` (-299 ps after repair_design).

None of these is a path of the mode it was timed in. In ``func`` and
``south_off`` the chains do not shift, and in the flow's constraints
``scan_en`` is free only so that hold repair covers the shift paths. The
fix:

- ``fanout_trees.tcl`` builds a tree for ``scan_en`` (7,228 loads, 546
  buffers in three levels) and for the clamp enable (292 loads, 16 buffers),
  after taking out the placer's buffers, and moves the clamp enable register
  to the middle of the clamps.
- The flow bounds ``scan_en`` as the shift mode does, 5 ns from the port.
- ``func`` and ``south_off`` check no setup from ``scan_in`` or to
  ``scan_out``, with the reason written above the exceptions. Hold stays.
- ``scan_en`` and ``scan_in`` enter next to the spine.

Run 9 (``t3``): the functional paths
------------------------------------

With those fixes, setup repair at placement started from -448 ps and 1,543
endpoints and ended at -237 ps (TNS -53 ns, 1,137 endpoints)::

    final |      19 |    1590 |       38 |      6 |    17 |    +0.0% | -237.142 |   -17503.4 |   -53400.7 |   1137 | dec_restart

The remaining misses were functional, in four groups (worst setup slack at SS
after placement):

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - worst (ps)
     - cause
   * - soft-symbol maker axis stages
     - 959
     - -162
     - 26 cells of logic, LVT and RVT only
   * - ``u_reset_ctrl.dec_restart`` to ``dec_restart``
     - 1
     - -236
     - register 530 um from its pin
   * - ``dec_llr_ready`` and ``dec_restart_ack`` into their registers
     - 2
     - -114 and -103
     - registers pulled inland by their other loads
   * - clamp enable through the clamps into the merge
     - 19
     - -108
     - each clamp's enable inverter left far from its clamp

The fixes: SLVT is allowed in the top, as in the lanes (10% of the cells at
synthesis); ``port_registers.tcl`` holds the decoder ports' cones up to their
first registers (214 cells) beside their pins through global placement; each
clamp's own enable inverter is moved next to the clamp.

Run 10 (``t4``): placement met
------------------------------

Run 10 was synthesized with SLVT and placed with the views from the lane's
clock tree. Setup repair at placement ended with no violation, and after
legalization the placed top misses by 9 ps at SS on ten endpoints::

    final |      12 |     197 |       25 |      1 |    13 |    +0.0% |    2.697 |        0.0 |        0.0 |      0 | u_soft_router.u_soft_maker.g_axis\[0\].u_axis.split_low\[21\]$_DFFE_PP_/D
    slack slow  setup clk     WNS     -9.2 ps  TNS      -62.7 ps  failing 10
    slack slow  setup clk_fe  WNS      0.0 ps  TNS        0.0 ps  failing 0
    slack fast  hold  clk     WNS     -7.5 ps  TNS      -21.6 ps  failing 57

The floorplan check passes (eight lanes, 292 clamps, chains of 1,901, 1,901,
1,901 and 1,437 flops). It was also run on a copy of the placed database with
the clamp enable register and one synchronizer first stage rebuilt as scan
flops, and failed on both::

    FAIL clamp enable register u_power_ctrl.iso$_DFF_P_ is a scan flop
    FAIL synchronizer first stage u_chan_fifo.u_sync_read.meta\[0\]$_SDFF_PN0_ is a scan flop
    FLOORPLAN CHECK FAILED (2)

.. list-table:: Placed setup slack at SS, ideal clocks
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - cells
   * - run 6 (*Top placement and global route*)
     - -1,579.5
     - -3,241
     - 7,410
     - 34,213 at synthesis
   * - run 9 (``t3``), after repair, before legalization
     - -237.1
     - -53.4
     - 1,137
     -
   * - run 10 (``t4``)
     - -9.2
     - -0.063
     - 10
     - 37,090 placed, 5,464 um², 6.1% SLVT

Run 10 (``t4``): clock tree and global route
--------------------------------------------

Run 10 went on to the clock tree and global route. The leaf balance put in
1,933 buffers and left the ``clk`` leaves within 37 ps of each other and the
``clk_fe`` leaves within 21 ps. The lanes joined the tree 20 to 333 um from
their pins, with their registers estimated 5 to 71 ps after the top's mean::

    [INFO FLW-0910] Clock balance: 1933 buffers.
    [INFO FLW-0912] Clock balance: u_lane2 clock pin at 403.1 ps, its registers at about 856.6 against the top's mean 785.7 ps.

Repair after the tree put in 10,117 hold buffers and left setup at -118 ps
(the decoder output clock gate's enable, ``u_llr_port.u_out_gate.u_icg/ENA``)
and hold at -44.5 ps at FF, on the registers of the ``dec_*`` inputs::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 10117 hold buffers.

Global route had no overflow, and 372 nets crossed the spine's middle, 18.4%
of its tracks (M2 21.6%, M4 27.1%, M6 1.6%). It took 67 minutes: 28 on extra
iterations until it dropped the double spacing of five lane join nets
(GRT-0273), and 28 on hold repair, whose 927 buffers did not move the
``dec_*`` input registers (-54.5 ps at FF). Setup was -137.1 ps at SS. The
detailed route was stopped at 70% of its first pass, with 6,758 violations
after 41 minutes, when the lane's outline changed.

Two fixes followed from this run: ``gate_skew.tcl`` (tried on this database,
it clocked the output gate five buffers later and took its enable from -130
to -37 ps), and the lane joins now lose their double spacing up to the tree
net that they join.

Run 11 (``t5``): the new lane outline
-------------------------------------

The lane's outline became 164.16 x 252.72 um (96,077 cells). Run 11 placed
run 10's netlist on views written from the lane's global placement without a
tree (``LANE_TREE_BUILT=0``). The die followed from the LEF, and the
floorplan check passed::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 726.640 545.940 ) um
    lanes 8, spine 32.400 um, clamps 292, top chains 1901 1901 1901 1437 flops
    FLOORPLAN CHECK PASSED

Channels are 10.03 um, the spine 32.4 um, and the bump arrays hold 70 VDD, 70
VDD_SW and 165 VSS bumps. Setup repair at placement stalled at -193 ps on one
endpoint and ended at -147 ps::

    final |      11 |     520 |       20 |      1 |     7 |    +0.0% | -147.056 |     -229.1 |     -615.6 |     98 | g_merge\[3\].u_llr_stage.granted$_SDFFE_PP0P_/D
    slack slow  setup clk     WNS   -144.2 ps  TNS     -479.6 ps  failing 77

Apart from one reset input of lane 7 (-18.8 ps), every other miss was within
18 ps. The worst path runs from column 3's ``row`` register at x = 236 um east
to an inverter at 547 um, back west to the ``remaining`` comparator at 197 um,
and east again to ``granted`` at 494 um::

    g_merge[3].u_llr_stage.row$_SDFFE_PP0P_/QN 236250 279720
    _54686_/A 546966 275400
    _56924_/B 197046 281340
    g_merge[3].u_llr_stage.granted$_SDFFE_PP0P_/D 494208 275130
    -144.2   slack (VIOLATED)

In both run 10 and run 11 the placer had put the sequence registers of all
four merge stages (``remaining``, ``unit``, ``row``, ``token``) between 164
and 236 um, next to the configuration that loads the tone count, while each
stage's grant and register slice stood in its own column. Run 10 was repaired
by chance. ``merge_stages.tcl`` now holds each stage's sequence
registers in the spine's middle row, below its lanes' ``llr_valid`` pin,
through global placement.

Run 12 (``t6``): merge stages held, the lane's tree views
----------------------------------------------------------

Run 12 placed run 11's netlist again with the merge stage registers held
(65 flops), on the views of the lane's global placement. Setup repair at
placement ended at -31.9 ps, and the worst merge path came to -8.1 ps::

    [INFO FLW-0914] LLR merge: 65 sequence registers held in the spine below their lanes through global placement.
    slack slow  setup clk     WNS    -28.2 ps  TNS     -747.1 ps  failing 69
    slack fast  hold  clk     WNS     -8.0 ps  TNS      -21.9 ps  failing 56

The floorplan check passed as in run 11. The remaining misses start at the
soft-symbol maker's ``out_valid``, whose stall logic loads every register of
the maker's pipeline, 270 um wide (64 endpoints).

The views of the lane's global placement carry the lane's whole clock net on
its ``clk`` pin (3,073 fF at SS). A trial tree on run 11's placement with
those views left the lane pins 1 to 12 ns late, and ``gate_skew.tcl`` failed
on it (STA-0511), because it named the gated registers to the timer by
database names, which the timer did not find. It now takes the timer's own
clock pins. With the views patched to a 20 fF clock pin, the trial also
showed that lanes joined to the leaf balance chains came out up to 95 ps
late, and those chains are no longer joined.

The tree of run 12 was then built on the views of the lane's clock tree
(``build/det_lane/abstract``, clock tree path 287 to 636 ps at SS), by the
tree stage alone (``make top-step-cts``). The leaf balance put in 1,601
buffers (``clk`` leaves within 30 ps, ``clk_fe`` within 19 ps). The lane
registers came out 32 to 145 ps after the top's mean, later than planned,
because the joins near the root cost more than 0.5 ps a micron::

    [INFO FLW-0912] Clock balance: u_lane5 clock pin at 419.5 ps, its registers at about 881.4 against the top's mean 736.5 ps.

Setup repair over all 602 failing endpoints ran at about 20 iterations a
minute and had not ended after 17 minutes, so it was stopped, and repair
after the tree now works total slack on the worst tenth of the endpoints
(``TNS_END_PERCENT`` 10, also at global route). The second tree ended with::

    slack slow  setup clk     WNS    -45.1 ps  TNS    -4303.9 ps  failing 292
    slack slow  hold  clk     WNS   -165.1 ps  TNS    -5290.8 ps  failing 78
    slack fast  hold  clk     WNS   -156.0 ps  TNS   -17960.8 ps  failing 463

Hold repair put in about 10,400 buffers over its passes and stopped at
-161 ps (RSZ-0064). The worst hold misses are into registers behind clock
gates that ``gate_skew.tcl`` had clocked later: the channel FIFO's head gate
by six buffers (about 150 ps at SS), for an enable 173 ps short, and the
distributor's beat slice and the merge and spine slices likewise::

    u_chan_fifo.out_data[8]$_DFF_P_/SI  <- u_distributor.u_chan_router.word_beat[2]  -156.0 ps at FF

Before this run, ``gate_skew.tcl`` had only been tried on one gate. It now
also bounds each shift by the hold at FF of the paths into the gate's
registers, allowing 30 ps that repair must recover.

Global route of run 12 ran without its repair step (``SKIP_INCREMENTAL_REPAIR=1``
on the command line), to leave time for the detailed route. It had no
overflow, and the routing itself took 33 s, against 28 minutes in run 10,
since the lane joins no longer carry the double spacing. At the spine's middle
425 nets used 21.0% of the tracks::

    M2    228 nets   839 tracks  27.2%
    M4    169 nets   675 tracks  25.0%
    M6     28 nets   507 tracks   5.5%
    all   425 nets  2021 tracks  21.0%

With global-route parasitics, setup was -136.4 ps (TNS -26.6 ns, 1,206
endpoints) and hold -155.4 ps at SS and -131.1 ps at FF. The worst setup
paths start at the clamp enable register, whose tree reaches 292 clamps along
660 um of the south row, and run through the clamps into the enables of the
spine slices' clock gates and the merge stages::

    -136.4  g_spine[].u_work_pipe.g_stage[].u_slice.u_out_gate.u_icg/ENA <- u_power_ctrl.iso
     -87.9  u_chan_fifo.u_head_gate.u_icg/ENA <- u_distributor.u_chan_router.word_beat[]
     -83.3  u_lane7/rst_n <- lane_rst_n[]
     -58.3  u_soft_router.u_soft_maker.g_axis[].u_axis.first_tanh_third[] <- g_spine[].u_soft_pipe.g_stage[].u_slice.skid_valid

The detailed route of run 12 took 66 minutes for its first pass on four
threads and ended it with 13,660 violations, all on M2 to M5 under the dense
cells of the spine, apart from one cut spacing on V6; the grid's vias (V6 to
V8) were otherwise clean, as in run 4::

    [INFO DRT-0199]   Number of violations = 13660.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   1356     48    258      9    235     16     17      3     15      0      0
    eolKeepOut           0   3792      0    390      0    400      0     54      0      0      0      0
    Total wire length = 423200 um.

The wire length was 423 mm (M2 136 mm, M3 115 mm, M4 126 mm, M6 33 mm). The
router then held 10.5 GB while the lane's own detailed route held 36 GB, and
the machine had under 1 GB left, so the top's route was stopped at the start
of its second pass rather than risk the lane's. Fill, the final report, the
GDS and the sign-off run were not reached.

Run 13 (``t7``): the bounded clock gate shifts
-----------------------------------------------

Run 13 built the tree again on run 12's placement with that bound. It shifted
four gates by one or two buffers, where run 12 had shifted thirteen by up to
seven, and setup repair stalled at the same place::

    [INFO FLW-0913] Clock gate u_llr_port.u_out_gate.u_icg: enable -151.5 ps, its registers' paths 103.7 ps, hold into them -8.4 ps, clocked 1 buffers later.
    final |      14 |     415 |       21 |      0 |    26 |    +0.0% |  -46.125 |     -277.9 |    -4052.0 |    252 | u_soft_router.queue_used\[2\]$_SDFF_PN0_/D
    final |       0 |     336 |            0 |    +0.3% | -102.052 | -5159.784 | u_distributor.u_beat_slice.out_data[0]$_DFF_P_/SI

.. list-table:: Slack after the tree (estimated parasitics)
   :header-rows: 1

   * - figure
     - run 12 (``t6``)
     - run 13 (``t7``)
   * - setup WNS / TNS at SS (ps)
     - -45.1 / -4,304
     - -45.3 / -4,518
   * - hold WNS at SS (ps), failing endpoints
     - -165.1, 78
     - -81.4, 15
   * - hold WNS / TNS at FF (ps)
     - -156.0 / -17,961
     - -101.3 / -4,959
   * - failing hold endpoints at FF
     - 463
     - 142

The bound took three quarters of the hold debt away, but hold before repair
still started at -196 ps, and the misses that remain are into the same
registers behind clock gates (the distributor's beat slice, the channel FIFO's
output, the merge and spine slices), from registers on the ungated tree. Why
those registers are still clocked late at FF was not traced; note that the
leaf balance levels the leaves' late arrivals at SS only. The enables that
the bound leaves short (the decoder output gate at -151.5 ps, the channel
FIFO's head gate) and the gated branches' hold are the next work on the
tree.

Run 13's global route, with its repair step, had no overflow and routed in
36 s. Repair at global route started from -110.0 ps on 548 endpoints (the
channel FIFO's head gate enable) and had reached -56.9 ps when this record
was written. Its detailed route, fill, GDS and a sign-off run without drc
were left running after it, so no figure of theirs is recorded here.

Run 14 (``t8``): the tree against lane run 6
--------------------------------------------

Run 14 built the tree on run 12's placement again, against views written from lane run 6's tree
(``make lane-abstract LANE_VIEW_STAGE=4_cts``, each corner in a session of its own, into
``build/det_lane/abstract_r6cts``). The leaf balance put in 1,601 buffers as before, and the lane
registers now come out 9 to 42 ps after the top's mean, against 32 to 145 ps in run 12::

    [INFO FLW-0912] Clock balance: u_lane2 clock pin at 309.1 ps, its registers at about 745.4 against the top's mean 736.5 ps.
    [INFO FLW-0912] Clock balance: u_lane7 clock pin at 342.7 ps, its registers at about 778.9 against the top's mean 736.5 ps.

Repair after the tree ended with setup as in run 13 and hold far closer::

    final |      12 |     377 |       18 |      1 |    25 |    +0.0% |  -46.121 |     -314.4 |    -4114.1 |    252 | u_soft_router.queue_used\[2\]$_SDFF_PN0_/D
    [INFO RSZ-0046] Found 4326 endpoints with hold violations.
    final |       0 |    7120 |            0 |    +0.2% | -31.965 | -1831.723 | u_reset_ctrl.ack$_DFF_P_/D

Global route (without its repair step) had no overflow, and the spine's middle carried 427 nets on 21.1%
of its tracks::

    M2    233 nets   839 tracks  27.8%
    M4    165 nets   675 tracks  24.4%
    M6     29 nets   507 tracks   5.7%
    all   427 nets  2021 tracks  21.1%

.. list-table:: Tree stage of the top (estimated parasitics)
   :header-rows: 1

   * - figure
     - run 13 (``t7``)
     - run 14 (``t8``)
   * - lane registers after the top's mean (ps)
     - 32 to 145
     - 9 to 42
   * - setup WNS / TNS at SS (ps / ns)
     - -45.3 / -4.5
     - -46.1 / -4.1
   * - hold WNS after repair (ps)
     - -102.1
     - -32.0
   * - hold buffers
     - 336
     - 7,120

The detailed route of run 14 took the first pass only (``DETAILED_ROUTE_END_ITERATION=0``) on four
threads, beside the lane's route, and took 1 hour 9 minutes at a peak of 10.0 GB::

    [INFO DRT-0199]   Number of violations = 13420.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   1340     51    261      4    228     11     13      5     36      4      0
    eolKeepOut           0   3573      0    354      0    394      0     21      0      3      0      0
    Total wire length = 419923 um.

Fill, the final report and the GDS followed on that unfinished route. No lane GDS exists, so the top's
GDS holds empty lane cells. The final report's own IR analysis of VDD (the flow's sources, not the bumps
that sign-off is to be given) read an average drop of 17.2 mV and a worst node at 0.296 V, which was not
traced::

    Average IR drop  : 1.72e-02 V
    Worstcase IR drop: 3.34e-01 V

Sign-off of run 14
~~~~~~~~~~~~~~~~~~

``signoff run signoff/det_top.toml -D variant=t8 -D lane_variant=r6 -D
lane_views=build/det_lane/abstract_r6cts`` ran on the routed database with the checks of the design, logic
structure, layout and timing in all three modes. Gate-level simulation, equivalence, the proof against the
RTL, DRC and LVS were left out for time, and bench, coverage and mutants are the test command's. Power and
IR drop ran in a run of their own and stopped at once, because they read the lane's GDS, which does not
exist::

    PASS  structure    6 of 6 items passed, 91 s
    PASS  placement    4 of 4 items passed, 97 s
    FAIL  crossings    2 of 4 items passed, 182 s
    PASS  grid         9 of 9 items passed, 557 s
    PASS  macros       7 of 7 items passed, 888 s
    FAIL  electrical   9 of 19 items passed, 1064 s
    PASS  corners      14 of 14 items passed, 1069 s
    FAIL  slack        34 of 45 items passed, 1069 s
    ERROR power        0 of 1 items passed, 701 s
            error run: macro det_lane: there is no file build/det_lane/results/asap7/det_lane/r6/6_final.gds

- ``crossings`` failed on 1,077 crossings with no entry, since the configuration listed none. The entries
  are now in ``signoff/det_top.toml`` (Gray pointers, reset synchronizers, FIFO words, scan data), and
  ``--only crossings`` on the same database then passed 9 of 9.
- ``slack`` on extracted parasitics: setup -42.9 ps at SS (152 endpoints, -1.115 ns), from a merge
  stage's register into the channel router's tone count, and hold -48.1 ps at SS and -30.9 ps at FF (407
  endpoints at FF), into the soft router's entry words::

        fail setup/func/SS: -0.042909 ns (at least 0), g_merge[1].u_llr_stage.eight$_SDFFE_PN0P_/QN to u_distributor.u_chan_router.remaining[9]$_SDFFE_PN0P_/D; 152 of 14934 endpoints miss, by 1.115 ns in all
        fail hold/func/FF: -0.030945 ns (at least 0), u_soft_router.capture_data[41]$_DFF_P_/QN to u_soft_router.g_entry[0].word[41]$_DFF_P_/D; 407 of 14963 endpoints miss, by 4.638 ns in all

- ``electrical``: the clamp enable tree breaks the slew limit at lane 4's clamps (0.49 ns against 0.32,
  26 to 35 pins a corner), and two scan outputs (``scan_out[0]``, ``scan_out[1]``) meet logic with no
  buffer.
- ``routing`` passed 4 of 36 items, on the markers of the unfinished route (3,534 end-of-line keep-outs
  on M2, 206 and 112 cut spacings on V3 and V4, 42 cut shorts on V2, and more).
- ``clocks`` failed on port skew (67 of 143 port registers beyond 47.2 ps of the mean, the worst the
  soft router's capture registers 56.5 ps early) and on clock slew at TT (12 pins, 108.7 ps against 60,
  at the south row's idle registers). ``sdc``, ``constrained`` and ``exceptions`` passed::

    PASS  constrained  26 of 26 items passed, 2789 s
    FAIL  clocks       19 of 24 items passed, 2789 s
    PASS  exceptions   3 of 3 items passed, 2790 s
    PASS  sdc          30 of 30 items passed, 2791 s
    SIGNOFF FAIL det_top (not signed off): 12 passed; failed: crossings, routing, slack, clocks, electrical; not applicable: antenna; not run: bench, coverage, mutants, gatesim, equiv, rtl, frozen, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

Analysis of run 14's tree
~~~~~~~~~~~~~~~~~~~~~~~~~

OpenSTA on run 14's tree database, with the constraints read afresh and one corner at a time, reads worse
than the repair's own last lines: setup -85.5 ps at SS over 912 endpoints (TNS -20.8 ns), and hold
-108.8 ps at FF over 1,009 endpoints. The setup figure includes the hold buffers that went in after setup
repair; why hold repair, which timed both corners together, reported -32.0 ps was not found. The
findings, none of them tried yet:

- One clock net (``wire13387``, at the east end of the die) feeds seven leaf buffers up to 136 um away
  with 120 ps of wire at both corners and a slew of 364 ps against the limit of 320. Its 140 registers
  are the tree's latest (the decoder port registers, the soft-symbol maker, ``u_reset_ctrl.ack``), and the
  leaf balance lifted the other leaves to them at SS with buffer chains that lose half their delay at
  FF, so the skew between them flips sign between the corners. It carries 153 of the hold misses and 86
  of the setup misses. Capping the wire length of clock nets before the balance rounds is the next flow
  change.
- ``dec_llr_ready`` reaches the decoder output gate's enable (-85.5 ps), whose gate is clocked 250 ps
  before the port's reference register. Holding the output word with a plain enable removes the gate from
  the path.
- The soft-symbol maker's stall (658 endpoints from ``u_soft_maker.out_valid``, -82.4 ps) crosses the
  spine to the eight lanes' ready signals and back. A register slice between the maker and the walker
  breaks it, at one cycle of latency on a link loaded under a tenth.
- The clamp enable ``u_power_ctrl.iso`` reaches 292 clamps through one tree whose slew at lane 4's clamps
  is 522 ps, into merge and spine gate enables (-61.0 ps). One enable register for each south lane,
  kept apart in synthesis, would shorten it, and moves the clamps a cycle after the pin.
- ``rst_n`` into its synchronizers reads -55.6 ps because its input delay refers to a register's clock
  latency. The constraint is to be written against the clock alone, as its comment intends.
- Synthesis merged the lane reset registers of lanes 4 to 7, so ``u_lane7/rst_n`` misses by 31.3 ps.

Trial ``s1`` and run 15 (``t9``): plain enables, clamp enables a lane
---------------------------------------------------------------------

The changes that the analysis of run 14's tree called for went in together with the reasons given in
*Neiva-DET verification* (section RTL freeze): a plain enable for the decoder output word, a slice after
the soft-symbol maker, a one-hot beat select in the channel router, one clamp enable register and one reset
register for each lane, and reset input delays written against the clock alone. The flow's scan exclusion
and fanout trees now find four clamp enables (73 clamps each, a tree of four buffers each), and every scan
output gets a buffer of its own (four added).

Trial ``s1`` placed that RTL with views of lane run 7's placement and built its tree against views of lane
run 7's tree. The maker's new slice and the soft-symbol spine slices then missed their clock gate enables
by far more than before::

    u_soft_router.u_maker_slice.u_out_gate.u_icg/ENA                  -227.3 (VIOLATED)
    g_spine[7].u_soft_pipe.g_stage[0].u_slice.u_skid_gate.u_icg/ENA   -221.1 (VIOLATED)

The slice's output gate was clocked at 563 ps, while the spine slice that drives its enable from the far
end of the spine was clocked at 905 ps. A gate sits high in the tree and is clocked about 300 ps before the
registers behind it, so an enable from a register up to 150 um away cannot reach it. Every register slice
now loads its registers through an enable (``7bef8a8``, 60 gates fewer, 21 left, 38,140 cells at
synthesis against 34,572).

Run 15 (``t9``) is that RTL, placed with views of lane run 7's tree. Placement ended with one endpoint
short, lane 7's clamp enable register, which loads ``pwr_south_iso`` from the west edge::

    final | ... |  -16.574 |  -16.6 |  -16.6 |  1 | g_south\[7\].clamp_enable$_DFF_P_/D

The tree put the lanes' registers 20 to 108 ps after the top's mean (805.7 ps), against 9 to 42 ps in run
14, and repair added 9,273 hold buffers. The top's own registers on ``clk`` are clocked 828 to 888 ps
after the clock port at SS (mean 848 ps). OpenSTA on the tree database, with the constraints read again
and the slow corner reported, gives setup -96.5 ps (TNS -4.53 ns) and hold -35.6 ps::

    g_south[7].clamp_enable$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L) 1646.2 1742.6  -96.5 (VIOLATED)
    u_llr_port.dec_llr_data[63]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1632.4 1718.9  -86.5 (VIOLATED)

Both worst groups are port paths. Their reference is the registers' mean arrival (848 ps), while the
capturing register's clock, derated by 5% on about 800 ps of tree, reads 749 ps, so about 90 ps of each
miss is the depth of the tree, which follows the lanes' insertion delay of about 470 ps. The rest is wire:
``pwr_south_iso`` crosses about 450 um to lane 7's clamps within the 471 ps budget, and ``dec_llr_ready``
now fans out to the 65 output registers' enables (231 ps after the port) instead of one gate. The cures
are a shallower lane tree, so that the top's tree and its derate shrink with it, a second register stage
for the clamp enables (the clamps then follow ``pwr_south_iso`` by two cycles, a change of the interface),
and a registered ready at the decoder port with a deeper skid buffer. None is tried yet.

Global route, with repair, took 72 minutes on two threads and found no overflow. At the spine's middle 471
nets use 23.3% of the tracks, against 427 and 21.1% in run 14, the clamp enables and the slice enables
adding a few::

    M2    257 nets   839 tracks  30.6%
    M4    203 nets   675 tracks  30.1%
    M6     11 nets   507 tracks   2.2%
    all   471 nets  2021 tracks  23.3%

Repair at global route ended at -76.9 ps setup (TNS -4.84 ns, ``u_llr_port.dec_llr_data[62]``) and, after
636 hold buffers, -39.9 ps hold.

Once the lane's router had ended, run 15 was taken through the first detailed-route pass only, on eight
threads (35 minutes, peak 10.9 GB, 15,348 violations, against 13,420 in run 14), then fill, the final
report and a GDS that merges lane run 7's GDS into every lane cell::

    [INFO DRT-0199]   Number of violations = 15348.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   1442     43    260      8    253     21     32     13    117      4      0
    eolKeepOut           0   4257      0    466      0    426      0     12      0      0      0      0

A sign-off run on it (``-D variant=t9 -D lane_variant=base -D lane_views=build/det_lane/abstract_base_cts``,
only lock, placement, macros, grid, power, ir, slack, clocks and electrical) gives::

    fail setup/func/SS: -0.060292 ns, dec_llr_ready to u_llr_port.dec_llr_data[63]$_DFFE_PP_/D;
      108 of 15168 endpoints miss, by 3.096 ns in all
    fail hold/func/FF: -0.026326 ns, dec_apriori_valid to u_soft_router.valid_pin$_SDFF_PN0_/D;
      117 of 15197 endpoints miss, by 1.19 ns in all
    fail slew/func/SS: 5 pins over; worst u_reset_ctrl.dec_restart$_DFF_P_/D 0.464 ns (at most 0.32)

Against run 14, the clamp enables' slew misses and the unbuffered scan outputs are gone from
``electrical``, which now fails only on five pins of one reset net, and hold at FF is 4.6 ps closer.
Setup is 17 ps further off, at the decoder output registers, as the analysis of the tree foresaw.

``clocks`` passes all 24 items, where run 14 failed port skew and clock slew at TT. ``placement``,
``macros``, ``grid`` and ``power`` pass (20.1 mW). ``ir`` fails on VDD::

    fail drop/VDD: 19.868 % (at most 1.9), 139 mV at clkbuf_leaf_3_clk (259.092, 288.09)
    note: static, with ideal supplies: VSS over its 165 pin shapes on M9; VDD_SW over its 70 pin shapes
      on M9; VDD over its 70 pin shapes on M9

VSS drops 0.78% and VDD_SW nothing. The lanes' power is left out of this run: sign-off takes a hardened
block's power from that block's own run in its default folder, and lane run 7's sign-off was written to a
folder of its own (it measured 64.6 mW for one lane), so the lanes draw no current here and the figures
are too low for every rail. The 139 mV on VDD at a clock buffer in the middle of the spine, from the top's
own 20 mW, shows that the spine's rows are poorly joined to the bumps; the cause was not looked into in
this session. Both are the next work on the top's grid.

The project's own checks on run 15's final database and netlist::

    CHECK slvt PASS 7.0% det_top (3793 SLVT, 15139 LVT, 35285 RVT of 54217 cells, limit 32%)
    CHECK channels PASS 10.032 um widest (u_lane0 u_lane1, limit 12 um)
    CHECK scan FAIL det_top: CHECK scan FAIL det_top chain 0 after 0 flops (None): 0 next elements []

The scan check stopped at ``scan_in[0]``, which reaches its first flop through ten hold buffers in a row,
while the check followed at most eight. Its limit is now 64 buffers. Its run again on run 15, and the
four-state power cycle on run 15's and lane run 7's final netlists, were still compiling and simulating
when the session ended, so neither has a result.

Run 16: registered ready, the new grid and a finished route
-----------------------------------------------------------

Run 16 (``t10``, RTL ``6456ca8``, views of lane run 7's tree, five threads to global route and eight for
the router) is the first top with the registered ready at the decoder port and in the merge stages, and
with the grid of *Top static IR drop*. Synthesis gave 40,319 cells (38,140 in run 15, the merge stages'
spare entries adding most of the difference). Placement ended 40.7 ps short at
``u_soft_router.port_ready``.

The tree's leaf balance brought the top's registers on ``clk`` to a mean of 683 ps after the port (848 ps
in run 15), but the lanes could not follow it. The hook joins each lane to the tree net whose arrival puts
the lane's registers level with the top's, which asks for a net at about 215 ps, and at the east end the
earliest net arrives at 475 ps::

    [INFO FLW-0912] Clock balance: u_lane5 clock pin at 192.3 ps, its registers at about 660.1 against the top's mean 683.3 ps.
    [INFO FLW-0912] Clock balance: u_lane3 clock pin at 474.6 ps, its registers at about 942.4 against the top's mean 683.3 ps.
    [INFO FLW-0912] Clock balance: u_lane7 clock pin at 494.6 ps, its registers at about 962.4 against the top's mean 683.3 ps.

So lanes 3 and 7 are clocked about 260 ps after the top's registers, against at most 108 ps in run 15.
The lanes need a clock branch of their own that reaches the east end earlier than the top's leaves.

Repair after the tree ended at -118.2 ps on lane 7's clamp enable register (28 endpoints, TNS -0.32 ns),
and hold repair added 9,206 buffers and left -14.2 ps. The decoder output registers, which missed by
60.3 ps in run 15's sign-off, no longer appear among the worst paths. Global route found no overflow, and
464 nets cross the spine's middle on 23.0% of its tracks. Repair at global route ended at -57.9 ps setup
(lane 7's clamp enable, 31 endpoints, TNS -0.46 ns) and, after 715 hold buffers, -26.6 ps hold at
``u_soft_router.capture_data[0]``, which ``dec_apriori_data`` loads.

The detailed route converged in seven passes and 1 hour 36 minutes on eight threads (peak 12.7 GB), the
first top route to end without violations. The router's antenna check found none::

    [INFO DRT-0199]   Number of violations = 15875.
    [INFO DRT-0199]   Number of violations = 1999.
    [INFO DRT-0199]   Number of violations = 1374.
    [INFO DRT-0199]   Number of violations = 64.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 460511 um.

Fill, the final report and a GDS that merges lane run 7's GDS into every lane cell took 13 minutes. A
sign-off run on it (``-D variant=t10 -D lane_variant=base -D lane_views=build/det_lane/abstract_base_cts``,
only lock, placement, macros, grid, routing, antenna, power, ir, slack, clocks and electrical) gives::

    PASS  routing      6 of 6 items passed, 1103 s
    PASS  clocks       24 of 24 items passed, 726 s
    PASS  ir           3 of 3 items passed, 899 s
    fail setup/func/SS: -0.019295 ns, u_soft_router.u_soft_maker.mod_delay[5][0]$_DFFE_PP_/QN to
      u_soft_router.u_soft_maker.energy_low[25]$_DFFE_PP_/D; 13 of 15731 endpoints miss, by 0.0755 ns in all
    fail output_setup/func/SS: -0.017061 ns, u_llr_port.ready_seen$_DFF_P_/QN to dec_llr_data[63];
      12 of 71 endpoints miss, by 0.1618 ns in all
    fail hold/func/FF: -0.015481 ns, dec_apriori_data[0] to u_soft_router.capture_data[0]$_DFF_P_/D;
      74 of 15760 endpoints miss, by 0.2906 ns in all
    fail slew/func/SS: 5 pins over; worst input338/A 0.3663 ns (at most 0.32), scan_out[24] 0.3467 ns
    SIGNOFF FAIL det_top (not signed off): 8 passed; failed: slack, electrical

The route is the first of the top that ``routing`` passes. Setup is 41 ps closer than run 15's and hold
11 ps, and the decoder port's input path is gone from the list. What is left are three small groups: a
soft-symbol maker path inside the top, the new output multiplexer of the decoder port, whose select
``ready_seen`` drives about 200 loads, and the hold of the a-priori capture registers at FF, which hold
repair could not reach at global route without breaking their setup. The timing reads the lanes by
their Liberty views, so lanes 3 and 7, which the tree clocks about 260 ps late, show only as far as the
views' clock-to-output allows. Flat timing is needed to judge those paths.

``ir`` passes with the top's own 20.3 mW (VDD 1.00%, 7.02 mV; VSS 0.67%; VDD_SW 0%, since the
south lanes draw nothing without their power), so the grid's fault of run 15 is gone. Each lane again
counted as nothing: the lane's run that holds its power (``power`` of lane run 7, in a run with ``drc``
that records the lane's GDS) had not finished its ``drc`` when this run read it. The estimate with the
lanes' power is in *Top static IR drop*. Once the lane's run had finished, ``power`` and ``ir`` were run
again on run 16 (``--only power,ir``, out ``build/signoff/top-t10-ir``). Each lane then counts with its
64.55 mW, the whole draws 536.7 mW, and every rail is within the top's 1.9%, as the estimate foresaw::

    note: each det_lane counts with the 64.55 mW of its own run
    VDD     Worstcase IR drop: 7.79e-03 V   Percentage drop  : 1.11 %
    VDD_SW  Worstcase IR drop: 8.02e-03 V   Percentage drop  : 1.15 %
    VSS     Worstcase IR drop: 7.11e-03 V   Percentage drop  : 1.02 %

Run 17: scan outputs gated, ready copies, one-hot modulation
------------------------------------------------------------

Run 17 (``t11``, RTL ``301f786``, the views of lane run 7's tree as in run 16, three threads to global
route) takes the cures for run 16's sign-off misses. Every lane scan output passes an AND gate with
``scan_en`` in the RTL and the flow puts one after each of the top's four chains::

    [INFO FLW-0915] Scan outputs: 4 port buffers added, 4 of them AND gates with scan_en.

The decoder output multiplexers take their selects from nine copies of the registered ready, the
soft-symbol maker holds the modulation one-hot ahead of its energy terms, and design repair aims 20% under
the slew limit. Run 17 was taken to global route only, since the lane's detailed route held the memory
that the top's would need. The figures below are at global route, on the router's parasitics::

    dec_llr_data[10] (output)                                      1071.3 1040.5   30.8 (MET)
    u_soft_router.u_soft_maker.energy_low[27]$_DFFE_PP_/D          1625.3 1621.8    3.4 (MET)
    g_south[7].clamp_enable$_DFF_P_/D                              1582.4 1640.5  -58.1 (VIOLATED)
    u_soft_router.u_soft_maker.g_axis[0].u_axis.partial_high[19]   1639.3 1662.3  -23.0 (VIOLATED)
    u_llr_port.g_select[2].select$_DFF_P_/D (hold, FF)              542.6  522.0  -20.7 (VIOLATED)
    u_soft_router.capture_data[37]$_DFF_P_/D (hold, FF)             551.4  538.2  -13.2 (VIOLATED)

The output port, which missed by 17.1 ps at run 16's sign-off, has 30.8 ps to spare, and the energy
term path meets. Lane 7's clamp enable reads -58.1 ps at global route as in run 16, where sign-off then
found it met. The soft-symbol axis path (28 gates from ``first_rest`` to ``partial_high``) was not among
run 16's sign-off misses.

The new ready copies and the a-priori capture registers miss hold at FF, and the cause is the clock, not
the data path. The port budget counts from the top's mean clock arrival, which is 769.5 ps at SS and
460.0 ps at FF. The copies' leaf is clocked through three of the balance hook's small delay buffers at
672.2 ps at SS and 530.9 ps at FF, 97 ps before the mean at SS and 71 ps after it at FF. The input path
already holds three hold buffers and has only 26.4 ps of setup left at SS, so hold repair stopped. Port
registers need leaves whose arrival tracks the mean at both corners, which the balance hook's delay
buffers do not give.

Six lane scan outputs break the slew limit on the router's parasitics (``scan_out[9]`` 355.8 ps against
320). Each is driven from a repeater about 126 um west of its pin, and the port buffer that the flow puts
beside the pin was removed by repair. The tree also still clocks lanes 3 and 7 about 225 to 245 ps after
the top's mean and the other lanes 70 to 95 ps after it::

    [INFO FLW-0912] Clock balance: u_lane3 clock pin at 446.3 ps, its registers at about 914.1 against the top's mean 690.2 ps.
    [INFO FLW-0912] Clock balance: u_lane7 clock pin at 466.3 ps, its registers at about 934.2 against the top's mean 690.2 ps.

Global routing ended without overflow, with 453 nets across the spine's middle on 22.4% of its tracks.

Runs 18 to 20: scan outputs, and what limits the decoder port's hold
---------------------------------------------------------------------

Runs 18 to 20 (``t12`` to ``t14``, RTL ``301f786`` as run 17, three threads to global route) read the
views of lane run 10's tree (*Lane routing*) and take synthesis to global route in about 17 minutes on
this machine. Run 18 has the flow of run 17. Timing on its global-route parasitics put all of the
flow's worst setup paths on scan outputs, which the flow timed as single-cycle paths at 943 ps because
it leaves ``scan_en`` free::

    scan_out[23] (output)                1297.6 1690.7 -393.0 (VIOLATED)

No mode has these paths: in mission mode ``scan_en`` holds the outputs low, and in shift they have half
of the 10 ns shift clock. Repair chased them all the same, and timing-driven placement had already put
BUFx16f repeaters on them, which made the flow's scan output hook take each such output as buffered and
give it no buffer beside its pin. The flow's constraints now bound the scan outputs at 5 ns, as the shift
mode does, and every scan output that does not end on one of the top's own flops gets a BUFx4 beside its
pin. Run 19 also marked those buffers ``dont_touch``, and repair at global route stopped on it::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_out_26_buffer/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_out[26]

Run 20 leaves them free. It adds 36 port buffers, 4 of them AND gates, and no scan output is over the slew
limit at global route, where run 17 had six. Global routing ended without overflow::

    [INFO FLW-0915] Scan outputs: 36 port buffers added, 4 of them AND gates with scan_en.

    worst slack max -46.1     (g_south[7].clamp_enable, as in runs 16 and 17)
    tns max -59.1
    worst slack min -26.0     (u_llr_port.g_select[8].select, FF)

The slew list now holds clock tree pins instead (``clkbuf_leaf_205_clk_regs/A`` at 356.8 ps against 320,
and 14 more leaf buffer inputs), and two logic pins at 369 ps. These were not looked into.

Hold on the decoder port's registers. Run 17's record read the ready copies' leaf as clocked 97 ps
before the mean at SS and 71 ps after it at FF. The full paths of run 18 show a smaller and different
gap. The port's budget refers to one register (``u_distributor.u_walker.symbol_count[1]``, the one whose
arrival is nearest the mean at both corners), and a path from a port gets no common-path credit, so the
5% derates act on the whole of both clock paths. Without derates the two clock paths are equal at FF
(536.5 ps and 535.6 ps) and the copy's is 44 ps earlier at SS (770 ps against 814 ps)::

    hold, FF   reference 509.7 ps (early)   copy 562.4 ps (late)   data 46.4 ps   slack -17.6
    setup, SS  reference 854.4 ps (late)    copy 731.4 ps (early)  data 112.1 ps  slack +30.1

The derates cost about 53 ps of hold at FF and 85 ps of setup at SS on a tree 810 ps deep. With the copy's
leaf at the reference's arrival at both corners, hold could be repaired with about 18 ps more data delay at
FF (about 42 ps at SS) and setup would keep about 30 ps. So the cure is a port register leaf that keeps
the reference's arrival at both corners, which the balance hook's BUFx2 chains, scaling 2 to 1 between
SS and FF against the trunk's 1.65 to 1, do not give; a shallower tree would widen the window as well.
Neither was made in these runs.

The lanes' clock joins still miss. Run 20 clocks lanes 3 and 7 about 260 to 290 ps after the top's mean,
and lanes 2 and 6 about 140 to 160 ps after it::

    [INFO FLW-0912] Clock balance: u_lane3 clock pin at 458.8 ps, its registers at about 950.7 against the top's mean 689.2 ps.
    [INFO FLW-0912] Clock balance: u_lane7 clock pin at 483.2 ps, its registers at about 975.1 against the top's mean 689.2 ps.

Run 20 routed and signed off
----------------------------

Run 20's detailed route on eight threads converged to no violations in 39 minutes at a peak of
12.6 GB (16,311, 2,059 and 1,480 after the first three passes). Fill, the final report and a GDS that
merges lane run 10's GDS into every lane cell followed. ``signoff run signoff/det_top.toml -D variant=t14
-D lane_variant=b10 -D lane_views=build/det_lane/abstract_b10_final`` (out ``build/signoff/top-t14``)
read the lanes by the views of lane run 10's final database. Its ``drc`` was still running when this
record was written. Among the checks that pass are ``mutants``, ``routing``,
``clocks`` (24 of 24), ``power``, ``ir``, ``grid``, ``gatesim`` (18 of 18), ``bench``, ``crossings`` and
``sdc``. The failures::

    fail loop / drivers: 32 nets with drivers that can fight: scan_out[10], scan_out[11], ...
    fail lef/det_lane: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
    fail shorts: 5 shorts: _11969_ to net14549 to sample_head_data[83], g_south[7].u_south_clamp.scan_out[3]
      to net22275, _06381_ to the inside of u_lane4, net9911 to net9931 to the inside of u_lane0, ...
    fail setup/func/SS: -0.021519 ns, u_distributor.u_walker.eight$_SDFFE_PN0P_/QN to
      g_merge[3].u_llr_stage.remaining[6]$_SDFFE_PN0P_/D; 51 of 15751 endpoints miss, by 0.4768 ns in all
    fail hold/func/FF: -0.040562 ns, u_lane1/sf_ready to g_spine[1].u_soft_pipe.g_stage[1].u_slice.skid_valid;
      37 of 15780 endpoints miss, by 0.3354 ns in all
    fail slew/func/SS: 4 pins over; worst input336/A 0.4072 ns (at most 0.32)
    fail registers: 911 of 7683 registers' next states differ from the RTL

The fighting drivers and the loops (``structure``, ``equiv``) are the scan output hook's naming fault:
the inner net left under each port's name is the port in the written netlist (fixed in ``5cb3d16``,
run 21 below). The LEF differences come from routing the top against the views of lane run 10's tree,
while sign-off compares with its final database, whose route repair swapped threshold flavours and so
changed the implant obstructions. The shorts into ``u_lane0`` and ``u_lane4`` are likely of the same
origin and the others were not looked into. The RTL comparison was not read apart from the naming fault.
The hold misses at FF are lane inputs and outputs in the spine (``sf_ready``, ``llr_data``), where run 16
missed on the decoder port.

Run 21
------

Run 21 (``t15``) repeats run 20 with the scan output hook of ``5cb3d16``, from synthesis. Its detailed
route repeats run 20's pass by pass (16,311 and 2,059 violations after the first two passes) and ends
without violations, since the fix renames nets and moves nothing. Its fill and GDS had not run when this
record was written, so its netlist has not yet been checked for the fighting drivers, and the top's scan
shift and power cycle checks have not run on a netlist without the naming faults.

Not run or not checked
----------------------

- A finished detailed route of the top before run 16. Runs 14 and 15 stopped
  the router after its first pass, so their fill, GDS and sign-off figures are
  those of an unfinished route.
- Gate-level simulation, equivalence, DRC and LVS of the top in ``signoff run``
  (left out of run 14's sign-off run, see its section below).
- Run 15's detailed route, and a sign-off run of the new RTL on any layout.
  Its timing figures come from the tree and from global route only.
- Timing across the lane boundary rests on views of the lane's clock tree, not
  of a routed lane, and is an estimate.
- Run 16's sign-off left out gate-level simulation, proofs, crossings, drc and
  lvs. The lanes' power rests on lane run 7's unfinished route and on the
  fakeram typical view, so the IR figures are estimates.
