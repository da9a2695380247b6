Neiva-DET demapper
==================

The demapper (``det_demapper``) turns the equalizer output of one group-RE into
its LLR word: sixteen max-log LLRs, scaled by the group's LLR scale, rounded
and saturated to 4-bit codes from -7 to +7. It works on one layer a cycle,
both axes side by side, so it takes a group-RE every two cycles. That is the
rate at which the solver's pass-one apply runs deliver results (eight
group-REs in 16 cycles with four MAC cells), so the demapper never holds the
solver back. The bit-exact reference is ``model/demapper.py`` (``llr_word``).

The outputs are 4-bit codes, so the datapath carries 12 significant bits of
``z`` and ``rho`` and works in LLR units only once the distances to the
decision thresholds are known. The widths below are the narrowest that keep
the codes within about half a code of the unquantized max-log LLR (see
`Accuracy`_).

Interface
---------

The ports are those of the internal contract: ``in_*`` carries the group, its
modulation and scale code and both layers' ``(z_i, z_q, rho, exp)``, and
``out_*`` the group and the LLR word in the layout of *Neiva-DET interface*.
Both sides are valid/ready links.

- Every stage moves when the output register is empty or taken. ``in_ready``
  is that condition, low in the cycle after a group-RE is taken, so it follows
  ``out_ready`` in the same cycle through two gates.
- Layer 0 enters the pipeline straight from the ports in the cycle it is
  taken, and layer 1 follows from a hold register in the next cycle.
- A group-RE leaves nine cycles after the cycle in which it was taken, in
  order. With ``out_ready`` high the unit takes one every two cycles.
- A reset empties the pipeline and the output register whatever
  ``out_ready`` does, and ``in_ready`` is high in the first cycle after it.

Arithmetic
----------

Real values are mantissa times ``2^exp`` for both ``z`` and ``rho``, so the
max-log LLR of bit *b* is

    ``LLR = [min over P1 of |z - rho p|^2 - min over P0 of |z - rho p|^2] / rho``

over the constellation points of unit average power (3GPP TS 38.211 section
5.1). With ``a = 1 / sqrt(N)`` (N = 2, 10, 42, 170 for ``mod`` = 0 to 3),
``U = a |z|`` and ``R = a^2 rho``, the folded axis has the levels 1, 3, ... up
to ``2^(mod+1) - 1`` times ``R``. If the nearest level is ``2c + 1`` and the
nearest level with the other value of the bit is ``2c + 1 + 2d``, the metric
difference is exactly ``4 |d| (t + (|d| - 1) R)``, where *t* is the distance of
``U`` from the threshold between the two levels. No division is needed. All
right shifts round toward minus infinity.

Input cut
~~~~~~~~~

Each ``z`` becomes its ones' complement magnitude (``~z`` when negative,
``0 .. 2^17 - 1``), and the sign is kept for the sign bit. When ``rho`` has bit
17 set, both magnitudes and ``rho`` are shifted down by one and the exponent is
raised by one. The magnitudes and ``rho`` are then cut to their top 12 bits
(shifted down by 5). The solver delivers the larger of ``z`` and ``rho``
normalized, so these are 12 significant bits in normal operation.

U and R
~~~~~~~

``U = sum of s * floor(|z| * 2^(p+2))`` and
``R = sum of s * floor(rho * 2^(p+2))`` over the terms ``(p, s)`` below, so
both carry 2 fraction bits on a grid of ``2^(exp - j - 2)`` after the cut. The
pairs keep the ratio ``U / R``, which places the thresholds, within 8e-5 from
16-QAM up, and within 1.07e-4 for QPSK, which has no threshold besides zero.
Their common error only scales the LLRs, by at most 0.4%.

.. list-table:: Constellation terms
   :header-rows: 1

   * - ``mod``
     - *j*
     - terms of ``2^j a``
     - terms of ``2^j a^2``
   * - 0
     - 0
     - (0,+) (-2,-) (-4,-) (-6,+) (-8,+)
     - (-1,+)
   * - 1
     - 3
     - (1,+) (-1,+) (-6,+) (-8,+) (-11,+)
     - (0,+) (-2,-) (-4,+) (-6,-)
   * - 2
     - 5
     - (2,+) (0,+) (-4,-) (-10,-)
     - (0,+) (-2,-) (-6,+) (-8,-)
   * - 3
     - 7
     - (3,+) (1,+) (-2,-) (-4,+) (-8,+)
     - (0,+) (-2,-) (-8,+) (-10,-)

