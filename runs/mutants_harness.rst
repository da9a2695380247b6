Lane mutants: the bench on the Yosys view
=========================================

The mutant check simulates the lane as Yosys reads it (``read_slang``, then
``proc`` and ``flatten``), written back as Verilog and run in Verilator under
the lane testbench. Before it draws any mutant, every run must pass with no
mutant switched on. On the RTL of 05:40 UTC it did not, so no mutant was
drawn. Four of the six runs hung, all in the same way::

    ERROR 100558230 ns cycle 106636: watchdog: no transfer on any link since cycle 6635
    state: work pass 0 beat 1569, soft pass 1 beat 0, LLR pass 0 word 256, wk 1/0 sf 0/1 llr 0/1 idle 0
    BENCH FAIL

The same testbench passed on the RTL in Verilator, also with
``--x-initial unique``.

Cause
-----

We wrote the Yosys view of each lane unit on its own and swapped one unit at a
time into the RTL simulation. Only ``det_ingress`` reproduced the hang, with
the same cycle and state as the whole lane. Its ``det_beat_queue`` and
``det_clock_gate`` alone passed, and so did ``det_ingress`` with every gated
register turned into an enable register, which rules out the clock gates.

The round queue was written with a part-select at a variable offset::

    round_tones_a[5*round_tail +: 5] <= head_data[4:0];

Yosys lowers this write to a mask and a ``$shiftx`` by minus the offset, which
its Verilog writer prints as an indexed part-select with a negative start
(``_16898_[$signed(_07388_) +: 20]``). Verilator already warned on it::

    %Warning-SELRANGE: mutated.v:11111:27: Extracting 20 bits from only 5 bit number

Verilator evaluates such a select wrongly. For ``a = 5'b10011`` and
``a[$signed(n) +: 20]``, Icarus gives ``a`` in bits 5 to 9 for ``n`` = -5, as
the language defines, but Verilator 5.046 gives ``...00010``. For ``n`` of -5,
-10 and -15 the bits where ``a`` belongs came out as zeros. Rounds in slots 1
to 3 of the round queue were therefore read as units of zero tones, and the
lane waited for words that never came. The netlist itself is right: the same
Yosys view of the lane kept its work link moving through all eight passes in
Icarus. The other 15 variable selects in the lane's Yosys view all start at a
non-negative offset.

The write is now decoded per slot (``g_round_slot`` in ``det_ingress``), so
each slot has a constant part-select and Yosys builds plain multiplexers. The
function is unchanged.

A second fault in the same unit
-------------------------------

While this was being run, the ``channel_ahead`` case gained two passes in
which the next round's channel beats are interleaved with the samples and
control beats with reserved opcodes are inserted after each round. The RTL
itself then hung in the first of them::

    state: work pass 2 beat 1290, soft pass 3 beat 0, LLR pass 2 word 128, wk 1/0 sf 0/1 llr 0/1 idle 0

``det_ingress`` took every control beat other than a round beat only while
the lane was quiet. A reserved opcode in mid-pass therefore waited for the
open round to finish, and the samples of that round were queued behind it.
*Neiva-DET interface* (Lane ports) states that a lane discards opcodes 4 to
15, and the dispatch table of *Neiva-DET lane* agrees. Those beats are now
popped at once, and only the pass, scales and noise beats wait for the lane to
be quiet.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - lane testbench, RTL, six runs
     - five pass, ``channel_ahead`` hangs
     - six pass
   * - lane testbench, Yosys view, six runs
     - ``passes``, ``backpressure``, ``channel_ahead`` and ``reset`` hang
     - six pass
   * - mutants, all modules
     - not drawn
     - 25 of 30 caught, 1 proved equivalent (at least 26 needed)
   * - mutants, control logic
     - not drawn
     - 17 of 20 caught, 1 set aside (at least 14 needed)

``signoff run signoff/det_lane.toml --only lock,design,bench,mutants`` now
passes lock, design and bench and fails mutants by one mutant. The figures are
from the second of two runs. The solver and demapper files changed between
them, which moved the draw: the first run caught 23 of 30 and 15 of 20.

Survivors
---------

We repeated each survivor with all six runs and compared the cycle counts
with those of the unmutated lane (``passes`` 52,141 cycles).

.. list-table::
   :header-rows: 1

   * - mutant
     - effect in the six runs
     - what would catch it
   * - ``pass_start`` never fires (opcode compare in ``det_ingress``)
     - none
     - nothing at the ports (see below)
   * - ``idle`` of the RE feeder stuck at 1
     - none
     - nothing at the ports (see below)
   * - interval of program 0 forced to zero (``det_schedule``)
     - every word right, ``passes`` 57,741 cycles
     - a bound on the cycles of each run
   * - bit 0 of the correction term in ``det_complex_multiply``
     - none
     - operands that put a product on a rounding step
   * - ``read_valid`` of MAC cell 2 stuck at 1
     - none
     - to be decided in the solver
   * - reset of ``load_valid`` in MAC cell 0 lost
     - none
     - to be decided in the solver
   * - ``output_busy`` ignored at the capture (``det_sequencer``)
     - none
     - to be decided in the solver
   * - ``mode`` inverted in ``joins_two`` (``det_sequencer``)
     - none
     - to be decided in the solver

The two survivors in the lane shell are logic that serves no function. Every
round pointer equals the others whenever a pass can open, because a pass opens
only on a quiet lane, so clearing them at the pass start changes nothing. The
feeder is busy only while ``round_tail`` and ``round_head`` differ, which
``lane_quiet`` already tests. The answer to both is to remove the logic, not
to add a test. The first run also left the reset of the pass settings in
``det_ingress`` as a survivor, since every pass sends its settings before any
round beat.

The lane testbench checks every LLR word but times nothing, so a mutant that
only slows the lane survives. The 4-bit LLRs also hide most changes in the low
bits of the arithmetic. The last four rows changed neither a word nor a cycle
count. Each is either a state that the lane's traffic never reaches or
redundant logic.

Top
---

``signoff run signoff/det_top.toml --only mutants`` ran with both fixes in. The
eight top runs passed on the Yosys view with no mutant on, and the benches
caught every mutant:

.. list-table::
   :header-rows: 1

   * - draw
     - failed a run
     - hung
     - caught
   * - all modules
     - 21
     - 9
     - 30 of 30
   * - control logic
     - 10
     - 10
     - 20 of 20

Not checked
-----------

Coverage, gate-level simulation and equivalence were not run here.
