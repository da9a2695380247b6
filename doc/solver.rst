Lane solver
===========

The solver (``det_solver``) turns one resource element (RE) at a time into the
equalizer outputs of its two groups: for each layer, ``z`` and ``rho`` as
defined in the internal contracts, group 0 then group 1, in RE order. It holds
``MAC_CELLS`` complex MAC cells, one shared pivot reciprocal, a sequencer and a
program table. The bit-exact reference is ``model/solver.py``. The program
table ``rtl/lane/det_schedule.sv`` and the seed table
``rtl/lane/det_recip_seed.sv`` are generated from the same model by
``model/schedule.py``, so the RTL executes exactly the operation lists of the
model.

Interface
---------

The ports are those of the internal contracts. For integration:

- ``re_ready`` depends combinationally on ``pass_two``, ``n0`` and
  ``re_new_tone``, never on ``re_valid``. Every ``eq_*`` output leaves a flop.
- A change of ``pass_two`` or ``n0`` opens a new pass, whose first RE is taken
  only once the solver is empty. Two passes with equal ``pass_two`` and ``n0``
  run on without a break, which gives the same results.
- In pass one the first RE of each tone must carry ``re_new_tone``.
- Results follow their RE by one batch: in pass two about 160 cycles after the
  batch is complete, in pass one about 50 after an apply batch starts.
- ``scan_en`` reaches only clock gates: one for each field of an RE slot,
  one for each register and reciprocal register of a cell, and those of the
  result buffer and its pick and pack stages.

Organization
------------

Every MAC cell runs the same program on its own group-RE, one cycle behind the
cell before it. A batch therefore covers ``MAC_CELLS`` group-REs: cells 0 and 1
take both groups of one RE, cells 2 and 3 those of the next, and with five
cells, cell 4 takes group 0 of a third RE in one batch and its group 1 in the
next. In pass one, a batch of the apply program gives each cell pair three REs
of one tone. The one-cycle stagger lets the cells share one reciprocal unit,
since the schedule spaces reciprocal requests by at least ``MAC_CELLS`` steps.

Each cell has its own register file of 34 complex values and six reciprocal
registers. Every register and reciprocal register has its own clock gate, so
no bit carries a hold multiplexer. A program step issues at most one MAC
operation and one load per cell. Loads move a word of the RE's slot into the
register file. A group 1 cell swaps the halves of each channel pair while
loading, and in pass two takes only the other group's soft beats, so that
both groups run one program.

The generator also writes, next to the program table, which sources each
operand port reads in any program and which registers loads and results
write. The cells mask their operand selects and write enables with these
constants, so synthesis drops every multiplexer input that no program uses.
Of the 43 sources (34 registers, six reciprocal registers, zero, one and
``n0``), port a reads 34, port b 27 and port c 29. Nine registers take only
loads and nine only results. A program change that needs another source
changes the masks with it.

The cells keep no control pipeline of their own. The solver holds one chain
of program words a cycle apart, and cell k reads its operands with word k, so
its stage s works on word k + s. The add or subtract bit is the one exception:
cell k takes it from word k + 3, a stage ahead of the add, because it inverts
the product in the align stage. The operand codes are decoded once, and the
one-hot selects pass from cell to cell a cycle apart.

.. list-table:: Programs at four cells
   :header-rows: 1

   * - program
     - runs for
     - MAC operations
     - loads
     - steps
     - initiation interval
   * - pass two
     - every batch of pass two
     - 116
     - 28
     - 147
     - 125
   * - tone
     - the first RE of each tone in pass one
     - 104
     - 16
     - 133
     -
   * - apply
     - up to six REs of one tone in pass one, three per cell pair
     - 24
     - 12
     - 41
     - 26

