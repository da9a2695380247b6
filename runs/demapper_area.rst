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
