Neiva-DET soft symbols
======================

The soft-symbol maker (``det_soft_maker``) turns one a-priori word of the
decoder (sixteen 4-bit LLRs of one group and RE) into the soft-symbol beats of
the group's two layers: the mean ``E[x]`` of each axis and the residual
variance ``E|x|^2 - |E[x]|^2`` of the layer, in the beat format of
*Neiva-DET interface*. It works on one layer a cycle, both axes side by side,
so it takes a word every two cycles. Pass two needs about 0.26 words a cycle
at full carrier (eight lanes, two words per RE, about 63 cycles per RE and
lane), so the maker runs at about half load. The bit-exact reference is
``model/soft_symbols.py`` (``soft_beats``).

Interface
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``in_valid``, ``in_ready``
     - 1
     - in, out
     - a-priori link
   * - ``in_llr``
     - 64
     - in
     - a-priori word, LLR of bit *j* of layer *l* at ``[4*(8*l+j) +: 4]``, in nats
   * - ``in_mod``
     - 2
     - in
     - modulation of the word's group
   * - ``out_valid``, ``out_ready``
     - 1
     - out, in
     - beat link
   * - ``out_layer0``, ``out_layer1``
     - 32
     - out
     - soft-symbol beat of each layer

All stages move together when the output is empty or taken, so ``in_ready``
follows ``out_ready`` in the same cycle (through two gates) and is low in the
second cycle of every word. A word leaves eleven cycles after the cycle in
which it was taken, in order. A reset empties the pipeline. Bits beyond the
modulation order are ignored.

Arithmetic
----------

The bits are taken as independent with ``P(b = 0) = 1 / (1 + e^-L)``, so
``E[1 - 2b] = t = tanh(L / 2)``. Each axis of the 3GPP TS 38.211 section 5.1
mapping is ``x = a s0 A_K`` with ``K = mod``, ``s0`` the sign bit and
``A_0 = 1``, ``A_k = 2^k - s_k A_(k-1)``, where ``s_1`` is the last bit of the
axis and ``s_K`` the one after the sign bit. Independence gives, exactly,

    ``m_k = E[A_k] = 2^k - t_k m_(k-1)``

    ``q_k = E[A_k^2] = 4^k - 2^(k+1) t_k m_(k-1) + q_(k-1)``

with ``m_0 = q_0 = 1``, and per axis ``E[x] = a t0 m_K`` and
``E[x^2] = a^2 q_K``.

Fixed point
~~~~~~~~~~~

- ``t`` comes from a 16-entry table, ``round(4096 tanh(L / 2))`` for the code
  L = -8 .. 7. The table is odd, so code -8 gives -4093.
- ``m`` and ``q`` carry 12 fraction bits. Each step forms
  ``p = (t * m_(k-1)) >> 12`` and then ``m_k = 2^(k+12) - p`` and
  ``q_k = q_(k-1) + 4^k 2^12 - 2^(k+1) p`` exactly.
- The mean uses ``G = round(2^(15+mod) a tanh(|L0| / 2))``, a table of nine
  entries for each modulation, and ``F = G m_K``. The soft symbol is
  ``(F + 2^(16+mod)) >> (17+mod)``, negated when L0 is negative, in units of
  1/1024. Its magnitude stays below 1,179.
- For the variance the mean is taken with 13 fraction bits,
  ``f = F >> (14+mod)``. The energy term ``a^2 (q_I + q_Q)`` is formed in
  units of ``2^-26`` by shift-and-add, as the sum of
  ``s * floor((q_I + q_Q) * 2^p)`` over the terms ``(p, s)`` of
  ``2^14 a^2 = 16384 / N`` below (within 8e-5). The layer's residual is

      ``r = energy - f_I^2 - f_Q^2``

  and the variance code is ``(r + 2^18) >> 19``, taken as 0 when ``r`` is
  negative and saturated at 255 (1.99).

.. list-table:: Energy terms
   :header-rows: 1

   * - ``mod``
     - terms of ``16384 / N``
   * - 0
     - (13,+)
   * - 1
     - (11,+) (9,-) (7,+) (5,-) (3,+) (1,-) (-1,+)
   * - 2
     - (9,+) (7,-) (3,+) (1,-) (-3,+)
   * - 3
     - (7,+) (5,-) (-1,+) (-3,-)

The variance field of the beat saturates at 255. The variance of a layer can
exceed the code range: for 256-QAM with an unknown sign bit and the other bits
certain at the outer level it is about 2.6, and the code is 255.

