Neiva-DET demapper
==================

The demapper (``det_demapper``) turns the equalizer output of one group-RE into
its LLR word: sixteen max-log LLRs, scaled by the group's LLR scale, rounded
and saturated to 4-bit codes from -7 to +7. It works on one layer a cycle,
both axes side by side, so it takes a group-RE every two cycles. That is the
rate at which the solver's pass-one apply runs deliver results (eight
group-REs in 16 cycles with four MAC cells), so the demapper never holds the
solver back. The bit-exact reference is ``model/demapper.py`` (``llr_word``).

Interface
---------

The ports are those of the internal contract: ``in_*`` carries the group, its
modulation and scale code and both layers' ``(z_i, z_q, rho, exp)``, and
``out_*`` the group and the LLR word in the layout of *Neiva-DET interface*.
Both sides are valid/ready links that may stall for any number of cycles.

- ``in_ready`` depends on registers only. It is high when the hold stage can
  take a group-RE and fewer than five group-REs are inside the unit.
- The datapath never stalls. Every group-RE that is taken has a place
  reserved in the five-entry output queue, so ``out_ready`` reaches nothing
  but the queue's read pointer.
- A group-RE can leave eight cycles after the cycle in which it was taken,
  and the order is kept. With ``out_ready`` high the unit takes one every two
  cycles.
- A reset empties the queue and the pipeline, and ``in_ready`` is high in the
  first cycle after it.

Arithmetic
----------

Real values are mantissa times ``2^exp`` for both ``z`` and ``rho``, so the
max-log LLR of bit *b* is

    ``LLR = [min over P1 of |z - rho p|^2 - min over P0 of |z - rho p|^2] / rho``

over the constellation points of unit average power (3GPP TS 38.211 section
5.1). Per axis this is a difference of the metrics ``rho p^2 - 2 z p``, so no
division is needed. Every step below is integer arithmetic with the stated
rounding. All right shifts of signed values round toward minus infinity.

Gains
~~~~~

The scale code is normalized first. With *lz* the number of leading zeros of
the 8-bit code, ``s = scale << lz`` lies in 128..255 (a zero code gives zero
gains and every LLR zero). With ``a = 1 / sqrt(N)`` and N = 2, 10, 42, 170 for
``mod`` = 0 to 3:

.. list-table:: Constellation constants
   :header-rows: 1

   * - ``mod``
     - level constant, ``round(2^(17+mod) a)``
     - energy constant, ``round(2^(17+mod) a^2)``
   * - 0 (QPSK)
     - 92,682
     - 65,536
   * - 1 (16-QAM)
     - 82,897
     - 26,214
   * - 2 (64-QAM)
     - 80,899
     - 12,483
   * - 3 (256-QAM)
     - 80,422
     - 6,168

The group gains are ``Kz = (s * level) >> 7`` (18 bits) and
``Kr = (s * energy) >> 7`` (17 bits). Each axis value and ``rho`` are then
scaled to ``Z = (z * Kz) >> 17`` (19 bits, signed) and ``R = (rho * Kr) >> 17``
(18 bits). One unit of ``Z`` or ``R`` is ``2^(lz + mod - exp - 3)`` of the LLR
units that leave the unit after the scale, which is where the exponent comes
back in.

Nearest level and threshold distances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``u = |Z|``, the folded axis has the odd levels 1, 3, ... up to
``2^(mod+1) - 1`` times ``R``. The nearest level is ``2c + 1``, where *c*
counts the thresholds ``2mR`` (m = 1 .. ``2^mod - 1``) that ``u`` exceeds;
``u`` equal to a threshold takes the lower region. The distances to the two
thresholds around the region are

- below: ``u - 2cR``
- above: ``2(c + 1)R - u``, not used in the outermost region.

For a bit whose nearest level of the other value is ``2c + 1 + 2d``, the metric
difference is exactly ``4|d| (t + (|d| - 1) R)``, where *t* is the distance on
the side of that level. Both terms are never negative, which is what lets
large values be clamped below. The step is ``|d|`` in the table. The sign bit
always has ``d = -(c + 1)`` on the side below, and its LLR takes the sign of ``Z``. For the other bits, *d*, the
side and the sign come from the Gray mapping:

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

Scale and rounding
~~~~~~~~~~~~~~~~~~

