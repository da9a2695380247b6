Lane synthesis and placement
============================

These runs took the full ``det_lane`` through synthesis, floorplan, scan and placement, to size the
outline, to test the lane's flow and to see how far the RTL is from its clock. Every figure is at SS
(0.63 V, 100 C) with 5% OCV and 3% setup uncertainty, and with the fakeram macros on their typical view
only, so the figures that rest on a macro arc are estimates.

Run 1 used the RTL of 05:03 UTC, frozen as a netlist so that later RTL edits would not restart it. Run 2 is
the RTL of 05:55 UTC, synthesized and globally placed in the CI target. Run 3 is the RTL of 06:40 UTC, taken
through the CI target and then through placement.

Run 1: synthesis sets the outline
---------------------------------

The first synthesis gave a lane about seven times the estimate of the specification's Floorplan section::

    Chip area for module '\det_lane': 27540.401340
      of which used for sequential elements: 4730.043600 (17.17%)

That is 184,466 cells (16,221 flops) and 21,619 um² of standard cells beside 5,921 um² of macros, against
the 27,000 cells estimated. At 110 x 180 um the lane would have been 141% full. We derived a new outline of
172.8 x 345.6 um for 52% (the derivation is in the flow notes), kept the lane tall so that the macro columns
and the pin edge stay as specified, and placed the LLR RAMs from 21.6 um above the south edge, since a 345 um
lane leaves room below them for the output registers.

Run 1: partial blockages break legalization
-------------------------------------------

The first placement stopped in the detailed placer::

    [WARNING DPL-0004] Placed in rows check failed (1160).
    [ERROR DPL-0033] detailed placement checks failed.

All 1,160 cells were taps and end caps inside the 40% density strips kept for hold buffers beside the
macro pin edges. The detailed placer treats a partial blockage as hard. The strips are now soft blockages,
which keep global placement out and leave the sites to the legalizer, so hold buffers can still land next
to the pins. The run was resumed from the resized database with its blockages made soft.

Run 1: placed lane
------------------

Setup repair after global placement did not converge. It was stopped at a bound of 3,000 iterations
(``PLACE_REPAIR_ITERATIONS``), which took 7 minutes::

       0* | ... | -744.688 | -1478791.6 | -6738588.5 |  25500 | u_solver.u_recip.seed_value\[2\]$_DFF_P_/D
    final | ... | -662.639 | -1402905.9 | -6578981.0 |  25490 | u_solver.g_cell\[3\].u_cell.multiply_q\[43\]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - figure
     - run 1, placed
   * - setup WNS (SS)
     - -665.7 ps
   * - setup TNS (SS)
     - -6,553 ns
   * - hold WNS (FF, before the clock tree)
     - -11.6 ps (``fakeram7_64x256`` ``wd_in``)
   * - cells (without taps)
     - 208,022
   * - standard cell area
     - 25,142 um²
   * - utilization (cells, taps and macros over the core)
     - 53.3%
   * - Vt shares
     - RVT 60.2%, LVT 28.5%, SLVT 11.3%
   * - scan chains
     - 4 x 4,055 flops, all 16,221 flops chained
   * - global placement overflow
     - 89 (routing overflow estimate of the placer)
   * - run time
     - synthesis 7 min, floorplan 3 min, global placement 14 min, repair 8 min, legalization 3 min

The floorplan check passes on the placed database (``FLOORPLAN CHECK PASSED``).

The miss is in the RTL, not in placement. The worst paths after global placement run through about 50
gates in one stage:

- the reciprocal seed lookup (``u_solver.u_recip.seed_value``), from ``recip_request`` of a MAC cell, 1,623 ps;
- the complex multiply in each MAC cell (``g_cell[*].u_cell.multiply_i`` and ``multiply_q``), 1,580 to 1,620 ps;
- the MAC cells' register file write (``g_cell[*].u_cell.g_register[*].value``), 1,600 ps;
- ``u_solver.slot_value_late``, 1,576 ps.

