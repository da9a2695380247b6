Solver synthesis
================

These runs synthesized ``det_solver`` in Yosys (``read_slang``) with the ASAP7
SS libraries and timed it at 943 ps, to get the cell count at ``MAC_CELLS`` = 4
and 5 and the slack of each pipeline stage, the pivot loop's in particular.
They led to a deeper pipeline than planned (seven stages in the MAC cell and
six in the reciprocal) and, for area, from 22-bit to 16-bit mantissas.

Commands
--------

From the repository root, with ``TMPDIR=/tmp``; ``TOP`` is ``det_mac_cell``,
``det_recip``, ``det_solver_output`` or ``det_solver`` (whose MAC cells then
stay black boxes, since each is synthesized once on its own)::

    TOP=det_mac_cell MAC_CELLS=4 VT=LVT OUT=build/solver/cell \
        yosys -c tests/unit/solver/synth_solver.tcl
    TOP=det_mac_cell VT=LVT OUT=build/solver/cell \
        openroad -exit tests/unit/solver/place_solver.tcl

For the split threshold voltage, the cell was synthesized in LVT with
``BLACK_BOX='det_complex_multiply*'``, the multiply alone in SLVT with
``TOP=det_complex_multiply MODULE_NAME='det_complex_multiply$det_mac_cell.u_multiply'``,
and the two netlists were joined and placed with ``VT='LVT SLVT'``.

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
     - 22-bit mantissas: cells
     - cell area (um2)
     - 16-bit mantissas: cells
     - cell area (um2)
   * - one MAC cell
     - 27,374
     - 3,740
     - 18,153
     - 2,510
   * - of which the complex multiply
     - 11,094
     - 1,403
     - 6,128
     - 778
   * - rest of the solver, four cells
     - 23,577
     - 3,180
     - 19,768
     - 2,680
   * - rest of the solver, five cells
     - 29,115
     - 3,980
     - 24,944
     - 3,420
   * - ``det_solver``, ``MAC_CELLS`` = 4
     - 133,073
     - 18,140
     - 92,380
     - 12,720
   * - ``det_solver``, ``MAC_CELLS`` = 5
     - 165,985
     - 22,680
     - 115,709
     - 15,970

At 16 bits a MAC cell holds 2,254 flip-flops, of which 1,360 are its register
file (34 entries of 40 bits), and the rest of the solver at four cells is the
result buffer (4,853), the reciprocal (2,591), the program table (1,033), the
sequencer (575) and the RE slots with their load converters. The totals add
the cell netlist four or five times to the rest, before clock-tree and scan
cells. The plan estimated 27,000 cells for a whole lane; the solver alone is
3.4 times that at four cells.

A clock gate on each register of the file saved about 2% of the cell area at
22 bits, but nearly doubled the simulation time of the detector's testbench
(51 s against 96 s for its workload run), so the register file uses plain
enables.

Stage slack
-----------

.. list-table:: Worst slack into each stage (ps), ``MAC_CELLS`` = 4
   :header-rows: 1

   * - stage
     - first run, 22 bits, LVT
     - 22 bits, LVT
     - 22 bits, multiply in SLVT
     - 16 bits, LVT
   * - operand select
     -
     - 704
     - 709
     - 710
   * - operand read
     - -572
     - 277
     - 279
     - 335
   * - product slices
     - -1,545 (whole multiply)
     - -151
     - 0
     - -21
   * - product sum
     -
     - -150
     - 70
     - -14
   * - align
     - -1,574 (align and add)
     - 180
     - 207
     - 189
   * - add
     -
     - 0
     - 1
     - 12
   * - count
     - -1,595 (count, shift and write)
     - 129
     - 131
     - 173
   * - normalize and write
     -
     - 4
     - 9
     - 5
   * - reciprocal count
     - -1,454 (count, shift and seed)
     - 617
     -
     - 639
   * - reciprocal normalize and seed
     -
     - 2
     -
     - 4
   * - first Newton slices
     - -893 (whole multiply)
     - 3
     -
     - 12
   * - first Newton sum
     -
     - 213
     -
     - 284
   * - second Newton slices
     - -1,028 (whole multiply)
     - 2
     -
     - 19
   * - second Newton sum, to the cell
     -
     - about 150
     -
     - about 170
   * - instruction pipeline
     - 46
     - 228
     -
     - 176
   * - RE slots and load conversion
     - -468
     - -44
     -
     - 1
   * - result pick
     -
     - 26
     -
     - 108
   * - result packing
     - -899
     - -2
     -
     - 9

The first run placed the whole solver with ``repair_design`` only. The later
runs add ``repair_timing`` and place the MAC cell apart from the rest, so the
columns are not strictly comparable; every fix below removed logic depth,
which ``repair_timing`` cannot do. Repeated runs of the same netlist moved
single stages by up to 45 ps. The last reciprocal stage ends in the cells,
which were placed apart, so its slack is estimated from both halves (at 22
bits it left the reciprocal with 521 ps to spare and entered the cell with
545).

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
- Result packing picks in one stage and aligns in the next.
- The load converter (leading-sign count and shift of a port code) now takes
  the cycle after the slot read.

The pipeline grew from four to seven stages in the MAC cell and from three to
six in the reciprocal, so the pivot loop is 11 cycles instead of 6. The
generator reschedules with these latencies: pass two went from 29.6 to 31.3
cycles per group-RE and pass one from 7.3 to 9.8 (at ``S`` = 14). Giving each
cell pair three REs a pass-one batch instead of two brought pass one back to
9.3.

Mantissa width
--------------

At 22 bits the solver stayed at 133,000 cells. The LLR codes were then
compared with a double-precision detector at 12 to 22 bits
(``tests/unit/solver/llr_agreement.py``, recorded in the solver note): 16 bits
keep every code within one of the reference and every port code exact, 14
bits do not. With 16 bits the multiply fell from 11,094 to 6,128 cells a MAC
cell and the solver to 92,380 cells, and every stage closes in LVT within
-40 ps. The project's cases were regenerated from the model
(``python3 model/gen_cases.py``), and both project benches pass under
``signoff run ... --only lock,design,bench`` (lane 9 of 9 items, top 12 of
12, 10,701 cycles per thousand REs).

What remains
------------

- The solver is 92,380 cells at four cells, 3.4 times the plan's whole lane.
  Toward 20,000 it would need another structure: one register file shared by
  the cells, a block exponent per matrix in place of the align and normalize
  stages of every operation, and real-by-complex operations on two
  multipliers. Each changes the model.
- The worst stages are the product slices (-21 ps) and the product sum
  (-14 ps) in LVT; the RE slots and result packing have under 10 ps.
- The clock is ideal, and no run went past global placement.
