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
   * - lane run 5 (*Lane routing*), RTL ``95ac30c``
     - lane
     - placed
     - -5.1
     - -0.098
     - -10.6 (before the tree)
     -
     - not run
     - 94,317 cells, 14,235 um², 9.2% SLVT
   * - lane run 5 tree (*Lane routing*)
     - lane
     - clock tree (gate-moving hook), repaired
     - -203.1
     - -73.0
     - -184.0
     -
     - not run
     - 108,222 cells, 15,908 um² (10,950 hold buffers)
   * - lane ``b6`` (*Lane routing*)
     - lane
     - stock clock tree, setup repaired, hold repair stopped
     - -143.4
     - -95.8
     - -60.4 (during hold repair)
     -
     - not run
     -
   * - lane ``b7`` (*Lane clock tree*, run 5 tree)
     - lane
     - clock tree with the gates on the register trunk, repaired; global route
     - -138.3 (after the tree)
     - -26.4
     - -71.4
     - 0
     - not run
     - 108,199 cells, 15,898 um² (11,104 hold buffers)
   * - lane run 5 route (*Lane routing*)
     - lane
     - global route; detailed route stopped in its second pass
     -
     -
     -
     - 0
     - 34,379 after the first pass
     - 36.2 GB peak in the first pass
   * - lane run 6 tree (*Lane clock tree*)
     - lane
     - clock tree on run 5's placement, chains restitched by clock leaf, repaired
     - -138.3
     - -36.1
     - +8.8
     -
     - not run
     - 103,941 cells, 15,589 um² (6,839 hold buffers)
   * - lane ``g1`` (*Lane routing*)
     - lane
     - global route of ``b7``'s tree with 0.55 / 0.45 / 0.15 layer adjustments, stopped in extra iterations
     -
     -
     -
     - not cleared after 16 extra iterations
     - not run
     -
   * - lane run 6 route (*Lane routing*)
     - lane
     - global route; detailed route stopped early in its second pass
     -
     -
     -
     - 0
     - 51,281 after the first pass
     - 36.4 GB peak, 837 mm of wire
   * - lane ``p7`` (*Lane clock tree*)
     - lane
     - run 5's global placement repaired to a 40 ps margin; clock tree, repaired
     - -150.1
     - -21.4
     - +6.9
     -
     - not run
     - 104,205 cells, 15,608 um² (7,115 hold buffers)
   * - lane ``p8`` (*Lane clock tree*), RTL ``dd8871e``
     - lane
     - synthesis, placement with the 40 ps margin (three threads), clock tree, repaired; global route
     - -40.4 (four gate enables)
     - -0.131
     - +9.7
     - 0
     - not run
     - 102,956 cells, 15,492 um² (2,763 hold buffers)
   * - lane run 7 tree (*Lane routing*), RTL ``805530d``
     - lane
     - synthesis, placement with the 40 ps margin (eight threads), clock tree, repaired
     - -45.5 (four gate enables), placed +2.2
     - -3.476
     - +9.0
     -
     - not run
     - 103,865 cells, 15,598 um² (6,237 hold buffers)
   * - lane run 7 route (*Lane routing*)
     - lane
     - global route; first detailed-route pass only (thirteen threads, 1 h 28 min, 36.7 GB); fill; GDS
       (see the record); repair after routing stopped
     - -771.1 on the unfinished route's extraction
     - -653
     - -358.5
     - 0
     - 49,673 router markers after the first pass
     - 21,641 um², 53% utilization
   * - lane ``p9`` (*Lane routing*), RTL ``2ae6e21``
     - lane
     - synthesis, placement with the 40 ps margin (six threads), clock tree, repaired
     - -102.4 after the tree, placed -83.4
     - -72.3
     - +9.2
     -
     - not run
     - 106,017 cells, 15,749 um² (6,333 hold buffers)
   * - lane ``r8`` (*Lane routing*), RTL ``805530d``
     - lane
     - run 7's floorplan placed at density 0.56 (eight threads), clock tree, repaired; global route with
       M2 at 0.5 and M3 at 0.35 (53 extra iterations, 49 min)
     - -49.9 after the tree, placed -12.1
     - -29.0
     - +9.9
     - 0
     - not run
     - 105,663 cells, 15,751 um² (7,620 hold buffers)
   * - lane run 8, ``b8`` (*Lane routing*), RTL ``6456ca8``
     - lane
     - synthesis, placement at density 0.56 (eight threads), clock tree, repaired; global route (16 min)
     - -48.3 after the tree, placed -23.9
     - -18.2
     - +9.4
     - 0
     - not run
     - 107,402 cells, 15,880 um² (8,851 hold buffers)
   * - lane run 9, ``b9`` (*Lane routing*), RTL ``b87f806``
     - lane
     - synthesis, placement at density 0.56 (three threads), clock tree, repaired; global route (48 min,
       12 clock NDRs dropped); detailed route on twelve threads stopped in its third pass; taken again
       from a clean checkout on a new machine with the same figures through the second pass
     - +0.3 after the tree, placed +25.3
     - 0
     - +8.4
     - 0
     - 45,621 after the first pass, 8,883 after the second
     - 102,867 cells, 15,485 um² (6,578 hold buffers)
   * - lane run 10, ``b10`` (*Lane routing*), RTL ``b87f806``
     - lane
     - run 9 with one site of cell padding (three threads to global route); global route without repair
       (6 min); detailed route converged to 4 violations in 48 passes (twelve threads, 2 h 07 min,
       41.6 GB); repair after routing, fill, GDS; ``signoff run`` in all three modes
     - +0.5 after the tree, placed +28.9; -634.2 at global route; -457.5 extracted before the ECO,
       -1,170.3 after it; sign-off -263 at SS
     - -78.7 at global route
     - +6.9 after the tree; sign-off -65.3 at SS, -60.1 at FF
     - 0
     - 39,004, 6,542, 4,672, 123 after passes 1 to 4; 4 at the end (M4 spacing at the RAM seams)
     - 103,188 cells, 15,546 um² after the tree (6,361 hold buffers); 896 mm of wire
   * - lane ``b11`` (*Lane routing*), RTL ``b87f806``
     - lane
     - padding at legalization only; clock tree, global route (14 clock NDRs dropped)
     - -1.8 after the tree, placed +24.3
     - -0.006
     - +8.3
     - 0
     - not run
     - 103,603 cells, 15,538 um² (7,320 hold buffers)
   * - lane ``b12`` (*Lane routing*), RTL ``b87f806``
     - lane
     - run 10's tree, global route resistance-aware with repair on its parasitics (20 min)
     - -8.9 at global route
     - -0.051
     - +9.8
     - 0
     - not run
     - 684 buffers added at global route (221 setup, 463 hold)
   * - lane ``b13`` (*Lane routing*), RTL ``b87f806``
     - lane
     - whole flow with a gap of four M4 pitches between stacked RAMs; tree stopped in the gate tree hook,
       then repaired to -136.8 with the port's net as trunk; stopped
     - -136.8 during the tree's repair
     -
     -
     -
     - not run
     -
   * - lane run 11, ``b14`` (*Lane routing*), RTL ``b87f806``
     - lane
     - run 10's placement, tree with the fixed restitch, global route resistance-aware with repair (22 min);
       detailed route to 4 violations in 60 passes (twelve threads, 2 h 38 min, 41.7 GB); repair after
       routing with the parasitics read again each round; fill, GDS; ``signoff run`` in all three modes
     - -55.6 after the tree; -8.3 at global route; -15.4 extracted before the repair, +0.3 after it;
       sign-off +2.4 at SS
     - -0.122 at global route; 0 after the repair and at sign-off
     - +9.7 at global route; sign-off +1.2 at FF
     - 0
     - 36,591, 6,687, 5,013, 161 after passes 1 to 4; 4 at the end (M4 spacing at the RAM seams)
     - 103,892 cells, 15,609 um² (10.2% SLVT); 885 mm of wire
   * - lane ``b10e`` (*Lane routing*)
     - lane
     - repair after routing again on a copy of run 10's routed database, the parasitics read again after
       each round
     - -457.5 before, -262.8 after (sign-off of run 10: -263)
     - -39.3 before, -7.08 after
     - -75.7 before, -65.1 after
     -
     - as run 10
     - 1,951 cells to SLVT, 2,296 to RVT
   * - lane run 12, ``r12`` (*Lane routing*), RTL ``b87f806``
     - lane
     - whole flow from a clean checkout, M5 straps half a pitch in (``409c21d``); global route (26 min of
       repair); detailed route on twelve threads stopped at 80% of its second pass
     - -17.8 after the tree, placed -6.1; -34.9 at global route
     - -0.242 after the tree
     - +9.5 after the tree; +6.0 at global route
     - 0
     - 37,291 after pass 1, 12,558 at 80% of pass 2 (stopped)
     - 95,665 cells at synthesis, 103,987 at global route
   * - lane ``b15`` (*Lane routing*), RTL ``b87f806``
     - lane
     - ``b13``'s placement (RAMs four M4 tracks apart), tree with the new trunk rule, global route with
       repair (19 min)
     - -1.2 after the tree; -29.3 at global route (ingress stage registers)
     - -0.001 after the tree; -0.384 at global route
     - +8.8 after the tree; +5.3 at global route
     - 0
     - not run
     - 1,090 mm of wire at global route
   * - top trial ``s1`` (*Top placement, clock tree and routing*)
     - top
     - RTL changes without the slice enables, placed on lane run 7's placed views, tree on its tree views
     - -227.3 (slice gate enables)
     -
     -
     -
     - not run
     - development run of the flow's clamp enable trees and scan output buffers
   * - top run 15, ``t9`` (*Top placement, clock tree and routing*), RTL ``7bef8a8``
     - top
     - synthesis, placement, clock tree on lane run 7's tree views, global route with repair
     - -96.5 after the tree, -76.9 after global route repair
     - -4.53 after the tree, -4.84 after global route repair
     - -35.6 after the tree, -39.9 after global route repair
     - 0
     - not run
     - 38,140 cells at synthesis; 9,273 hold buffers; 471 nets across the spine on 23.3% of its tracks
   * - top run 18, ``t12`` (*Top placement, clock tree and routing*), RTL ``301f786``
     - top
     - synthesis to global route with repair (three threads), lane run 10's tree views
     - -393.0 at global route (scan outputs timed at 943 ps)
     - -5.0
     - -17.6 at FF (the ready copies)
     - 0
     - not run
     - 10,213 hold buffers
   * - top run 19, ``t13`` (*Top placement, clock tree and routing*)
     - top
     - run 18 with scan output buffers kept ``dont_touch``; stopped at global route repair (RSZ-3006)
     -
     -
     -
     -
     - not run
     -
   * - top run 21, ``t15`` (*Top placement, clock tree and routing*), RTL ``301f786``
     - top
     - run 20 with the scan output hook of ``5cb3d16``; detailed route repeating run 20's, to no violations;
       fill and GDS not run when recorded
     -
     -
     -
     - 0
     - 16,311, 2,059 after passes 1 and 2; 0 at the end
     -
   * - top run 22, ``t16`` (*Top placement, clock tree and routing*), RTL ``301f786``
     - top
     - run 21 from synthesis with lane run 10's final views; detailed route (eight threads) to no
       violations; fill, GDS with lane run 11's GDS; sign-off with lane run 11's views (see record)
     - -70.5 at global route (lane 7's clamp enable)
     - -0.132 at global route
     - -40.5 at FF at global route (decoder port registers, TNS -1.95 ns)
     - 0
     - 16,077, 2,337, 1,448 after passes 1 to 3; 0 at the end (44 min, 14.4 GB)
     - 51,925 cells (7.0% SLVT); 460 nets across the spine on 22.8% of its tracks
   * - top trial ``t17`` (*Top placement, clock tree and routing*)
     - top
     - run 22 with the clamp enable registers held beside ``pwr_south_iso``; to global route; not kept
     - -44.4 at global route
     - -0.129
     - -97.5 at FF (the power controller's ``iso`` register)
     - 0
     - not run
     -
   * - top trial ``t18`` (*Top placement, clock tree and routing*)
     - top
     - run 22 from placement with a buffer after each gated scan output; to global route
     - -45.0 at global route (lane 7's clamp enable)
     -
     - -38.9 at FF (decoder port registers)
     - 0
     - not run
     -
   * - lane run 13, ``r13`` (*Lane routing*), RTL ``a0eda6e``
     - lane
     - from synthesis with word-by-word register arrays, ``-nofsm``, the RAM gap and the M5 straps half a
       pitch in (three threads to global route); detailed route on twelve threads stopped in its fourth
       pass after 4 h 25 min
     - +23.8 placed; +0.03 after the tree; -7.5 at global route
     -
     - +10.0 after the tree; +5.2 at global route
     - 0
     - 39,535, 7,516, 5,463 after passes 1 to 3; 4,129 at 30% of pass 4
     - 95,457 cells at synthesis, 104,878 after the tree
   * - lane run 14, ``r14`` (*Lane routing*), RTL ``bda46ed``
     - lane
     - from synthesis with the reciprocal floor on pivots only and the M5 straps back at 0.3 um with one
       more pair at the east edge (three threads to global route); detailed route on twelve threads
       stopped in its third pass after 3 h 37 min
     - -2.0 placed; -82.4 after the tree (``scan_out[3]`` alone); -3.3 at global route
     -
     - +9.3 after the tree
     - 0
     - 37,489, 6,714 after passes 1 and 2; 6,025 at 40% of pass 3
     - 95,357 cells at synthesis; 1,106,150 um at global route
   * - lane run 15, ``r15a`` (*Lane routing*), RTL ``bda46ed``
     - lane
     - run 14's tree with layer adjustments of 0.55 on M2, 0.5 on M3 and 0.15 on M4 to M6 at global
       route (42 min, three threads); detailed route on twelve threads stopped early in its third pass
     - -4.5 at global route
     -
     -
     - 0
     - 35,634, 5,367 after passes 1 and 2 (1 h 01, 1 h 48)
     - 1,154,329 um at global route
   * - lane run 16, ``r16`` (*Lane routing*), RTL ``bda46ed``
     - lane
     - run 14's tree through global route with run 15's adjustments and the spacing rule on the clock
       trunk only (42 min, three threads); detailed route on twelve threads to no violations in seven
       passes (1 h 24 min, 39.9 GB); repair after routing with hold chains (flow ``da8c33d``), fill, GDS;
       port net names mended on the final database (``r16e``, ``9bcdbd7``)
     - -2.6 at global route; -44.8 extracted before the swaps, +1.6 after them
     - 0 after the swaps
     - +10.0 at global route; +4.5 extracted before the swaps, +6.4 after them
     - 0
     - 25,490, 3,228, 2,155 after passes 1 to 3; 0 at the end
     - 1,119,541 um at global route, 906 mm routed; 106,757 cells, 8.8% SLVT, 53.9% utilization
   * - trial ``r15b`` (*Lane routing*, Run 15)
     - lane
     - run 14's tree with 0.45 on M2, 0.4 on M3 and 0.2 above; stopped in global route
     -
     -
     -
     - overflow after 30 extra iterations
     - not run
     -
   * - lane run 17, ``base`` (*Lane routing*, Run 17), RTL ``bda46ed``
     - lane
     - ``make lane-final`` from an empty build folder; routed to no violations (1 h 00 min, twelve
       threads); fill stage first with the placed cells locked, then again unlocked
     - +1.1 locked, +1.4 unlocked
     - 0.0
     - -9.1 locked, +6.5 unlocked
     - 0
     - 25,490, 3,228, 2,155 after passes 1 to 3; 0 after 7
     - 1,119,541 um at global route, 906 mm routed; 565 hold buffers after routing
   * - top trial ``tc1`` (*Top placement, clock tree and routing*, Trial tc1), RTL ``301f786``
     - top
     - from synthesis on views of the lane's CI placement (no buffering, no tree); global route without its
       repair; detailed route on fourteen threads (1 h 19 min); repair after routing with hold chains
     - not meaningful (lane views from global placement)
     -
     -
     - 0
     - 23,126, 4,607, 4,024 after passes 1 to 3; 0 after 13
     - 536,353 um of wire; repair: 241 hold buffers, 4,491 cells moved
   * - top trial ``tc2`` (*Top placement, clock tree and routing*, Trial tc2), RTL ``301f786``
     - top
     - repair after routing on ``tc1``'s route with the placed cells locked; incremental detailed route
       on eight threads (1 h 03 min); stopped in the flavour swaps
     - not meaningful (lane views from global placement)
     -
     -
     -
     - 2,141 after pass 1; 0 after 10
     - 539,469 um of wire; repair: 245 new cells, 0 cells moved
   * - top run 26, ``t26`` (*Top placement, clock tree and routing*, Run 26), RTL ``301f786``
     - top
     - placed on lane run 17's tree views, tree onwards on its final views; detailed route on eight threads
       (1 h 06 min); repair after routing with the placed cells locked (111 hold buffers, 0 cells moved),
       incremental route to no violations; fill and sign-off not run
     - +1.1 (repair's own extraction)
     - 0.0
     - -0.9
     - 0
     - 16,356 after pass 1; 0 after 8; repair route 575 after pass 1, 0 after 5
     - 551,757 um at global route; SLVT 4,122 of 61,453 cells
   * - top run 25, ``t25`` (*Top placement, clock tree and routing*), RTL ``301f786``
     - top
     - from synthesis on views of lane run 16's final database, clamp enable registers at the west end of
       their clamps; detailed route on seven threads to no violations in seven passes (1 h 42 min); repair
       after routing started and stopped
     - +1.8 placed; -30.7 after the tree; -8.2 at global route; -24.0 extracted before repair
     - -0.029 at global route
     - -27.5 at FF at global route; -18.1 extracted before repair
     - 0
     - 15,818, 2,119, 1,350 after passes 1 to 3; 0 at the end
     - 446 nets across the spine on 22.1% of its tracks; 456,137 um of wire
   * - top run 24, ``t24`` (*Top placement, clock tree and routing*), RTL ``301f786``
     - top
     - synthesis and placement on views of lane run 16's tree, tree and global route (34 min) on views of
       its final database; detailed route on eight threads (1 h 48 min), repair after routing by swaps
       alone, GDS, sign-off
     - -52.6 placed; -93.1 at global route; sign-off -11.9 (lane 7's clamp enable); flat -76.1
     - -0.012 at sign-off
     - -7.5 at FF at sign-off (47 endpoints, decoder port registers); flat -18.1 (into lane 3)
     - 0
     - 16,594, 2,068, 1,392 after passes 1 to 3; 0 at the end
     - 430 nets across the spine on 21.3% of its tracks; 455,829 um of wire; 52,013 cells, 7.1% SLVT
   * - top run 23, ``t23`` (*Top placement, clock tree and routing*), RTL ``301f786``
     - top
     - from synthesis with views of lane run 12's global route; global route (26 min); detailed route on
       eight threads stopped in its third pass, then taken again from global route to no violations in
       seven passes (1 h 45 min, 13.8 GB); repair after routing with lane run 13's global-route views
       not finished
     - -113.1 at global route (lane 7's clamp enable); -153.1 extracted with lane run 13's views (the LLR
       merge behind lane 6)
     - -0.155 at global route
     - -32.6 at global route
     - 0
     - 16,495, 2,030, 1,400 after passes 1 to 3; 0 at the end
     - 461,813 um of wire
   * - top run 20, ``t14`` (*Top placement, clock tree and routing*), RTL ``301f786``
     - top
     - synthesis to global route with repair, lane run 10's tree views; detailed route converged in
       39 min (eight threads, 12.6 GB); fill, GDS with lane run 10's GDS; sign-off in all three modes
       with lane run 10's final views (drc still running when recorded)
     - -46.1 at global route (lane 7's clamp enable); sign-off -21.5
     - -0.059
     - -26.0 at FF (the ready copies)
     - 0
     - 16,311, 2,059, 1,480 after passes 1 to 3; 0 at the end
     - 9,233 hold buffers; no scan output over the slew limit
   * - top run 17, ``t11`` (*Top placement, clock tree and routing*), RTL ``301f786``
     - top
     - synthesis to global route with repair (three threads), lane run 7's tree views
     - -58.1 at global route (lane 7's clamp enable); output +30.8
     -
     - -20.7 at FF (the ready copies)
     - 0
     - not run
     - 453 nets across the spine on 22.4% of its tracks
   * - top run 16, ``t10`` (*Top placement, clock tree and routing*), RTL ``6456ca8``
     - top
     - synthesis to global route with repair (five threads), the grid of *Top static IR drop*; detailed
       route converged in seven passes (eight threads, 1 h 36 min, 12.7 GB); fill; GDS with lane run 7's
       GDS; sign-off of lock, placement, macros, grid, routing, antenna, power, ir, slack, clocks, electrical
     - -19.3 (output -17.1)
     - -0.076
     - -15.5 at FF
     - 0
     - 0 (routing passes)
     - 7,327 um² of cells, 460.5 mm of wire
   * - top run 15 route, ``t9`` (*Top placement, clock tree and routing*)
     - top
     - first detailed-route pass (eight threads, 35 min, 10.9 GB), fill, GDS with lane run 7's GDS;
       sign-off of lock, placement, macros, grid, power, ir, slack, clocks, electrical
     - -60.3
     - -3.096
     - -26.3 at FF
     - 0
     - 15,348 after the first pass
     -
   * - top run 14, ``t8`` (*Top placement, clock tree and routing*)
     - top
     - clock tree on run 12's placement against lane run 6's tree views; global route; first detailed-route
       pass, fill, GDS with empty lane cells; sign-off without gate-level simulation, proofs and decks;
       figures from sign-off's extraction
     - -42.9
     - -1.115
     - -30.9 at FF (-48.1 at SS)
     - 0
     - 13,420 after the first pass
     - 7,120 hold buffers; 427 nets across the spine on 21.1% of its tracks
   * - top run 13, ``t7`` (*Top placement, clock tree and routing*)
     - top
     - clock tree on run 12's placement, clock gate shifts bounded by hold;
       global route (0 overflow) with its repair left running; figures after
       the tree
     - -45.3
     - -4.518
     - -101.3
     - 0
     - not reached
     -
   * - top run 12, ``t6`` (*Top placement, clock tree and routing*)
     - top
     - detailed route stopped after its first pass (placed at -28.2 ps on
       the views of the lane's global placement, tree on the views of the
       lane's tree); figures at global route
     - -136.4 (clamp enable into the spine slices' gate enables)
     - -26.6
     - -131.1 (registers behind shifted clock gates)
     - 0
     - 13,660 after the first pass (stopped)
     - about 10,400 hold buffers; 423 mm of wire
   * - top run 11, ``t5`` (*Top placement, clock tree and routing*)
     - top
     - placed, views of the new lane's global placement
     - -144.2 (merge stage 3, 1,000 um of wire)
     - -0.480
     - -6.6 (before the tree)
     -
     - not run
     - die 726.64 x 545.94 um
   * - top run 10, ``t4`` (*Top placement, clock tree and routing*)
     - top
     - global route (placed at -9.2 ps); detailed route stopped at 70% of
       its first pass
     - -137.1
     - -0.190
     - -54.5 (``dec_*`` input registers)
     - 0
     - 6,758 in the first pass (stopped)
     - 37,090 cells placed, 5,464 um², 6.1% SLVT; 10,117 hold buffers
   * - top run 9, ``t3`` (*Top placement, clock tree and routing*)
     - top
     - placed (repair stopped before legalization)
     - -237.1
     - -53.4
     -
     -
     - not run
     -
   * - top run 8, ``t2`` (*Top placement, clock tree and routing*)
     - top
     - placement repair (stopped)
     - -1,203 (``scan_out[20]``, from unbuffered enables)
     - -3,975
     -
     -
     - not run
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
   * - lane ``n1`` to ``n3`` (*Lane RTL comparison*)
     - lane
     - synthesis, RTL comparison
     -
     -
     -
     -
     - not run
     - 95,203 and 95,457 cells; registers unproved 6,561 (run 12) to 6,083, none proved different

The pictures are ``det_lane_place.png`` (the placed lane),
``det_top_place.png`` (the placed top on stand-in lane views),
``det_lane_route.png`` (lane run 16, routed to the end) and
``det_top_route.png`` (top run 24, routed to the end). *Top static IR drop*
records the fault of the top's grid in run 15 and its fix.