A load reads its slot in one step and lands in the register file at the end of
the next. The read step also picks the word's port format, so the next step only
normalizes it. A run takes its program's steps plus ``MAC_CELLS + 2`` cycles for the
stagger and the result capture. Pass two and apply runs of one program can
follow each other at the initiation interval: the generator schedules them
modulo that interval (one MAC issue and one load per residue, reciprocal requests at least
``MAC_CELLS`` residues apart, register lifetimes disjoint modulo the interval),
and a second table holds the tail steps of the previous run, which are OR-ed
into the first steps of the next. The sequencer starts a following run only at
that one step, and only while the result buffer is empty, so the previous
run's capture never waits. A tone run, or a batch that is not ready in time,
starts after the previous run has finished.

The sequencer starts a batch when it is full, or when it holds at least one RE
and no further RE that could join it is offered. A slot is refilled as soon as
its last cell has loaded from it. In pass one a batch never mixes tones, and
the tone program of a tone runs after the last batch of the previous tone. A
change of ``pass_two`` or ``n0`` is taken as a new pass, and its first RE
waits until the solver is empty.

Number format
-------------

Every value is a complex float with a 16-bit signed mantissa per component and
one 8-bit signed exponent: value = (mi + j mq) 2^e. Real values keep mq = 0.
The width is the smallest that keeps the LLR codes within one code of a
double-precision detector (see Accuracy).

.. list-table:: Formats
   :header-rows: 1

   * - value
     - format
   * - register file entry
     - mi, mq 16 bits signed, e 8 bits signed; zero is (0, 0, -128)
   * - reciprocal register
     - 16-bit positive mantissa, 8-bit exponent
   * - port codes on loading
     - channel and sample code / 4096, soft symbol code / 1024, variance code / 128,
       ``n0`` code / 16384, each normalized in a 24-bit frame and cut to 16 bits
       (only an ``n0`` code of 32,768 or more loses a bit)
   * - sum inside the MAC
     - 34 bits per component, one exponent
   * - ``eq_*`` outputs
     - z 18 bits signed, rho 18 bits unsigned, one 8-bit exponent per layer

Inputs are normalized on loading (the larger component has its two top bits
different), because the MAC aligns its operands by exponent alone. The output
places the 16-bit mantissas in the top of the 18-bit fields.

MAC operation
-------------

An operation computes ``c + a b`` or ``c - a b``, with ``b`` optionally
conjugated, and optionally keeps only the real part. It takes seven stages:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - operand read
     - three operands through one-hot multiplexers from the register file, the
       reciprocal registers and the constants zero, one and ``n0``; the
       selects were decoded in the previous cycle
   * - partial products
     - the multiply registers ``a`` and the radix-4 Booth digits of ``b`` at
       the end of the read; each component then has 16 digit rows, two rows
       holding the +1 of the negated rows and one constant row that replaces
       the sign extension of every row, reduced to three rows by five levels
       of carry-save adders. Conjugation only changes the signs of the ``b``
       imaginary digits. The exponent sum and the alignment shift are worked
       out alongside
   * - product sum
     - one more carry-save level and the carry-propagate adder
   * - align
     - ``c`` is placed 16 bits up in a 34-bit frame; the operand with the
       smaller exponent is shifted right by the exponent difference (saturated
       at 63, arithmetic, truncating). For a subtraction the product is
       inverted here
   * - add
     - one carry-propagate adder, whose carry in completes the negation of a
       subtracted product; the real sum and its exponent also go to the
       reciprocal
   * - count
     - redundant sign bits of both components, by ``det_leading_zeros``
   * - normalize
     - both components shifted left by the smaller count, the top 16 bits kept
       (truncation toward minus infinity), written to the register file

An exponent below -128 flushes the value to zero, one above 127 saturates (no
input in range reaches either). A result is readable seven steps after its
operation issues.

Reciprocal
----------

The reciprocal takes the unnormalized real sum of a MAC operation from the add
stage and takes six stages:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - count
     - leading zeros; exponent of the normalized value and its comparison with
       the floor's exponent
   * - normalize and seed
     - shift to a 16-bit mantissa in [1, 2); 10-bit seed from the seven bits
       below the leading one (128 entries, the reciprocal of each interval's
       middle); the floor's mantissa, exponent and seed replace the value's
       when it is not positive, or when a pivot is below the floor
   * - first Newton slices
     - ``d x0`` as three slice products
   * - first Newton sum
     - their sum; ``2 - d x0`` is taken as the one's complement, so no adder
       follows
   * - second Newton slices
     - ``x0 (2 - d x0)`` as three slice products
   * - second Newton sum
     - their sum, kept to 16 bits and saturated below 1, written to the
       reciprocal register of the requesting cell

