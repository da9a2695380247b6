Lane clock tree
===============

Run 1 built the clock tree on the placed lane of run 1 (RTL of 05:03 UTC, see the placement record) to test
the tree hooks and hold repair at full size, and run 3 did the same on the RTL of 06:40 UTC. Setup was not
repaired after the tree in either (``CTS_REPAIR_ITERATIONS=0``). Run 1 misses by about 700 ps in the RTL,
and an earlier attempt on it spent 20 minutes on 200 iterations without moving the worst path. Figures rest
on estimated parasitics and on the fakeram typical view, so they are estimates.

Run 1: what worked
------------------

The six fakeram clock pins were taken off the clock net before the tree and hung on register leaf nets
after it, each next to its macro::

    [INFO FLW-0902] Clock tree: 6 macro clock pins taken off the tree.
    [INFO FLW-0903] Clock tree: u_channel_store.g_trp\[1\].u_sram.u_ram clocked from clknet_leaf_29_clk_regs, 2.635 um away.
    [INFO FLW-0903] Clock tree: u_llr_reorder.g_group\[1\].g_half\[1\].u_sram.u_ram clocked from clknet_leaf_115_clk_regs, 4.293 um away.

In a first try one channel RAM was hung on a net that drove only clock gates. The choice is now limited to
nets that clock flops directly.

Hold repair cleared the fakeram data inputs, which had started at -69 ps (``wd_in`` of a channel RAM, with
the 10 ps margin), but it needed many buffers and left a few scan paths::

    [INFO RSZ-0046] Found 9611 endpoints with hold violations.
        final |       0 |   17138 |            0 |    +3.9% | -38.126 | -4275.883 | u_solver.g_cell[0].u_cell.recips[2][0]$_DFFE_PP_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree and hold repair
   * - setup WNS (SS)
     - -741.8 ps (not repaired)
   * - hold WNS (FF, 10 ps margin included in the repair)
     - -37.8 ps
   * - hold buffers
     - 17,138
   * - cells, standard cell area
     - 227,633, 27,187 um²
   * - Vt shares
     - RVT 62.7%, LVT 26.8%, SLVT 10.5%
   * - run time
     - 29 minutes, of which hold repair 24

Run 1: gated and free branches are not balanced
-----------------------------------------------

The tree builder puts the 188 clock gates on a tree of their own, as it does for macros, and then balances
the register tree against it::

    [INFO CTS-0011]  Clock net "clk" for macros has 188 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 4224 sinks.

The clock gates drive between 35 and 1,041 flops each, so the latency behind them differs by gate, and no
single delay at the root of the register tree matches all of them. Latencies at the flops (SS, platform
clock wire estimate):

.. list-table::
   :header-rows: 1

   * - tree option
     - earliest flop
     - latest flop
     - spread
   * - default
     - 202 ps (behind ``g_slot[0]`` gate)
     - 466 ps (free branch)
     - 264 ps
   * - ``-balance_levels``
     - 202 ps
     - 466 ps
     - 264 ps
   * - ``-no_insertion_delay``
     - 188 ps (behind a small gate)
     - 564 ps (behind ``u_output`` gate)
     - 376 ps

The spread is what the hold buffers pay for, and it breaks the clock skew target at sign-off.

We then tried, on the placed lane of run 3 (RTL of 06:40 UTC, 44 clock gates), to clone every gate with
more than 64 flops by location before the tree, so that all gated branches are small and alike. That did
not help:

.. list-table::
   :header-rows: 1

   * - run 3, tree only
     - clock gates
     - earliest flop
     - latest flop
     - spread
   * - default
     - 44
     - 199 ps
     - 460 ps
     - 261 ps
   * - gates cloned to at most 64 flops
     - 101
     - 200 ps
     - 483 ps
     - 283 ps

In both, the clock pins of the gates are reached at about 170 ps and the free flops at about 400 ps, so the
register tree is delayed by more than the gated branches need. The splitting script was not kept. The next
attempt is to take the clock gates off the net before the tree, as the macros are, build the register
tree, hang each gate on the register leaf net nearest to it and then build the gated trees with
``clock_tree_synthesis -clk_nets``, so that gated flops come one gate and one small tree after the free ones.