Run 2: synthesis of the revised RTL
-----------------------------------

The RTL of 05:55 UTC adds pipeline registers (21,454 flops) and is about as large (180,632 cells,
28,707 um² with the macros). Timed at SS on the synthesized netlist alone, with ideal wires, it misses
by 304 ps::

    worst slack max -304.21
    tns max -629357.19

The worst endpoints are still in one-stage arithmetic:

.. list-table::
   :header-rows: 1

   * - endpoint group
     - worst slack
     - endpoints
   * - ``g_cell[*].u_cell.u_multiply.real_low``, ``imag_low``, ``real_top``, ``imag_top``
     - -304 ps
     - 178
   * - ``u_demapper.hold_level_gain``, ``scaled_level``, ``distance_above``, ``scaled_energy``
     - -290 ps
     - 30
   * - ``g_cell[*].u_cell.u_multiply.product_i``, ``product_q``
     - -289 ps
     - 21
   * - ``g_cell[*].u_cell.add_q``, ``recip_sum``, ``recips``
     - -277 ps
     - 66

The multiplier's operand ``read_a`` fans out through four buffers in series (120 ps) before its partial
products, and the partial product sum, the final adder and the accumulate add then share the stage.
Placement adds wire to all of these, so the lane cannot reach the goal of -47 ps until the multiply and the
demapper's level arithmetic are split into more stages.

Run 2: the CI target
--------------------

``make lane-ci-place`` took run 2 through global placement (48 minutes, while another run shared the six
cores) and passed its checks in both modes::

    PASS .../ci_func.log: check_setup: no unconstrained endpoint, unclocked register, loop or missing port delay
    PASS .../ci_shift.log: VSS grid connected
    LANE PLACEMENT CHECKS PASSED

``make lane-ci-check`` then failed, as it should, on the outline of run 1::

    FAIL utilization 57.3% (target 52% +- 3)

Run 2 has a third more flops than run 1, and timing-driven global placement kept 15% more cell area in
buffers. The outline was to be derived again, and before that the RTL changed once more.

Run 3: outline for the current RTL
----------------------------------

The RTL of 06:40 UTC is a quarter smaller (133,226 cells, 17,216 flops) and misses by 100 ps at synthesis
instead of 304 ps. The outline is now 164.16 x 319.68 um (derivation in the flow notes). The CI target
passed in 28 minutes (synthesis reused), the floorplan check passed at 49.2%, and the sign-off tool's early
run passed ``lock``, ``placement``, ``exceptions`` and ``constrained`` in all three modes::

    PASS  exceptions   3 of 3 items passed, 479 s
    PASS  constrained  26 of 26 items passed, 480 s
    FAIL  sdc          17 of 29 items passed, 480 s
            fail input_delay/func: llr_ready, rst_n, scan_in[0] and 71 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.5658] ns as written at SS)

The ``sdc`` items fail only because the lane's sign-off configuration has no ``[[timing.port]]`` entry yet
(budget, driver and load of the lane boundary).

Placement repair took the worst path from -246 ps to -123 ps in 3,000 iterations (14 minutes)::

       0* | ... | -245.721 |  -137602.7 |  -606964.2 |   5189 | u_solver.g_cell\[2\].u_cell.g_register\[1\].value\[29\]$_DFFE_PP_/D
    final | ... | -122.902 |   -93361.9 |  -239807.3 |   4861 | u_solver.g_cell\[0\].u_cell.u_multiply.real_low\[1\]\[46\]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - figure
     - run 1, placed
     - run 3, placed
   * - setup WNS (SS)
     - -665.7 ps
     - -131.9 ps
   * - setup TNS (SS)
     - -6,553 ns
     - -241 ns
   * - hold WNS (FF, before the clock tree)
     - -11.6 ps
     - -11.3 ps
   * - cells (without taps)
     - 208,022
     - 143,908
   * - standard cell area
     - 25,142 um²
     - 19,274 um²
   * - utilization
     - 53.3% (172.8 x 345.6 um)
     - 49.3% (164.16 x 319.68 um)
   * - SLVT share
     - 11.3%
     - 11.1%
   * - scan chains
     - 4 x 4,055
     - 4 x 4,304