The floor is ``max(n0, 1) / 16384`` and applies to the four pivots of R
(``r0`` to ``r3``) only. A pivot of R is never below N0, so the floor only
catches rounding at very high interference-to-noise ratios and an ``n0`` of
zero. The filter's requests ``1 + A'_00`` and ``1 + A'_11`` (``ra`` and
``rc``) are not floored, since they fall below N0 whenever N0 is above one
and the layer's SINR is low. Any request that is not positive takes the
floor. ``n0`` holds still through a pass, so the floor and its seed are
registered once and stay out of the loop.

Pivot loop
----------

A pivot operation ``d_k = R_kk - r_(k-1) Q_kk`` issues, and the next
operation on ``r_k`` can issue 11 cycles later:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - operand read of the pivot operation
   * - 2
     - partial products
   * - 3
     - product sum
   * - 4
     - align
   * - 5
     - add, the real sum goes to the reciprocal
   * - 6
     - reciprocal count
   * - 7
     - reciprocal normalize and seed
   * - 8
     - first Newton slices
   * - 9
     - first Newton sum
   * - 10
     - second Newton slices
   * - 11
     - second Newton sum, written to the reciprocal register

The next operation reads the register in the following cycle.

Trailing updates are written as ``R_ij - r_k (R_ik conj R_jk)``, with the
product in parentheses formed before ``r_k`` is known, so every update costs
one operation after its reciprocal. In the pass-two program the pivots issue
at steps 30, 46, 58 and 73. Each waits for its ``Q`` product (update, then
square, 14 steps), not for the reciprocal. The unit testbench measures at most 17 cycles between
consecutive pivot requests of one cell, in the tone program.

This is longer than the 7 cycles that the plan allows. The rule came from four
dependent pivots sharing a 36-cycle slot. Here every cell keeps its group-RE
for a whole program of 147 steps, and the program's critical path (106 steps,
of which the four pivots take 43) stays below its 125-step initiation
interval, which is set by the 116 operations. The loop therefore does not set
the throughput. We lengthened it because the complex product and the
reciprocal's normalization did not close at 943 ps in fewer stages.

Operation count
---------------

Operations are counted per group-RE. Pass one counts the per-RE filter plus
the tone program divided by the symbols per tone ``S``.

.. list-table::
   :header-rows: 1

   * - step
     - pass two
     - pass one, per tone
     - pass one, per RE
   * - ``y - H_o s_o``
     - 8
     -
     -
   * - ``H_o V_o``
     - 8
     -
     -
   * - covariance R (ten entries, two terms)
     - 20
     - 20
     -
   * - LDL^H: products ``R_ik conj R_jk``, updates, multipliers
     - 26
     - 26
     -
   * - forward substitution of the right-hand columns
     - 18
     - 12
     -
   * - ``D^-1 F``
     - 8
     - 8
     -
   * - ``A - I`` and the two reciprocal inputs
     - 14
     - 14
     -
   * - ``b = F^H D^-1 y'``
     - 8
     -
     -
   * - back substitution for the filter
     -
     - 12
     -
   * - ``q``, ``rho``
     - 4
     - 4
     -
   * - ``z`` (pass two) or the 2 x 4 filter (pass one)
     - 2
     - 8
     -
   * - ``z = M y``
     -
     -
     - 8
   * - total
     - 116
     - 104
     - 8

With ``S`` = 14 the two passes take 116 + 8 + 104 / 14 = 131.4 operations per
group-RE, within the 144 of the specification. With ``S`` = 1, pass one alone
costs 112 operations per group-RE.

Throughput
----------

