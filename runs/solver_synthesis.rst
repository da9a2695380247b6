Solver synthesis
================

This run synthesized ``det_solver`` alone in Yosys (``read_slang``) with the
ASAP7 SS LVT libraries and timed it at 943 ps. Its purpose was the cell count
at ``MAC_CELLS`` = 4 and 5 and the slack of each pipeline stage, the pivot
loop's in particular.

Commands
--------

From the repository root, with ``TMPDIR=/tmp``::

    TOP=det_solver MAC_CELLS=4 VT=LVT OUT=build/solver/final4 \
        yosys -c tests/unit/solver/synth_solver.tcl
    TOP=det_mac_cell VT=LVT OUT=build/solver/cell3 \
        yosys -c tests/unit/solver/synth_solver.tcl
    TOP=det_mac_cell OUT=build/solver/cell3 \
        openroad -exit tests/unit/solver/place_solver.tcl

Synthesis is ``synth -booth`` with Kogge-Stone carry chains, ``dfflibmap``
and ``abc -D 800``, without the kit's adder map. ``place_solver.tcl`` places
the netlist globally at 55% utilization, runs ``repair_design`` (slew,
capacitance and fanout, no timing repair), and reports the worst slack into
each group of registers with 3% setup uncertainty and 5% late derate on an
ideal clock. Clock gates stay as latch and AND gate, since ``ICG*`` is kept
out of mapping here.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - ``MAC_CELLS``
     - cells
     - flip-flops
     - cell area (um2)
   * - 4
     - 121,832
     - 13,208
     - 15,300
   * - 5
     - 151,515
     -
     - 19,200

Each MAC cell is about 25,500 cells, of which 2,500 are flip-flops (the
register file alone holds 36 x 52 bits). The rest of the solver is about
19,800 cells: result capture and packing 4,300, reciprocal 3,100, program
table 1,000, sequencer 540, and the RE slots with their load converters.
Against the plan's 27,000 cells for a whole lane, the solver alone is 4.5
times over. These counts are from the netlist before the one-hot operand
decode and the Kogge-Stone chains, which add a few percent.

Stage slack
-----------

.. list-table:: Worst slack into each stage, ``MAC_CELLS`` = 4
   :header-rows: 1

   * - stage
     - first placement (ps)
     - after the fixes below (ps)
   * - operand read
     - -572
     -
   * - multiply
     - -1,545
     -
   * - align and add
     - -1,574
     -
   * - normalize and register write
     - -1,595
     -
   * - reciprocal: normalize and seed
     - -1,454
     - -929
   * - reciprocal: first Newton multiply
     - -893
     - -326
   * - reciprocal: second Newton multiply
     - -1,028
     -
   * - result packing
     - -899
     -
   * - RE slots
     - -468
     -

The first placement showed three causes:

- Every adder was a ripple chain (``MAJx2`` after ``MAJx2`` for 45 bits in
  the multiply stage). Yosys maps ``$alu`` to ripple carries and ABC does not
  restructure them; the Kogge-Stone map fixed this.
- The sign-run and leading-zero counts were written as loops with a running
  flag, which became 46-gate chains. ``det_leading_zeros`` replaced them with
  a six-level tree.
- The operand read decoded a 6-bit code at each of 2,300 multiplexer inputs;
  ``repair_design`` then strung up to 15 buffers on each code bit. The codes
  are now decoded one cycle early into one-hot selects.

What remains
------------

No stage meets the -40 ps target yet.