With ``n = lz + mod - exp - 5``, the LLR magnitude is ``|d| (t + (|d| - 1) R)``
times ``2^-n``. The distances and ``R`` are brought to LLR units with 12
fraction bits, ``t' = floor(t * 2^(12-n))`` and ``R' = floor(R * 2^(12-n))``
(a left shift where ``n`` is 12 or less), and

    ``W = |d| t' + |d| (|d| - 1) R'``

    ``code = min(7, (W + 2^11) >> 12)``, negated for a minus sign.

Bits beyond the modulation order give code 0, so code -8 never appears. The
RTL clamps ``n`` to -3 .. 25, ``t'`` below ``2^15`` and ``R'`` below ``2^14``.
None of these changes a code: at ``n`` = -3 any nonzero value saturates, above
25 every value rounds to zero, ``t'`` of 8 LLR units saturates any bit that
uses it, and ``R'`` of 4 units saturates any bit that weights it by two or
more.

Special cases follow from the formulas:

- ``rho = 0`` puts every nonzero ``z`` in the outermost region, so the LLRs
  are the limit of the metric difference, ``4|d| u`` scaled.
- ``z = 0`` gives region 0 and a sign-bit LLR of zero.
- A scale code of zero gives an all-zero word.

Accuracy
~~~~~~~~

The flooring of ``t'`` and ``R'`` costs at most ``|d|^2`` units of ``2^-12``,
under 0.02 of a code. Against the unquantized scaled max-log LLR, the codes
of the model deviate by at most 0.534 of a code over 20,000 random layers
(``python3 model/demapper.py``), and by at most 0.52 over layers whose
mantissas are normalized as the solver delivers them.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - hold
     - group-RE registered with its gains (scale normalization and two 8 x 17
       multiplies) and both layers' clamped shifts; layer 1 moves into the
       places of layer 0 after the first cycle
   * - scaled
     - ``Z`` of both axes and ``R``, three 18 x 18 multiplies
   * - nearest
     - seven threshold comparisons per axis, region *c*, ``u = |Z|``
   * - distance
     - distances below and above, per axis
   * - aligned
     - five shifts by ``n`` with clamping
   * - code
     - eight ``det_demap_llr``, one per bit of the layer: table, ``W``,
       rounding, saturation and sign
   * - queue
     - the layer's 32 bits written into the entry being built

Every stage holds at most one carry-propagate adder, counting a multiply as
one.

Verification
------------

``tests/unit/demapper`` compares the RTL with the model in Verilator
(``make`` there). The vectors mix layers of random constellation points with
noise, with the exponent set so that the scaled ``rho`` is between 0.5 and 30
LLR units; layers placed exactly at and next to decision thresholds; fully
random fields; and edge values (``rho`` = 0, full-scale ``z``, exponents
-128 and 127, scale codes 0, 1 and 255). The bench runs them with the output
always ready, with random input gaps and output stalls of up to 200 cycles,
and twice with a reset in mid-traffic. Before each reset the output is held
off for 30 cycles, so that the reset meets a full queue, and a word is offered
in the first cycle after it. Two further sets of 399,000 group-REs (other
seeds, with gaps and stalls) also passed.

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
     - 3.40
   * - reset at cycle 777, always ready
     - 200,000 less those lost
     - 0
     - 2.00
   * - reset at cycle 5,003, gaps and stalls
     - 200,000 less those lost
     - 0
     - 3.40

The bench was seen to fail on three altered copies of the RTL: a wrong sign in
the 256-QAM table, a saturation threshold off by one, and the output count
left out of the reset.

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
     - 14,816
     - 1,773
     - 874
     - -204 ps
   * - RVT, LVT and SLVT (26% SLVT)
     - 14,816
     - 1,775
     - 874
     - -25 ps
   * - the same with Kogge-Stone adders
     - 15,247
     - 1,807
     - 874
     - -4 ps

The three 18 x 18 multiplies of the scaled stage and the per-bit stage are
the worst paths, within about 50 ps of each other, and ABC's results moved by
about as much between small changes of unrelated logic. The multiply stage is
therefore at the limit before placement. Booth encoding closes it
(+6 ps) at 27% more area. Working on one axis a cycle instead would take
about 10,000 cells (1,200 um2), but would hold the solver's pass-one apply
runs to half their rate.