Measured with the unit testbench, 448 REs, ``eq_ready`` always high:

.. list-table::
   :header-rows: 1

   * - ``MAC_CELLS``
     - pass two, cycles per group-RE
     - pass one, ``S`` = 14, cycles per group-RE
   * - 4
     - 31.3
     - 9.29
   * - 5
     - 25.0
     - 9.39

Pass two stays within 144 / ``MAC_CELLS`` (36 at four cells). Pass one misses
the eight cycles of the decoder port, and the five that the plan assumed: the
tone program keeps every cell for 133 steps, because all cells run one
program, so a cell pair computes the same factorization twice. With eight
lanes both passes take about 2,320 + 7,830 = 10,150 cycles per thousand REs,
within the 11,556 of the throughput limit.

``MAC_CELLS`` outside 3 to 5, or a count whose 144 / ``MAC_CELLS`` exceeds the
46 cycles per group-RE that the throughput limit leaves each of eight lanes,
stops elaboration; three cells are rejected this way.

Accuracy
--------

The mantissa width was chosen on the LLR codes, since those are what leave the
lane. ``tests/unit/solver/llr_agreement.py`` draws 300 REs like the detector's
workload (256-QAM on both groups, TRP powers 0 and -3 dB, ``n0`` code 49, half
of them in pass two), demaps the model's output and a double-precision MMSE
with ``model/demapper.py`` at scale 1, and compares the 9,600 codes:

.. list-table::
   :header-rows: 1

   * - mantissa
     - codes differing
     - by two or more
     - largest difference
   * - 12 bits
     - 12.1%
     - 2.06%
     - 6
   * - 14 bits
     - 3.7%
     - 0.06%
     - 2
   * - 16 bits
     - 0.84%
     - 0
     - 1
   * - 22 bits
     - 0.05%
     - 0
     - 1

At ``n0`` = 1e-3 with both TRPs at 0 dB, 16 bits gave 1.22% differing by one
and none by more, while 14 bits gave differences of up to 6. Sixteen bits also
keep every channel and sample code exact.

The values themselves are less exact. ``tests/unit/solver/accuracy.py``
compares ``z`` with the double-precision value on 1,000 REs (channel elements
with an RMS of 0.25 to 2, ``n0`` from 1e-3 to 1) and gives its error power
relative to its noise power ``rho``:

.. list-table::
   :header-rows: 1

   * - SINR
     - pass one, median
     - pass one, 95th percentile
     - pass two, median
     - pass two, 95th percentile
   * - 10 to 20 dB
     - 5.5e-5
     - 0.012
     - 2.6e-6
     - 3.4e-4
   * - 20 to 30 dB
     - 0.023
     - 3.2
     - 2.7e-4
     - 0.25
   * - 30 to 40 dB
     - 8.0
     - 430
     - 0.13
     - 41

The error grows with the interference-to-noise ratio that the LDL^H has to
cancel, highest in pass one, where the other group's layers count at full
power. Above about 25 dB the error exceeds the noise, yet the LLR codes still
agree, because there they are saturated or set by the constellation distance,
not by the noise. A demapper with finer LLRs would need wider mantissas: 22
bits bring the 30 to 40 dB median to 1e-3 in pass one.

Verification
------------

``tests/unit/solver/run.sh`` draws resource elements with
``tests/unit/solver/gen_vectors.py`` (well conditioned, rank-one, aligned and
zero channels, full-scale codes, ``n0`` codes 0 to 65,535, one to 14 symbols a
tone, both passes, soft symbols with variance 0 to 2) and runs the testbench
``det_solver_tb`` four times: without gaps, with gaps on ``re_valid``, with
``eq_ready`` low 60% of the time, and with both. Every output word is compared
with the model, and the script fails when a run does not end in a pass. It
takes the cell count, the number of REs and a seed, for example
``tests/unit/solver/run.sh 5 3000 7``, and builds in ``build/solver/unit_N``
unless ``SOLVER_WORK`` names another folder. The generated tables are written
again before each build.