The goal of -47 ps is missed by 85 ps. The worst endpoints after synthesis of run 3 are still the MAC cells'
complex multiply (``u_multiply.real_low``, ``imag_low``, ``product_i``, ``product_q``, about -100 ps) and
accumulate (``add_q``), the demapper's level arithmetic (``front_level``, ``scaled_near``, ``grid_near``,
``g_bit[*].u_llr.inner``, about -78 ps), the solver output (``u_output.eq_z0_i`` to ``eq_z1_q``) and the
MAC register file write (``g_register[*].value``, 116 endpoints at -63 ps). These need another stage or a
shorter one in the RTL. The placed lane is 2.7 points under 52%. A die height of 302.4 um would give 52.1%,
but we keep 319.68 um until the RTL stops changing in size.

Run 3: global route of the placed lane
--------------------------------------

A global route of the placed lane (M2 to M6, the platform's 0.25 layer adjustment) needed extra iterations
to remove its first overflow and then ended with none, also at the macro pin edges::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1173355        385003           32.81%             0 /  0 /  0
    M3             1607047        810160           50.41%             0 /  0 /  0
    M4             1231865        211692           17.18%             0 /  0 /  0
    M5             1251065        355706           28.43%             0 /  0 /  0
    M6              851757         25338            2.97%             0 /  0 /  0
    Total          6115089       1787899           29.24%             0 /  0 /  0

It took 7 minutes for 144,752 nets and 1,293 mm of wire. The clock net was routed as a signal there, since
the tree was not built.

Run 4: the solver's area pass meets the placed goal
----------------------------------------------------

Run 4 (``LANE_VARIANT=s1``) took the RTL of commit ``ca21ef4``, after the solver's area pass, through
synthesis and placement in the outline derived again for it (164.16 x 267.84 um, *Lane implementation
flow*). Synthesis gave 107,259 cells and 19,903 um² with the macros. The MAC cells' stages, which had
carried the worst paths of runs 1 to 3, now close, and placement repair ended with no failing endpoint
before detailed placement::

    final |  1 |  37 |  10 |  2 |  6 |  +0.0% |  0.059 |  0.0 |  0.0 |  0 | u_solver.g_cell\[1\].u_cell.u_multiply.product_q\[32\]$_DFF_P_/D

After legalization the report reads::

    worst slack max -7.9
    tns max -125.2
    worst slack min -9.4

.. list-table::
   :header-rows: 1

   * - figure
     - run 3, placed
     - run 4, placed
   * - setup WNS (SS)
     - -131.9 ps
     - -7.9 ps (goal -47 ps)
   * - setup TNS (SS)
     - -241 ns
     - -0.125 ns
   * - hold WNS (before the tree)
     - -11.3 ps
     - -9.4 ps (``fakeram7_64x256`` ``wd_in``)
   * - cells (without taps)
     - 143,908
     - 105,106
   * - standard cell area
     - 19,274 um²
     - 15,303 um²
   * - utilization
     - 49.3%
     - 49.6% (floorplan check passes)
   * - SLVT share
     - 11.1%
     - 8.4%
   * - scan chains
     - 4 x 4,304
     - 4 x 4,126

The outline was sized for 11% of repair buffers, as run 3 needed; run 4 met timing with almost none, so
it placed 2 points under 52%, inside the check's tolerance. ``runs/det_lane_place.png`` is this run.

Not run
-------

Run 2 was not placed. The clock tree of run 3, routing, and timing with extracted parasitics were not run.
