Lane synthesis and placement
============================

These runs took the full ``det_lane`` through synthesis, floorplan, scan and placement, to size the
outline, to test the lane's flow and to see how far the RTL is from its clock. Every figure is at SS
(0.63 V, 100 C) with 5% OCV and 3% setup uncertainty, and with the fakeram macros on their typical view
only, so the figures that rest on a macro arc are estimates.

Run 1 used the RTL of 05:03 UTC, frozen as a netlist so that later RTL edits would not restart it. Run 2 is
the RTL of 05:55 UTC, synthesized only.

Run 1: synthesis sets the outline
---------------------------------

The first synthesis gave a lane about seven times the plan's estimate::

    Chip area for module '\det_lane': 27540.401340
      of which used for sequential elements: 4730.043600 (17.17%)

That is 184,466 cells (16,221 flops) and 21,619 um² of standard cells beside 5,921 um² of macros, against
27,000 cells planned. At 110 x 180 um the lane would have been 141% full. We derived a new outline of
172.8 x 345.6 um for 52% (the derivation is in the flow notes), kept the lane tall so that the macro columns
and the pin edge stay as planned, and placed the LLR RAMs from 21.6 um above the south edge, since a 345 um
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

Not run
-------

Run 2 was not placed in this record. Routing, and timing with extracted parasitics, were not run.
