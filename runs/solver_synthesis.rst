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
(51 s against 96 s for its workload run), so the register file used plain
enables until the second area pass below.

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

Area pass
---------

We went back to the cell count with the number format and the programs left
as they were, so the model and every result bit stayed the same. The netlists
showed three causes:

- The complex multiply formed twelve slice products, each with its own
  carry-propagate adder and register, and then summed them. It now registers
  ``a`` and the radix-4 Booth digits of ``b`` with the operand read, reduces
  the 19 rows of each component to three in carry-save form and adds once.
  Conjugation became a sign of the ``b_q`` digits.
- Every operand port reached all 43 sources and every register took both
  loads and results, although the programs use far fewer. The generator now
  writes these sets beside the program table, and the cells mask their
  selects and write enables with them.
- The RE slots had one clock gate a slot, so each of their 1,792 bits carried
  a hold multiplexer, because the fields are written at different times. Each
  field now has its own clock gate.

The masks only act when the cells and the program table are synthesized
together, as the lane flow does, so the totals below come from a flat run::

    TOP=det_solver MAC_CELLS=4 FLAT=1 VT=LVT OUT=build/solver/flat \
        yosys -c tests/unit/solver/synth_solver.tcl

.. list-table:: Cells before and after, 16-bit mantissas, LVT
   :header-rows: 1

   * - part
     - before
     - after
   * - one MAC cell alone, masks open
     - 18,153
     - 16,836
   * - of which the complex multiply
     - 6,128
     - 4,757
   * - rest of the solver, four cells, cells as black boxes
     - 19,768
     - 16,225
   * - ``det_solver`` flat, ``MAC_CELLS`` = 4
     - 91,040
     - 77,471
   * - ``det_solver`` flat, ``MAC_CELLS`` = 5
     - 113,387
     - 95,968

In the order applied at four cells, the multiply saved about 5,500 cells,
the operand masks 4,240, the write masks 445 and the slot clock gates 3,567.
The flat count of the old design is 1,340 cells below the sum of its parts
(92,380), which is logic that flattening shares. The unit testbench passed on every step, at four and
five cells and up to 3,000 REs, and both project benches pass with the
regenerated cases (lane 9 of 9 items, top 12 of 12).

.. list-table:: Worst slack after placement and repair (ps), ``MAC_CELLS`` = 4
   :header-rows: 1

   * - stage
     - before
     - after
   * - operand select
     - 710
     - 735
   * - operand read
     - 335
     - 387
   * - product slices, now partial products
     - -21
     - 32
   * - product sum
     - -14
     - 94
   * - align
     - 189
     - 294
   * - add
     - 12
     - 1
   * - count
     - 173
     - 153
   * - normalize and write
     - 5
     - 2
   * - reciprocal count
     - 639
     - 636
   * - reciprocal normalize and seed
     - 4
     - 3
   * - first Newton slices
     - 12
     - 13
   * - first Newton sum
     - 284
     - 295
   * - second Newton slices
     - 19
     - 19
   * - instruction pipeline
     - 176
     - 208
   * - RE slots and load conversion
     - 1
     - 336
   * - result pick
     - 108
     - 191
   * - result packing
     - 9
     - -32

Result packing did not change, and its -32 ps is within the spread of
repeated placements noted above. Every stage of the MAC cell met timing.

Two other changes were tried and dropped:

- Shifting only the operand with the smaller exponent in the align stage and
  adding in the order larger, smaller saved 290 cells a cell, but the add
  stage ended at -24 ps. With the carry in moved below the operands, so that
  one two-operand adder remains, it met timing and saved nothing.
- The four real products in one stage with plain multiplies, which
  simulates fastest, missed by 108 ps.

The bit-level carry-save tree costs simulation time. The workload run of the
detector testbench took 54.6 s of CPU against 36.3 s before, of which the
masks and slot gates account for 3 s, and the whole top-level bench check went
from 69 s to about 105 s. The lane bench check went from 12 s to 13 s. The
sliced multiply can be put back on its own if simulation time matters more
than about 5,500 cells. Byte slices with plain multiplies simulate as fast as
the old slices but save nothing (6,084 cells a multiply).