Region
~~~~~~

The region *c* counts the thresholds ``2mR`` (m = 1 .. ``2^mod - 1``) that
``U`` exceeds, and ``U`` equal to a threshold takes the lower region. It is found
by three restoring steps against ``8R`` (256-QAM only), ``4R`` (64-QAM and up)
and ``2R`` (16-QAM and up). Each step subtracts when the rest is strictly
larger. The final rest is the distance below, ``t_b = U - 2cR``. Outside the
outermost region the distance above is ``t_a = 2R - t_b``, and the nearer
threshold is the upper one when ``t_b > R``. In the outermost region the lower
threshold is the nearer one.

LLR grid and scale
~~~~~~~~~~~~~~~~~~

With *lz* the number of leading zeros of the 8-bit scale code and
``n = scale << lz`` (128 .. 255, or 0 for a zero code), the shift to LLR units
is ``k = exp' + 8 - j - lz``, where ``exp'`` includes the raise of the input
cut. The nearer distance and ``R`` are brought to LLR units before the scale,

    ``T = min(floor(t_near * 2^(k+8)), 2^11 - 1)`` (8 fraction bits)

    ``G = min(floor(R * 2^(k+10)), 2^13 - 1)`` (10 fraction bits)

and then scaled, with an offset of half a unit that centres both floors,

    ``T' = ((2T + 1) n + 128) >> 8``, ``R' = ((2G + 1) n + 128) >> 8``.

Both clamps only cut values of 8 LLR units and more before the scale, which
saturate every code that uses them.

Bits
~~~~

Each bit takes its step ``|d|`` and side from its region. The sign bit always
has ``|d| = c + 1`` on the side below, and its LLR takes the sign of ``z``.
For the other bits the step, side and sign come from the Gray mapping:

.. list-table:: Step, side (a above, b below) and LLR sign per region c
   :header-rows: 1

   * - ``mod``
     - axis bit
     - c = 0, 1, 2, ...
   * - 1
     - 1
     - 1a+, 1b-
   * - 2
     - 1
     - 2a+, 1a+, 1b-, 2b-
   * - 2
     - 2
     - 1a-, 1b+, 1a+, 1b-
   * - 3
     - 1
     - 4a+, 3a+, 2a+, 1a+, 1b-, 2b-, 3b-, 4b-
   * - 3
     - 2
     - 2a-, 1a-, 1b+, 2b+, 2a+, 1a+, 1b-, 2b-
   * - 3
     - 3
     - 1a-, 1b+, 1a+, 1b-, 1a-, 1b+, 1a+, 1b-

Axis bit *i* is bit ``2i`` (I) or ``2i + 1`` (Q) of the layer in the LLR word.
A minus sign means the nearest level has the bit at 1, so the LLR is negative.
With ``N' = 4 T'`` (10 fraction bits), a bit whose side is the nearer one has
``V = N' + (|d| - 1) R'``. A bit on the far side, which lies ``2R`` beyond the
near threshold, has ``V = max((|d| + 1) R' - N', 0)``. Then

    ``code = min(7, (|d| V + 2^9) >> 10)``, negated for a minus sign.

Bits beyond the modulation order give code 0, so code -8 never appears.

Special cases follow from the formulas:

- ``rho = 0`` puts every nonzero ``z`` in the outermost region.
- ``z = 0`` or ``z = -1`` gives region 0 and a sign-bit LLR of zero.
- A scale code of zero gives an all-zero word.

Accuracy
~~~~~~~~

``python3 model/demapper.py`` compares the codes with the unquantized scaled
max-log LLR (clipped to +-7) over 20,000 layers of each set below. Solver-like
layers are constellation points plus noise with the larger mantissa
normalized, as the solver delivers them.