.. list-table:: Mean gains G
   :header-rows: 1

   * - ``mod``
     - \|L0\| = 1 .. 8
   * - 0
     - 10,707, 17,646, 20,973, 22,337, 22,860, 23,056, 23,128, 23,155
   * - 1
     - 9,577, 15,784, 18,759, 19,979, 20,447, 20,622, 20,687, 20,710
   * - 2
     - 9,346, 15,403, 18,306, 19,497, 19,954, 20,125, 20,188, 20,211
   * - 3
     - 9,291, 15,312, 18,198, 19,382, 19,836, 20,006, 20,069, 20,092

Against the exact moments of the 4-bit LLRs, the model deviates by at most
0.584 of a code in the mean and 0.560 in the variance over 20,000 random words
(``python3 model/soft_symbols.py``). The mean keeps its 12-bit ``t`` and the
full ``G m`` product, because the mean code has 10 fraction bits and a 256-QAM
mean is ``a t0 m`` with ``m`` up to 15. With ``f`` at 12 fraction bits instead
of 13 the variance deviates by up to 0.605.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - hold
     - a-priori word and modulation, for two cycles
   * - first
     - ``t`` of the inner bits, ``m_1``, ``q_1``, and ``m_2 = 2^14 - p_2``
       from a 256-entry table over the two inner codes, built at elaboration
       from the ``t`` table
   * - partial
     - ``t (2^14 - p_2)`` as two partial products, one for each byte of
       ``2^14 - p_2``, and ``q_2``
   * - middle
     - ``p_3`` as the sum of the two partial products
   * - last
     - ``m_3``, ``q_3``, selection by modulation
   * - split
     - ``G m`` as two partial products, one for each byte of ``m``, and
       ``q_I + q_Q``
   * - full
     - ``F`` as their sum, shifted by ``mod``
   * - rounding
     - mean rounding, the folded partial products of ``f^2`` for each axis
       summed in two halves, and the energy term as two adder trees whose
       shifted operands are chosen by ``mod``
   * - square
     - ``f^2`` and the energy term, each as the sum of its two halves
   * - output
     - residual, variance clamp, mean sign; layer 0's beat waits here for
       layer 1's

Every multiply is split over the bytes of one operand, and every wide adder
tree is closed one stage after its partial sums, so no stage holds a
multiplier together with its final carry chain. The table holds
``2^14 - p_2`` rather than ``p_2``, which makes ``p_3`` a plain product.

Verification
------------

``tests/unit/soft_symbols`` compares the RTL with the model in Verilator
(``make`` there). For each modulation, every combination of four codes is
placed on every axis position (65,536 words each, the four axes taking
different combinations), followed by 20,000 random words. The bench runs with
the output always ready, with random input gaps and output stalls of up to
200 cycles, and twice with a reset in mid-traffic. The output is held off for
30 cycles before each reset and during it, so that the reset meets a full
pipeline and a stalled consumer.

.. list-table:: Unit results
   :header-rows: 1

   * - run
     - words
     - mismatches
     - cycles per word
   * - output always ready
     - 282,144
     - 0
     - 2.00
   * - random gaps and stalls
     - 282,144
     - 0
     - 4.14
   * - reset at cycle 777, always ready
     - 282,144 less those lost
     - 0
     - 2.00
   * - reset at cycle 5,003, gaps and stalls
     - 282,144 less those lost
     - 0
     - 4.10

The bench was seen to fail on an altered ``t`` table entry (4,074
mismatches), on the output valid left out of the reset (caught at the end
of the reset) and on a high byte of ``2^14 - p_2`` taken as signed (67,182
mismatches in the run with the output always ready).

Synthesis
---------

Synthesized alone as the top's flow maps it: Yosys with ``read_slang``,
``synth -flatten`` with the flow's Kogge-Stone carry map, and ABC's area
script at 943 ps on the ASAP7 SS libraries. OpenSTA timed the netlist at
943 ps with a 5% late derate, 28.3 ps setup uncertainty, ideal clocks and no
wires. These are estimates before placement.

.. list-table::
   :header-rows: 1

   * - cell sets
     - cells
     - area (um2)
     - flip-flops
     - worst setup slack
   * - LVT, RVT and SLVT
     - 13,581
     - 1,586
     - 1,055
     - +286 ps
   * - LVT and RVT
     - 13,797
     - 1,596
     - 1,055
     - +154 ps
   * - LVT, RVT and SLVT, no carry map
     - 12,577
     - 1,502
     - 1,055
     - +133 ps
   * - LVT and RVT, no carry map
     - 12,610
     - 1,501
     - 1,055
     - -31 ps

Most of the cells are in the two axes: ``t (2^14 - p_2)`` (13 x 15), ``G m``
(15 x 16), the square of ``f`` and the 256-entry table. The mean's 10 fraction
bits need these widths. With ``t`` and ``m`` at 10 fraction bits the mean
deviates by up to 0.77 of an LSB, and at 8 bits by 2.3. Without the carry map
the adders ripple, and with RVT and LVT only the partial products of
``t (2^14 - p_2)`` are then the worst path.