We also tried 15-bit mantissas with ``tests/unit/solver/llr_agreement.py``.
On the workload's statistics they keep every LLR code within one (1.76%
differ), but at an ``n0`` code of 16 some codes differ by three, where 16 bits
differ by two at most, so the width stays. Below the workload's noise the
16-bit solver itself leaves the one-code bound:

.. list-table:: LLR codes against double precision, 16-bit mantissas, 600 REs, both TRPs at 0 dB
   :header-rows: 1

   * - ``n0`` code
     - differing
     - by two or more
     - largest difference
   * - 164
     - 0.54%
     - 0
     - 1
   * - 16
     - 1.40%
     - 0.005%
     - 2
   * - 4
     - 1.45%
     - 0.22%
     - 3
   * - 1
     - 2.13%
     - 1.71%
     - 14

Second area pass
----------------

The lane still synthesized to 107,259 cells in its flow, against the sign-off
bar of 81,000. We went through the solver again with the number format, the
programs and the schedule left as they were, so the model, the cases and every
result bit stayed the same.

The counts of this pass come from the flow's own mapping. ABC's delay script
over three Vt sets gives about 14% more cells than the unit mapping above, and
it prices a hold multiplexer at about two cells a bit where the unit mapping
shows less than one, so the two rank changes differently.
``synth_solver.tcl`` has a second mode for this, ``MAP=flow``, which maps any
lane module as the lane flow does::

    TOP=det_lane MAP=flow OUT=build/h_area/lane \
        yosys -c tests/unit/solver/synth_solver.tcl

It reads 106,610 cells for the RTL before this pass and 96,209 after it,
within 0.6% of the flow. The changes, in the order applied:

- Each register of a cell's file has its own clock gate (``det_clock_gate``,
  34 a cell) instead of an enable, which had put a hold multiplexer on every
  bit. A register written by only one side then needs no multiplexer at all.
- The six reciprocal registers of each cell and the pick and pack stages of
  the result path have clock gates too.
- The cells no longer pipeline their own control. The solver keeps one chain
  of program words and cell k's stage s reads word k + s. The operand codes
  are decoded once and the one-hot selects pass from cell to cell.
- Three plain copies are stored inverted: the result buffer, the channel
  fields of the RE slots and the middle stage of ``c`` on its way to the
  alignment. The kit's flops have only an inverted output, so a copy from
  flop to flop costs an inverter a bit unless it flips the polarity.

.. list-table:: ``det_lane`` in the flow's mapping (``MAP=flow``)
   :header-rows: 1

   * - step
     - cells
     - change
   * - before
     - 106,610
     -
   * - clock gate on each register
     - 100,793
     - -5,817
   * - reciprocal registers, pick and pack stages gated
     - 98,449
     - -2,344
   * - one control chain and select chain for all cells
     - 98,100
     - -349
   * - inverted copies
     - 96,209
     - -1,891

The lane flow itself (``make lane-synth LANE_VARIANT=h_area LANE_CPUS=4
LANE_THREADS=1``) reports::

    before  Chip area for module '\det_lane': 19902.959940   107259 cells
    after   Chip area for module '\det_lane': 18838.751160    96077 cells

.. list-table:: Lane synthesis in its flow
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells
     - 107,259
     - 96,077
   * - area with the macros (um2)
     - 19,903
     - 18,839
   * - flip-flops
     - 16,504
     - 16,221
   * - clock gates
     - 50
     - 212
   * - buffers and inverters
     - 17,642
     - 13,985

In the unit mapping the flat solver went from 77,471 to 72,838 cells
(``TOP=det_solver MAC_CELLS=4 FLAT=1 VT=LVT``), which shows how much less that
mapping charges for the hold multiplexers.

The earlier objection to the register clock gates was simulation time. With
the Verilator now installed, the lane bench's runs took 5.6 s of CPU against
4.4 s, and the detector's workload run 118.5 s against 87.8 s. The unit
testbench passed at four and five cells, the lane bench 9 of 9 items and the
top bench 13 of 13 at 10,701 cycles per thousand REs, all under ``signoff
run ... --only lock,design,bench`` with ``--out build/h_area/bl`` and
``build/h_area/bt``. The reset check of the project's own scripts passes on
the RTL of both levels (``check_reset_x.sh``, 629 and 1,831 samples), and so
does the power cycle on the RTL (``check_power_cycle.sh rtl``, 1,584 LLR words,
none wrong, no unknown). Icarus took 106 minutes for it, and 24 minutes for
the first 5,000 cycles against 20 before this pass. The lane's mutants
(``--only lock,design,bench,mutants -j 2``) catch 28 of 30 over all modules
and 18 of 20 in control logic, against 27 and 18 before.

