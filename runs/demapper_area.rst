Demapper and soft-symbol maker area
===================================

The first synthesis of ``det_demapper`` and ``det_soft_maker`` gave about
15,000 cells each, against about 4,000 planned for each. These runs record
where the cells went, what was changed in the models and the RTL, and the
result, which is still well above the plan.

Commands
--------

Each unit was synthesized alone from the repository root with
``TMPDIR=/tmp``: Yosys with ``read_slang``, ``synth -flatten``, ``dfflibmap``
on the SS RVT flops, and ``abc -D 943`` with the flow's delay-driven script
(``abc_speed.script``) on the ASAP7 SS RVT and LVT libraries (and SLVT where
stated), with ``x1p*``, ``xp*``, ``SDF*``, ``ICG*`` and ``DFFHQx4`` kept out.
OpenSTA then timed the netlist at 943 ps with 28.3 ps of setup uncertainty,
ideal clocks, no wires, a ``BUFx4`` driver on every input and 2 fF on every
output. The figures are estimates before placement.

Cause
-----

Nearly all the cells were arithmetic carried at full input precision. The
demapper scaled ``z`` and ``rho`` by three 18 x 18 multiplies, compared with
seven thresholds per axis, shifted five values through 34-bit shifters and
gave every one of the eight bit units a 4 x 15 and a 6 x 14 multiply. The
soft-symbol maker formed its energy term with one full multiplier per
modulation on a 21-bit sum.

Calibration runs on small blocks put the price of arithmetic in this flow at
about six cells per adder bit or partial product:

.. list-table::
   :header-rows: 1

   * - block (registered)
     - cells
   * - 18-bit adder
     - 159
   * - 12 x 12 multiply
     - 937
   * - 13 x 8 multiply
     - 661
   * - 13-bit square as a multiply / from folded partial products
     - 1,047 / 633
   * - ``U`` of one axis as four case branches / one adder tree with chosen
       operands
     - 1,147 / 642

Fix
---

The output codes have 4 bits, so the demapper now cuts ``z`` and ``rho`` to
12 significant bits, forms ``U`` and ``R`` by shift-and-add in one adder tree
each, finds the region by three restoring steps, and brings only the distance
to the nearer threshold and ``R`` to LLR units before an 8-bit multiply by the
scale. The model was changed first, and the widths were swept against the
unquantized LLR:

.. list-table:: Largest deviation from the unquantized LLR (codes, 20,000 layers a set)
   :header-rows: 1

   * - significant bits, grid fraction bits
     - solver-like, R to 16 units
     - solver-like, R 16 to 64 units
     - random fields
   * - 12, with 8 and 10 (kept)
     - 0.543
     - 0.747
     - 0.626
   * - 13, with 8 and 10
     - 0.543
     - 0.675
     - 0.564
   * - 11, with 8 and 10
     - 0.604
     - 1.047
     - 0.721
   * - 10, with 8 and 10
     - 0.716
     - 1.439
     - 1.521
   * - 12, with 7 and 9
     - 0.619
     - 0.747
     - 0.631

The old model deviated by 0.534 on the random set. Its unit kept every bit of
the input, so its error did not grow with ``R``.

The first constants had a 1e-3 error in ``R`` for 16-QAM, which cost up to
1.27 codes at large ``R``. They were replaced by pairs that keep the ratio
``U / R`` within 8e-5.

The pipeline now stalls as a whole on ``out_ready`` instead of reserving a
place in a five-entry output queue. That removed the 325 queue flops and their
write multiplexers, and every pipeline flop has an enable instead.

In the soft-symbol maker the mean keeps its widths, since its 10 fraction bits
need the 12-bit ``t`` and the full ``G m`` product. The energy term became one
shift-and-add tree with operands chosen by the modulation, and the squares of
the fine mean are summed from folded partial products. The variance deviates
by at most 0.560 of an LSB from the exact moments, against 0.548 before.

Results
-------

.. list-table:: Before and after (cells / area in um2 / worst setup slack)
   :header-rows: 1

   * - unit, cell sets
     - before
     - after
   * - ``det_demapper``, RVT and LVT
     - 14,816 / 1,773 / -204 ps
     - 11,224 / 1,312 / -42 ps
   * - ``det_demapper``, with SLVT
     - 14,816 / 1,775 / -25 ps (26% SLVT)
     - 11,223 / 1,311 / +94 ps (28% SLVT)
   * - ``det_soft_maker``, RVT and LVT
     - 14,384 / 1,691 / -135 ps
     - 12,664 / 1,484 / -164 ps
   * - ``det_soft_maker``, with SLVT
     - 14,382 / 1,695 / +38 ps (31% SLVT)
     - 12,665 / 1,486 / +8 ps (25% SLVT)
   * - ``det_soft_maker``, ABC's area script
     - 13,182 / 1,537 / +100 ps
     - 11,924 / 1,391 / +115 ps

The demapper went from 874 to 675 flops; the soft-symbol maker keeps 646.
From the Yosys and OpenSTA logs of the SLVT runs::

    Chip area for module '\det_demapper': 1311.325200
    worst slack max 94.1
    Chip area for module '\det_soft_maker': 1486.343520
    worst slack max 7.9

Both unit benches pass against the new models (200,000 group-REs and
282,144 words, each with gaps, stalls and resets), and so do the lane and top
benches of ``signoff run --only lock,design,bench`` on cases regenerated from
them (9 of 9 and 12 of 12, 10,701 cycles per kRE).