.. list-table::
   :header-rows: 1

   * - layers
     - largest deviation (codes)
   * - solver-like, ``R`` in LLR units from 2^-4 to 2^4
     - 0.543
   * - solver-like, ``R`` from 2^4 to 2^6
     - 0.747
   * - random fields, exponent -30 to -11
     - 0.626

Beyond half a code of rounding, the error grows with ``R`` in LLR units,
because the thresholds of the outer regions lie up to ``15R`` from zero and
``U`` keeps 12 significant bits. Keeping 11 bits gives 0.604 and 1.047 on the
first two sets, and 7 and 9 fraction bits in the LLR grid give 0.619. At ``R`` of
16 LLR units and more every bit with ``|d|`` of 2 or more is saturated anyway.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - front
     - input cut, ``U`` of both axes and ``R`` (one adder tree each, operands
       chosen by ``mod``), shift amount
   * - steps 1 to 3
     - restoring steps against ``8R``, ``4R`` and ``2R``, both axes
   * - grid
     - ``t_a``, nearer threshold, shift to LLR units and clamp of ``T`` and
       ``G``
   * - scale
     - three 8-bit multiplies by ``n``
   * - bits
     - per bit ``V`` (``det_demap_llr``, first stage)
   * - output
     - ``|d| V``, rounding, saturation and sign into the output register,
       where layer 0's half waits for layer 1's

Every stage holds one carry-propagate adder, counting a multiply or an adder
tree as one.

Verification
------------

``tests/unit/demapper`` compares the RTL with the model in Verilator
(``make`` there). The vectors mix four kinds of layers:

- random constellation points with noise, with the exponent set so that the
  scaled ``rho`` is between 0.5 and 30 LLR units
- layers with ``U`` placed at and next to decision thresholds
- fully random fields
- edge values (``rho`` = 0, full-scale ``z``, exponents -128 and 127, scale
  codes 0, 1 and 255)

The bench runs them with the output always ready, with random input gaps and
output stalls of up to 200 cycles, and twice with a reset in mid-traffic. The
output is held off for 30 cycles before each reset and during it, so that the
reset meets a full pipeline and a stalled consumer, and a word is offered in
the first cycle after it.

.. list-table:: Unit results
   :header-rows: 1

   * - run
     - group-REs
     - mismatches
     - cycles per group-RE
   * - output always ready
     - 200,000
     - 0
     - 2.00
   * - random gaps and stalls
     - 200,000
     - 0
     - 4.10
   * - reset at cycle 777, always ready
     - 200,000 less those lost
     - 0
     - 2.00
   * - reset at cycle 5,003, gaps and stalls
     - 200,000 less those lost
     - 0
     - 4.12

With output stalls the rate is set by the consumer, since no output queue
decouples the pipeline. The LLR reorder is ready except while a half is full.

The bench was seen to fail on three altered copies of the RTL: a wrong sign in
the 256-QAM table (4,854 mismatches), saturation at 6 instead of 7 (138,515)
and the output valid left out of the reset (caught at the end of the reset).

Synthesis
---------

The unit was synthesized alone with Yosys (flattened, the flow's speed script
for ABC at 943 ps) on the ASAP7 SS libraries and timed with OpenSTA at 943 ps
with 3% setup uncertainty, ideal clocks and no wires. These are estimates
before placement, not sign-off figures.

.. list-table::
   :header-rows: 1

   * - cell sets
     - cells
     - area (um2)
     - flip-flops
     - worst setup slack
   * - RVT and LVT
     - 11,224
     - 1,312
     - 675
     - -42 ps
   * - RVT, LVT and SLVT (28% SLVT)
     - 11,223
     - 1,311
     - 675
     - +94 ps

The eight bit units take about 4,000 of the cells: each holds a sum of up to
19 bits with a multiply of ``R'`` by its weight, and a multiply of up to
4 x 13 bits by its step. Of the rest, the three scale multiplies, the three
adder trees of the front stage and the flops with their enables are the
largest parts. With RVT and LVT only, the front stage (from the hold select
through the adder tree) and the first stage of the bit units are the worst
paths.
