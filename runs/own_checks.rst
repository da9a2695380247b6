Own checks on the final netlists
================================

These runs took the project's own checks to the final netlists of lane run 7 (RTL ``805530d``) and top
run 15 (``t9``, RTL ``7bef8a8``), with sign-off's parasitics of both (``build/signoff/lane-r7`` and
``build/signoff/top-t9``). Lane run 7's route is the first detailed-route pass only, so every figure
that rests on its parasitics is far worse than a finished route would give.

Flat timing
-----------

``check_flat_timing.sh`` had never run. It now names its corners as sign-off names its parasitics
files (``SS.spef``, ``FF.spef``), reads the slack from the right field, and fails when a session times
out, ends without its last line, or prints a slack it cannot read. With a limit of 60 s every session
timed out and the check failed::

    flat timing func SS did not finish: timed out after 60 s
    CHECK flat-timing FAIL 6 of 6 sessions gave no result (func SS: timed out after 60 s)

One session (``func`` at SS) was run to its end. It took 41 minutes, most of it reading the eight lane
copies' parasitics, at a peak of 14.4 GB::

    FLAT func SS setup worst -771.1 total -5278030.2
    FLAT func SS hold worst -343.2 total -279263.2

The worst paths are inside the lanes, on the unfinished route's nets (as in lane run 7's sign-off). The
worst path across the lane boundary ends in the merge stage of column 1, from a lane's LLR word::

    g_merge[1].u_llr_stage.u_slice.out_data[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1603.55 1759.88 -156.33 (VIOLATED)

The other five sessions (``func`` at FF, ``south_off`` and ``shift`` at both corners) were not run, for
lack of machine time beside the routing runs. Each takes about 40 minutes, so the whole check takes about
four hours as written.

Four-state power cycle
----------------------

The netlist run had not ended in four hours before. It now takes 43 minutes, from two changes:

- The case is shorter. A pass one of 12 tones sets N for its slot, and a pass two of 120 tones, the
  fewest in steps of 12 that reach lane 7, sends work through every lane, before the power cycle and
  after it, with one N = 4 slot during it (552 LLR words in all, 840 before).
- ``cell_models.py`` writes each cell's model from the function part of the kit's model alone, without
  its timing checks and the delayed copies of the inputs that they need, and each clock gate's model
  records a clock that rises from unknown. ``vvp`` runs with huge pages.

On the final netlists the check fails on the top's ``scan_out`` outputs only. Every LLR word after the
power cycle matches the model, and no control output or top register is ever unknown::

    POWER south row down at cycle 6083, 7306 of 7306 top register bits known
    POWER iso fell at cycle 6179 with 264 LLR words received
    POWER scan_out bits ever unknown after power-down: 111111111111111100000000000000110000
    POWER 552 of 552 LLR words received, 0 wrong; unknown control 0, top state 0, top output 8206; idle 0
    CHECK power-cycle FAIL netlist: 8206 failures

Bits 20 to 35 are the chains of lanes 4 to 7, unknown from the cycle in which ``pwr_south_iso`` falls,
and bits 4 and 5 are two of lane 0's chains. In the functional modes a chain's output is its last flop,
a data register without a reset, which is unknown until it is first written and again after the south
row's power returns. The clamps hold the south lanes' outputs only while ``pwr_south_iso`` is high. The
cure is in the design, either chains that end on reset registers or scan outputs gated by ``scan_en``
at the top. Neither is made yet.

The RTL run with the new case fails too, on ``6456ca8``, where each merge stage's spare entry loads its
lane's word at every edge at which it is free, taken or not, so an unknown word of a lane that sends
nothing reaches a top register::

    POWER unknown top register bit 7701 (dut.\g_merge[0].u_llr_stage.spare_data ) at cycle 14568
    POWER 552 of 552 LLR words received, 0 wrong; unknown control 0, top state 1, top output 0; idle 0
    CHECK power-cycle FAIL rtl: 1 failures

With the earlier case the RTL run of ``6456ca8`` passed (840 of 840 words). The spare entry now loads
only a word that it takes (``4482e61``), and the RTL run passes::

    POWER south row down at cycle 6097, 7785 of 7785 top register bits known
    POWER 552 of 552 LLR words received, 0 wrong; unknown control 0, top state 0, top output 0; idle 0
    CHECK power-cycle PASS rtl: 552 LLR words after a power cycle at cycle 6090, 1148 s

Not run
-------

- Flat timing in five of its six sessions, and on any finished lane route.
- The power cycle on top run 16's netlist, whose RTL has the spare entries, and on any netlist of
  ``4482e61``.
- The top's scan shift check on top run 15 now traces all 36 chains (the lanes' chains 4,055 and 4,056
  flops long), and its simulation had not ended when this record was written.