Run 3: tree on the current RTL
------------------------------

The same hooks on the placed lane of run 3 (RTL of 06:40 UTC, 44 clock gates), again without setup repair
after the tree. Every macro now hangs on a register leaf net, and hold repair finished within its margin in
3 minutes::

    [INFO RSZ-0046] Found 5191 endpoints with hold violations.
        final |       0 |   10660 |            0 |    +3.0% |  10.000 |   0.000 | u_solver.u_output.held_cell4[0]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 10660 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3, placed
     - run 3, after the tree and hold repair
   * - setup WNS (SS)
     - -131.9 ps
     - -290.2 ps (not repaired)
   * - setup TNS (SS)
     - -241 ns
     - -477 ns
   * - hold WNS (FF)
     - -11.3 ps
     - +9.7 ps
   * - cells, standard cell area
     - 143,908, 19,274 um²
     - 156,650, 20,693 um²
   * - SLVT share
     - 11.1%
     - 10.4%

The worst setup path after the tree is the enable of a clock gate, which is clocked early::

    u_solver.g_slot[0].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  996.9 1287.1 -290.2 (VIOLATED)

So the unbalanced gated branches cost setup on every clock gate enable as well as hold buffers, and setup
is 158 ps worse than at placement. Balancing the gates against the free flops comes before any setup repair
after the tree.

Run 4 trees: the gated branches moved onto the register tree
------------------------------------------------------------