Tried and dropped, each against the kept set in an earlier form of the same
mapping (without the flow's latch map and buffer insertion):

- Storing the register files, the sample fields of the slots and the channel
  store's beats inverted as well gave 44 more cells, and the beats alone 843
  more. ABC moves the inverters elsewhere. A change of this size moves the
  count by up to 1,000 cells either way, which is the noise of this mapping,
  so the step figures above are good to about that.
- A register allocation that keeps each operand port's sources apart, tried
  outside the repository on the generator's schedule, cut the sources of a
  cell from 90 to 67 with the same intervals and bit-exact results, yet gave
  1,033 more cells.
- ABC's area script instead of the delay script gave 7,441 more cells.

Not run: placement and timing of the new netlist. The 162 new clock gates
join the lane's tree, the write data of a register no longer passes a hold
multiplexer, and the enables reach the gates from flops through a decode.

What remains
------------

- The lane synthesizes to 96,077 cells in its flow, 15,077 over the sign-off
  bar of 81,000. The demapper alone maps to about 11,800 cells in the flow's
  mapping, not the 4,000 planned. A trial that drops the alignment shifts and
  the normalizing counts and shifts of the four cells, and with them the
  arithmetic, took about 9,100 cells off the lane.
- Two changes outside the solver's files would take off about 5,000 more,
  which does not reach the bar. The demapper's pipeline has about 500 flops
  with hold multiplexers, which clock gates would remove (about 1,000 cells),
  but the unit needs a ``scan_en`` port, and its unit testbench the clock-gate
  wrapper. The carry-save trees of the multiplies and the demapper hold about
  2,800 full adders of three cells each; a full-adder wrapper with a synthesis
  view on the kit's ``FAx1``, as the clock gate has, could save up to 4,000
  cells, if the partial-product stage still closes with a slower adder cell.
- Reaching the bar with margin needs a change of arithmetic. A block
  exponent per matrix, with the reciprocal as the only normalizing unit,
  removes most of the alignment and normalization (about 9,100 cells by the
  trial above) and the exponent bits of the register files (about 1,100 flops
  with their multiplexers, some 3,000 cells), about 12,000 cells at four
  cells. With the two changes above the lane would come to about 79,000
  cells. It changes the model and the cases and needs a new accuracy run.
- Before this pass a register of the file cost 218 cells a cell with the masks
  open (34 against 17 registers: 16,855 and 13,154 cells in the unit
  mapping), so at four cells the register files took about 25,000 cells, the
  multiplies 19,000, the align, add and normalize stages with the operand
  selects and pipeline registers about 17,000, and the rest 16,000.
- These three all scale with the cell count, so 40,000 needs both fewer cells
  and cheaper ones. Pass two needs 116 operations a group-RE, which at 36
  cycles keeps four cells. Forming the 4 x 4 layer-domain Gram matrix and
  ``H^H y`` once for both groups, and each group's whitened 2 x 2 system
  from its Schur complement, takes about 80 operations a group-RE (56 a RE
  shared by both groups and 54 for each group, counted from a step list that
  is not yet a program), which three cells carry. A
  block exponent per matrix, with the reciprocal as the only normalizing unit,
  would remove most of the align and normalize stages and the exponent bits of
  the register file. Together these come to 46,000 to 50,000 cells. Two
  cells, which need at most 72 operations a group-RE, would give about
  35,000. Each step changes the model and needs a new accuracy run.
- 20,000 cells is not within reach of programmable MAC cells with 16-bit
  complex multipliers at this operation rate: the multipliers and register
  files of two such cells alone come to about 20,000 cells.
- The pivot loop is still 11 cycles and pass one 9.3 cycles a group-RE at
  ``S`` = 14. Seven cycles need a separate real pivot path (``|num|^2 r``,
  subtract with the shift, and a three-stage reciprocal), and eight cycles in
  pass one need the tone program to stop repeating the factorization on the
  second cell pair, or to overlap the previous tone's apply runs.
- Result packing reached -32 ps on the last placement; every other stage of
  the solver has at least 1 ps.
- The clock is ideal, and no run went past global placement.