What failed or was not run
--------------------------

Neither unit meets its budget of 4,000 cells. The demapper's eight bit units
alone take about 4,000 cells. Each needs a sum and a multiply by its step of
13 to 18 bits, because the sign-bit weight ``|d| (|d| - 1)`` reaches 56 and
needs ``R`` with 10 fraction bits, and the distances need 12 significant bits
because the 256-QAM thresholds lie up to ``15R`` from zero. The soft-symbol
maker's two axes take about 5,400 cells each, for a 13 x 15, a 15 x 16 and a
square per axis, which the 10 fraction bits of the mean need (with ``t`` and
``m`` at 10 fraction bits the mean deviates by 0.77 of an LSB, at 8 bits by
2.3).

We found no arrangement near 4,000 cells that holds about half a code and
half an LSB at one item every two cycles. By estimate from the parts above,
one axis a cycle (one item every four cycles) would leave about 7,300 cells
in each unit, and a looser accuracy of about one code or one LSB takes off
another 15 to 20%. The lane's flow maps with ABC's delay script; with the area
script the demapper is 10,407 cells (+145 ps with SLVT).

The figures are from single-unit synthesis without placement or wires. The
units were not run through the flow, and coverage, mutants and gate-level
simulation of ``signoff`` were not run.

Soft-symbol maker pipeline
--------------------------

The top's flow placed a stage of about 2,040 ps at SS in ``det_soft_axis``,
an adder chain of about 20 cells from ``last_gain`` to ``full_mean``, which
is the ``G m`` product and its final carry in one stage. At the top's
floorplan repair, ``middle_product`` (the ``t (2^14 - p_2)`` multiply-add) and
``full_mean`` were the worst endpoints. We did not reproduce a stage that long
with the unit alone, but with LVT and RVT only, as the top uses, three of
its six stages kept less than 30 ps and the output stage 60 ps, too little
for the wires of placement.

Every multiply is now split over the bytes of one operand, with the partial
products registered and summed in the next stage:

- ``G m`` (15 x 16) becomes two 15 x 8 products in a new ``split`` stage.
- The 256-entry table holds ``2^14 - p_2`` instead of ``p_2``, so ``p_3`` is a
  plain 13 x 15 product, formed as two partial products in a new ``partial``
  stage.
- The folded square of ``f`` and the energy adder tree are each summed in two
  halves and closed in a new ``square`` stage.

The arithmetic is unchanged and the unit bench still matches the model on all
282,144 words of each run. A word now leaves 11 cycles after it is taken
(8 before), still one word every two cycles, and the maker has 409 more
flip-flops.

The unit was synthesized as the top's flow maps it, with Yosys
``read_slang``, ``synth -flatten`` with the flow's Kogge-Stone carry map,
and ``abc -D 943`` with the flow's area script, a ``BUFx2`` driver and a
3.898 fF load, on the SS libraries named below. OpenSTA timed it at 943 ps
with a 5% late derate and 28.3 ps setup uncertainty, ideal clocks and no
wires. The slack is that of the worst endpoint of each stage.

.. list-table:: Worst setup slack per stage (ps), before
   :header-rows: 1

   * - stage
     - LVT, RVT and SLVT
     - LVT and RVT
   * - first
     - +216
     - +105
   * - middle (``t (2^14 - p_2)``)
     - +175
     - +23
   * - last
     - +251
     - +114
   * - full (``G m``)
     - +182
     - +16
   * - rounding (``f^2``, energy)
     - +177
     - +2
   * - output
     - +208
     - +60

.. list-table:: Worst setup slack per stage (ps), after
   :header-rows: 1

   * - stage
     - LVT, RVT and SLVT
     - LVT and RVT
   * - first
     - +322
     - +197
   * - partial
     - +294
     - +160
   * - middle
     - +316
     - +216
   * - last
     - +318
     - +225
   * - split
     - +301
     - +166
   * - full
     - +326
     - +214
   * - rounding
     - +286
     - +154
   * - square
     - +301
     - +184
   * - output
     - +299
     - +169

.. list-table:: Totals (cells / area in um2 / flip-flops)
   :header-rows: 1

   * - cell sets
     - before
     - after
   * - LVT, RVT and SLVT
     - 13,351 / 1,518 / 646
     - 13,581 / 1,586 / 1,055
   * - LVT and RVT
     - 14,029 / 1,553 / 646
     - 13,797 / 1,596 / 1,055

Without the carry map the adders ripple. With SLVT every stage then keeps at
least +133 ps (+93 ps before), but with LVT and RVT only the partial products
of ``t (2^14 - p_2)`` end at -31 ps (-86 ps before, in the rounding stage).
From the OpenSTA logs of the runs with the carry map::

    before, LVT RVT SLVT   worst slack max 174.67
    before, LVT RVT        worst slack max 1.81
    after,  LVT RVT SLVT   worst slack max 286.20
    after,  LVT RVT        worst slack max 153.60

The new pipeline was not run through the top's flow, so the 2,040 ps stage is
not yet shown to be gone after placement. The top's design and bench checks
pass on it (bench 12 of 12, 10,701 cycles per kRE). Its mutant check catches
24 of 30 drawn over all modules and 17 of 20 in control logic, short of 26,
exactly as on the previous RTL. Every survivor lies outside the soft-symbol
maker, and the maker's own mutants in the draw were caught.
