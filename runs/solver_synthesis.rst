Solver synthesis
================

These runs synthesized ``det_solver`` in Yosys (``read_slang``) with the ASAP7
SS libraries and timed it at 943 ps, to get the cell count at ``MAC_CELLS`` = 4
and 5 and the slack of each pipeline stage, the pivot loop's in particular.
They led to a deeper pipeline than planned: seven stages in the MAC cell and
six in the reciprocal.

Commands
--------

From the repository root, with ``TMPDIR=/tmp``; ``TOP`` is ``det_mac_cell``,
``det_recip``, ``det_solver_output`` or ``det_solver`` (whose MAC cells then
stay black boxes, since each is synthesized once on its own)::

    TOP=det_mac_cell MAC_CELLS=4 VT=LVT OUT=build/solver/cell \
        yosys -c tests/unit/solver/synth_solver.tcl
    TOP=det_mac_cell VT=LVT OUT=build/solver/cell \
        openroad -exit tests/unit/solver/place_solver.tcl

Synthesis is ``synth -booth`` with Kogge-Stone carry chains, ``dfflibmap``
and ``abc -D 800``, without the kit's adder map. ``place_solver.tcl`` places
the netlist globally at 55% utilization, runs ``repair_design`` and
``repair_timing -setup``, and reports the worst slack into each group of
registers, with 3% setup uncertainty and a 5% late derate on an ideal clock.
Clock gates stay as latch and AND gate here, since ``ICG*`` is kept out of
mapping.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - cell area (um2)
   * - one MAC cell
     - 27,435
     - 3,650
   * - of which the complex multiply
     - 11,094
     - 1,403
   * - rest of the solver, four cells
     - 20,981
     - 2,780
   * - of which result packing / reciprocal / program table / sequencer
     - 4,755 / 4,052 / 954 / 529
     -
   * - ``det_solver``, ``MAC_CELLS`` = 4
     - 130,721
     - 17,380
   * - ``det_solver``, ``MAC_CELLS`` = 5
     - 162,996
     - 21,700

A MAC cell holds 2,960 flip-flops, of which 1,872 are its register file. The
plan estimated 27,000 cells for a whole lane, and the solver alone is 4.8
times that at four cells. The figures add the cell netlist four or five times
to the rest, before clock-tree and scan cells.

Stage slack
-----------

.. list-table:: Worst slack into each stage (ps)
   :header-rows: 1

   * - stage
     - first run, LVT
     - final, LVT
     - final, SLVT
   * - operand select
     -
     - 712
     - 743
   * - operand read
     - -572
     - 382
     - 485
   * - product slices
     - -1,545 (whole multiply)
     - -205
     - 0
   * - product sum
     -
     - -99
     - 62
   * - align
     - -1,574 (align and add)
     - 262
     - 336
   * - add
     -
     - -43
     - 7
   * - count
     - -1,595 (count, shift and write)
     - 107
     - 266
   * - normalize and write
     -
     - 7
     - 13
   * - reciprocal count
     - -1,454 (count, shift and seed)
     - 239
     -
   * - reciprocal normalize and seed
     -
     - -16
     -
   * - first Newton slices
     - -893 (whole multiply)
     - 2
     -
   * - first Newton sum
     -
     - 193
     -
   * - second Newton slices
     - -1,028 (whole multiply)
     - 2
     -
   * - second Newton sum, to the cell
     -
     - 39
     -
   * - result packing
     - -899
     - 321
     -
   * - RE slots
     - -468
     - see below
     -

The first run placed the whole solver with ``repair_design`` only. The later
runs add ``repair_timing``, so the columns are not strictly comparable; every
fix below removed logic depth, which ``repair_timing`` cannot do.

Causes and fixes
----------------

- Every adder was a chain: ``MAJx2`` after ``MAJx2`` across 45 bits in the
  multiply. ABC does not restructure arithmetic, so the Kogge-Stone map was
  added and the product sum was written as carry-save adders by hand.
- The 22 x 22 complex product took about 1.5 ns in one stage. It is now twelve
  slice products of at most four Booth rows, registered, then summed.
- The sign-run and leading-zero counts were loops with a running flag, which
  became 46-gate chains. ``det_leading_zeros`` replaced them with a six-level
  tree, and the count and the shift now have a stage each.
- The operand read decoded a 6-bit code at each of 2,300 multiplexer inputs,
  and ``repair_design`` strung up to 15 buffers on each code bit. The codes are
  now decoded one cycle early into one-hot selects.
- The reciprocal's first stage held the count, the shift, the floor compare
  and the seed table (1.8 ns). It is two stages now, with the floor and its
  seed registered from ``n0``, and both Newton multiplies are split into slices
  and sum.
- Result packing picks in one stage and shifts in the next.

The pipeline grew from four to seven stages in the MAC cell and from three to
six in the reciprocal, so the pivot loop is 11 cycles instead of 6. The
generator reschedules with these latencies: pass two went from 29.6 to 31.3
cycles per group-RE and pass one from 7.3 to 9.6 (at ``S`` = 14), as recorded
in the solver note.

What remains
------------

- In LVT the product slices (-205 ps), the product sum (-99 ps) and the add
  (-43 ps) still miss. With every cell in SLVT the MAC cell meets 943 ps, but
  SLVT may make up at most 32% of the cells, so these cones need SLVT while the
  register file and the multiplexers stay in LVT. That split was not tried.
- The solver-level paths (RE slots, load conversion, sequencer) were not
  analysed after the fixes.
- The clock is ideal, and no run went past global placement.