These trials took the placed lane of run 4 (RTL of commit ``28a3a5a``, 50 clock gates, 11,785 free flops)
through the stock tree builder and then through our own hooks, and were timed with the repair SDC but
without any repair. They ran as one-off sessions (``make ... run`` with a trial script that sources the
flow's hooks), so that each took about 10 minutes instead of a whole clock-tree stage.

The tree builder again put the gates on a tree of their own::

    [INFO CTS-0011]  Clock net "clk" for macros has 50 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 11785 sinks.

.. list-table::
   :header-rows: 1

   * - trial
     - change after the tree
     - free flops (SS)
     - gated flops (SS)
     - setup WNS, TNS
     - hold WNS
   * - 1
     - each gate moved to a register-tree net near it with the right arrival
     - 438.0 ps mean
     - 431.5 ps mean, all flops 372.7 to 508.0 ps
     - -193.5 ps, -34.5 ns
     - -111.8 ps
   * - 2
     - as 3, with ``insert_buffer``
     - stopped: ``[ERROR EST-0104] inconsistent parasitics state``
     -
     -
     -
   * - 3
     - gates over 64 flops split by location (49 copies), then moved, then delay buffers added one at a
       time while timing without parasitics (196)
     - 428.7 ps, 398.9 to 467.0 ps
     - 470.1 ps, 397.3 to 529.2 ps
     - -253.9 ps, -50.9 ns
     - -107.6 ps
   * - 4
     - as 3, the delay buffers set in rounds with parasitics estimated again after each (296 kept)
     - 427.3 ps, 394.4 to 462.1 ps
     - 495.6 ps, 416.7 to 560.0 ps
     - -235.4 ps, -53.6 ns
     - -124.3 ps

Trial 1 balanced the means and kept the flow simplest, so the flow keeps it (``balance_gates.tcl``).
The delay buffers of trials 3 and 4 overshot: buffers stacked on one spot before legalization read faster
than they are, and the gated flops ended 40 to 70 ps late. Splitting the large gates did not help either:
the worst enable, now with 16 gates to drive, ended 71 ps worse (-294.8 ps).

In every trial the worst setup paths end on clock gate enables, which must settle before the gate's own
clock, about one gate latency (100 to 210 ps) plus the ICG's setup time (87 ps at SS) ahead of the flops::

    u_solver.g_slot[1].u_channel_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1062.31 1286.11 -223.79 (VIOLATED)
    u_solver.u_output.u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1045.13 1179.09 -133.96 (VIOLATED)
    u_llr_reorder.g_entry[3].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1167.32 1277.92 -110.60 (VIOLATED)

The enables there come through seven to ten levels of logic from the sequencer (``pass_two_mode``), so the
cure is in the RTL: each gate's enable taken straight from a flop, computed a cycle earlier. The largest
hold misses are the remaining spread of the free tree itself, worst at the south-west corner beside the
channel RAMs (mean arrival 550 ps there, against 460 to 480 ps over most of the lane).

Run 4 tree: the flow with balanced gates
-----------------------------------------

The clock-tree stage of run 4 (``LANE_VARIANT=base``, the same placed lane) then ran with
``balance_gates.tcl`` in ``post_cts.tcl``. There the hook runs after the stage's own legalization, and the
balance came out better than in trial 1::

    [INFO FLW-0913] Gated branches: 50 gates moved, 30 buffers removed; free flops 417.4 ps mean,
        403.9 to 433.6 ps, gated flops 397.1 ps mean, 333.3 to 458.4 ps.

Setup repair stopped at its bound of 3,000 iterations with one clock gate enable left, and hold repair
finished within its 10 ps margin with half the buffers of run 3::

    final |  13 | 1268 |  202 |  25 |  91 | +0.1% | -37.450 | -145.9 | -1141.0 | 207 | u_llr_reorder.g_entry\[3\].u_gate.u_icg/ENA
    [INFO RSZ-0032] Inserted 4943 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4, placed
     - run 4, after the tree and repair
   * - setup WNS (SS)
     - -7.9 ps
     - -37.5 ps (``u_llr_reorder.g_entry[3]`` gate enable; goal -47 ps)
   * - setup TNS (SS)
     - -0.125 ns
     - -1.35 ns
   * - hold WNS
     - -9.4 ps (before the tree)
     - +8.9 ps
   * - cells, standard cell area (without taps and macros)
     - 105,106, 15,303 um²
     - 118,394, 16,758 um²
   * - hold buffers
     -
     - 4,943
   * - Vt shares
     - RVT 68.4%, LVT 23.2%, SLVT 8.4%
     - RVT 69.8%, LVT 21.7%, SLVT 8.4%
   * - run time (six threads)
     -
     - 31 minutes

The figures rest on placement parasitics and on the fakeram typical view, so they are estimates.

Not run
-------

Runs 1 and 3 were not repaired for setup after the tree, and were not routed.

Run 5 tree: the gates on the register trunk
-------------------------------------------

On the placed lane of run 5 (RTL ``95ac30c``, 212 clock gates, 5,378 free flops), the stock tree balances
the gated flops against the free ones on average, but the gates' own tree shares only the clock port with
the register tree. Reconvergence pessimism removal therefore gives nothing back on a path between a free
and a gated flop, and the derate costs about 42 ps on each. A typical path, from the stock tree before
repair::

    442.9 ^ u_solver.u_sequencer.pass_two_mode$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
   1304.2 ^ u_solver.g_cell[0].u_cell.g_register[1].value[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0 1275.9   clock reconvergence pessimism
          -86.7   slack (VIOLATED)

``gate_tree.tcl`` (see the flow notes) moves every gate onto a tree of its own below the first split of the
register trunk and sizes its group buffers by the arrivals read back. The trials below took the stock tree
of variant ``bal`` with the macros hung, ran the hook in a session of its own and timed the result with
the repair SDC at SS and FF, without any repair. Branch offsets are each gated branch's mean arrival less
the free flops' mean.

.. list-table::
   :header-rows: 1

   * - trial
     - free flops
     - gated flops
     - branch offsets
     - setup WNS, TNS, failing endpoints
     - hold WNS, failing endpoints
   * - stock tree
     - 439.0 ps mean, 426.2 to 463.0
     - 440.5 ps mean, 401.9 to 462.1
     - -35 to +23 ps
     - -260.9 ps, -118.8 ns, 3,373
     - -76.2 ps, 4,572
   * - ``gt4``: four region buffers, group sizes chosen on stale parasitics
     - 412.0 ps mean
     - median branch +26 ps late
     - -19 to +80 ps
     - -217.5 ps, -29.8 ns, 1,869
     - -115.1 ps, 6,718
   * - ``gt5``: eight region buffers, group sizes chosen on fresh estimates
     - 437.4 ps mean, 426.8 to 463.6
     - 439.7 ps mean, 396.1 to 459.7
     - -39.7 to +17.3 ps
     - -259.3 ps, -66.1 ns, 3,024
     - -99.7 ps, 4,887
   * - ``gt6``: as ``gt5``, with a delay buffer for groups still early (the flow's hook)
     - 437.4 ps mean, 426.8 to 463.6
     - 440.7 ps mean, 420.7 to 459.7
     - -15.0 to +17.4 ps
     - not timed
     - not timed

In ``gt5``, the worst path from the same flop into the cell registers gets the trunk back (24.5 ps)::

     24.5 1285.4   clock reconvergence pessimism
          -70.6   slack (VIOLATED)

The worst setup path is the same with every tree: ``rst_n`` to the enable of the
``u_llr_reorder.g_entry[0]`` gate, through the port budget, so the worst slack barely moves. The setup
misses between the sequencer and the cell registers fell from 2,029 endpoints to 1,718 in ``gt5``. ``gt4``
shows what a late gated branch is worth: with the gates some 26 ps late, TNS fell to -29.8 ns and the
gate enables gained 43 ps, while hold lost 39 ps and 2,100 endpoints. The flow keeps the branches
balanced.

What failed:

- Sizing a group buffer by ``swapMaster`` and reading the arrivals at once. The swap drops the estimated
  wires of the nets on the buffer, so the arrivals read were too early and the sizes wrong (``gt4``).
  Every size step now estimates the parasitics again, about 35 s each.
- ``clock_tree_synthesis -clk_nets`` on one net holding all 212 gate pins. It built a plain tree of four
  buffer levels without the gates' insertion delays, then stopped on a segmentation fault while placing
  dummy loads.

The whole clock-tree stage then ran with the hook (variant ``b7``, the same placed lane, three threads,
43 minutes, of which the hook about 12). The hook gave the same arrivals as ``gt6``::

    [INFO FLW-0924] Gate tree: 89 old buffers removed; free flops 437.4 ps mean, 426.8 to 463.6 ps, gated
        flops 440.7 ps mean, 420.7 to 459.7 ps, worst branch mean +17.4 ps, 5 branches beyond 15 ps.
    final |   5 |   398 |   73 |   14 |   46 | +0.1% | -138.642 | -1831.3 | -26120.0 | 1155 | u_llr_reorder.g_entry\[0\].u_gate.u_icg/ENA
    [INFO RSZ-0046] Found 11005 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11104 hold buffers.

Variant ``b6`` is the stock tree, built with ``-balance_levels`` (``b7`` without it), and was stopped
during hold repair, so only its setup figures compare.

.. list-table::
   :header-rows: 1

   * - figure
     - ``b6``, stock tree
     - ``b7``, gate tree
   * - setup WNS, TNS, failing endpoints before repair
     - -263.9 ps, -120.4 ns, 3,386
     - -259.6 ps, -62.8 ns, 2,982
   * - the same after setup repair (3,000 iterations)
     - -143.4 ps, -95.8 ns, 3,055
     - -138.6 ps, -26.1 ns, 1,155
   * - hold endpoints before hold repair
     - 10,655
     - 11,005
   * - hold WNS after repair, hold buffers
     - not finished
     - -71.4 ps (``wd_in`` of a channel RAM), 11,104
   * - cells, standard cell area (without taps and macros)
     -
     - 108,199, 15,898 um²

The worst setup path is still the ``rst_n`` path to a gate enable, which the tree cannot reach. Hold
repair stopped short of its margin at the channel RAMs' data inputs, which were also the worst hold
endpoints of ``b6`` when it was stopped (-60.4 ps after 5,694 buffers).

Not run: ``gt6`` was not timed on its own (the session was stopped for memory while the lane was being
routed), and ``b7`` has not been routed, so its figures rest on placement parasitics.

Global route of ``b7``, and where the hold misses are
------------------------------------------------------

``b7`` was taken through global routing, which needed 11 extra iterations (run 5 needed more than 15)
and ended without overflow in 20 minutes, 10 of them pin access::

    M2              877275        299415           34.13%             0 /  0 /  0
    M3             1226403        588627           48.00%             0 /  0 /  0
    M4              940464        175299           18.64%             0 /  0 /  0
    M5              970286        207811           21.42%             0 /  0 /  0
    M6              673647         34263            5.09%             0 /  0 /  0
    Total          4688075       1305415           27.85%             0 /  0 /  0

The hold misses of the gate tree before repair (trial ``gt6``, the last trial of the hook, estimated
parasitics) were counted by endpoint pin. Three quarters are scan inputs::

    hold endpoints below 0: 4764
    HOLD D               627 worst -85.6 ps
    HOLD RAM:addr_in      16 worst -10.2 ps
    HOLD RAM:ce_in         1 worst -2.2 ps
    HOLD RAM:wd_in       563 worst -88.8 ps
    HOLD SI             3557 worst -58.9 ps

The chains are stitched by location before the tree exists, so neighbours on a chain often hang on
different branches, and a direct ``QN`` to ``SI`` connection has no delay to cover their skew and the
derate. Stitching again after the tree, in the order of the clock leaves, would remove most of these
without buffers. The RAM data inputs need their 50 ps of hold in any case. Neither has been tried yet.

Scan order after the tree
-------------------------

``scan_restitch.tcl`` stitches each chain again after the gate tree, keeping its flops and its ends, so
that the flops of one clock leaf net follow each other. On the same trial database (the gate tree on run
5's placement, estimated parasitics, before repair) it took the hold misses from 4,764 to 1,357::

    [INFO FLW-0931] Scan order: chain 0, 4055 flops on 454 clock leaf nets.
    hold endpoints below 0: 1357
    HOLD D               508 worst -85.6 ps
    HOLD RAM:addr_in      15 worst -10.2 ps
    HOLD RAM:ce_in         1 worst -2.2 ps
    HOLD RAM:wd_in       562 worst -88.8 ps
    HOLD SI              271 worst -58.9 ps

.. list-table::
   :header-rows: 1

   * - hold misses before repair
     - chains by location
     - chains by clock leaf
   * - scan inputs (``SI``)
     - 3,557
     - 271
   * - flop data inputs (``D``)
     - 627
     - 508
   * - RAM inputs
     - 580
     - 578
   * - all
     - 4,764
     - 1,357

The flow now sources it after the gate tree. The tree stage has not been run whole with it, so hold
buffers and setup after repair are not measured yet, and the longer scan wires between leaves are not
judged until a route.

Run 6 tree: the restitched chains through a whole tree stage
------------------------------------------------------------

Lane run 6 (``LANE_VARIANT=r6``) built the tree on run 5's placed database (the same database as ``b7``)
with the flow's hooks in order: macro clocks detached, the gate tree, the chains restitched by clock leaf,
then setup and hold repair. The gate tree came out as in ``b7``::

    [INFO FLW-0924] Gate tree: 89 old buffers removed; free flops 437.4 ps mean, 426.8 to 463.6 ps, gated flops 440.7 ps mean, 420.7 to 459.7 ps, worst branch mean +17.4 ps, 5 branches beyond 15 ps.
    [INFO FLW-0931] Scan order: chain 0, 4055 flops on 454 clock leaf nets.
    [INFO RSZ-0046] Found 3377 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6839 hold buffers.

Hold repair then met its margin, which ``b7`` had not. Setup repair started from more failing endpoints
(3,237 against 2,982) and ended with more total slack missing. The likely cause is the longer scan
wires between clock leaves, which load the flops' outputs, but this was not traced.

.. list-table:: Tree stage of run 5's placement (estimated parasitics)
   :header-rows: 1

   * - figure
     - ``b7`` (chains by location)
     - run 6 (chains by clock leaf)
   * - hold endpoints before repair
     - 11,005
     - 3,377
   * - hold buffers
     - 11,104
     - 6,839
   * - hold WNS after repair (ps)
     - -71.4
     - +8.8
   * - setup WNS / TNS after repair (ps / ns)
     - -138.3 / -26.4
     - -138.3 / -36.1
   * - cells, area without macros
     - 108,199, 15,898 um²
     - 103,941, 15,589 um²
   * - SLVT share
     - 8.6%
     - 8.9%

The worst setup path is unchanged, ``rst_n`` into the enables of the LLR output FIFO's clock gates.

Placement margin trial (``p7``)
-------------------------------

The tree costs setup on most paths of the lane, through the 5% derate on the clock paths and the spread
between branches, while placement repairs against an ideal clock. Trial ``p7`` repaired run 5's global
placement against a setup margin of 40 ps (``PLACE_SETUP_MARGIN``, two threads) and then ran the tree stage
as run 6 did. Placement repair ended at +14.9 ps with 1,129 endpoints under the margin, for 0.1% more area::

    final |       0 |    1551 |       70 |     21 |    50 |    +0.1% |   14.874 |        0.0 |        0.0 |   1129 | u_demapper.code_valid$_SDFFE_PN0P_/D

.. list-table:: Tree stage, estimated parasitics, SS
   :header-rows: 1

   * - figure
     - run 6 (no margin)
     - ``p7`` (40 ps margin)
   * - setup endpoints before repair
     - 3,237
     - 2,012
   * - setup WNS / TNS after repair (ps / ns)
     - -138.3 / -36.1
     - -150.1 / -21.4
   * - failing endpoints after repair
     - 1,842
     - 1,288
   * - hold buffers, hold WNS
     - 6,839, +8.8 ps
     - 7,115, +6.9 ps
   * - cells, SLVT share
     - 103,941, 8.9%
     - 104,205, 9.8%

An analysis of ``p7``'s failing endpoints (placement parasitics with the clock wires on M5, 1,427 endpoints,
TNS -28.0 ns) puts 1,121 of them within 30 ps, mostly registers of the MAC cells. Of the 213 between -50
and -100 ps, 96 are the solver's ``instruction`` registers and most of the rest other registers with a
synchronous reset, all reached from ``rst_n`` through its fanout tree, like the LLR FIFO's gate enables
at -150 ps. The registered reset inside the lane takes these off the lane input.

Registered reset with the margin (``p8``)
-----------------------------------------

Trial ``p8`` took the RTL of ``dd8871e`` (the lane registers ``rst_n`` once) through synthesis and
placement with the 40 ps margin (global placement on three threads, so its placement is not the one that
``make`` gives on eight) and through the tree stage of run 6. Placement repair ended at +6.3 ps with 793
endpoints under the margin. After the tree the lane misses on four endpoints only, the LLR FIFO's gate
enables, now reached from ``llr_ready``::

    [INFO RSZ-0094] Found 1414 endpoints with setup violations.
    final |       8 |     213 |       84 |      8 |    44 |    +0.0% |  -39.884 |      -39.9 |     -113.8 |      4 | u_llr_reorder.g_entry\[1\].u_gate.u_icg/ENA
    [INFO RSZ-0032] Inserted 2763 hold buffers.

.. list-table:: Tree stage, estimated parasitics, SS
   :header-rows: 1

   * - figure
     - run 6
     - ``p7``
     - ``p8``
   * - setup WNS / TNS after repair (ps / ns)
     - -138.3 / -36.1
     - -150.1 / -21.4
     - -40.4 / -0.131
   * - hold buffers, hold WNS
     - 6,839, +8.8 ps
     - 7,115, +6.9 ps
     - 2,763, +9.7 ps
   * - cells, SLVT share
     - 103,941, 8.9%
     - 104,205, 9.8%
     - 102,956, 10.1%

The gate tree balanced less well here (gated flops 463 to 523 ps against free flops 469 to 509 ps, worst
branch +31.7 ps), and hold repair still met its margin. ``p8`` has not been routed.
