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

The netlist run had not ended in four hours before. We profiled it on the same netlists for a few
minutes at a time, from cycle 100 to 1,300, where the lanes start their first pass:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - cell models
     - cycles a second
     - Icarus build
     - simulation memory
   * - the kit's models, as before
     - 3.2
     - 2 min 40 s, 13.1 GB
     - 5.9 GB
   * - the function part alone, each cone of gates as one table primitive
     - 5.1
     - 1 min 37 s, 6.7 GB
     - 2.9 GB
   * - the function part alone, logic cells as their smallest gate network
     - 5.5
     - 1 min 13 s, 7.1 GB
     - 3.1 GB
   * - as above, without the flop's second primitive
     - 8.2
     -
     - 3.1 GB
   * - as above, with huge pages for the simulation's heap
     - 9.2
     -
     - 3.1 GB

``perf`` puts about three quarters of the time in handing values to primitives
(``dispatch_vec4_from_input_``, ``send_vec4``), bound by memory latency. The clock alone costs about
75 ms a cycle, since each of the 137,000 flops had two primitives that see both edges, and with all
eight lanes computing a cycle takes about 200 ms. The kit's scan flop also carries 17 gates that only
feed its timing checks.

The second primitive of a rising flop (``altos_dff_err``) records the clock's level before it becomes
unknown, and the flop reads it only when its clock rises from unknown. Here a flop's clock is unknown only
behind a clock gate whose latch is unknown, and the gate's output can rise only while the latch is closed,
so no flop clock rises from unknown. The models leave that primitive out, and each clock gate records a
rise from unknown, on which the check fails. Every model was compared with the kit's in Icarus: each logic
cell for every combination of 0, 1 and x at its inputs, and each sequential cell over 40,000 random steps
with unknown inputs and notifier changes, one input at a time and no clock rising from unknown. All 202
cells matched.

The case took the rest. With one symbol, pass one keeps a lane about 280 cycles a tone and pass two
about 62, and a slot with N = 8 reaches lane 7 only with 120 tones, sixteen on each of lanes 0 to 6. The
old case, three slots of 132 tones with both passes, ran 34,000 cycles. The run now takes 43 minutes
(14,830 cycles, while the machine ran two routes beside it), from these changes:

- The case is shorter. A pass one of 12 tones sets N for its slot, and a pass two of 120 tones, the
  fewest in steps of 12 that reach lane 7, sends work through every lane, before the power cycle and
  after it, with one N = 4 slot of 12 tones during it (552 LLR words in all, 840 before). The bench
  fails if that slot ends before iso falls.
- ``cell_models.py icarus`` writes each cell's model from the function part of the kit's model alone:
  a logic cell as the smallest gate network with the kit's values for 0, 1 and x, and a sequential cell
  with the kit's primitives, less the flop's second one. The scan and reset checks keep the kit's
  models (``cell_models.py kit``). ``vvp`` runs with huge pages.
- The bench stops early only once unknowns reach the top's registers, so that an unknown output alone
  still lets the results be judged, and it reports which ``scan_out`` bits were ever unknown.

A first version of the case (120 tones with pass one before, 60 tones during, 120 tones with both passes
after, 17,900 cycles) took 62 minutes and gave the same result as below.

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

The check fails as it should when a hook file leaves lane 5's ``llr_valid`` unknown after power-up
(``tests/own/bad_inputs.py release``, given to ``check_power_cycle.sh`` as its third argument). The
unknown stays behind the clamp and the idle merge until slot B sends lane 5 work, then spreads through
the merge into the decoder port, and the run stops (36 minutes)::

    POWER unknown top register bit 7008 (dut.\g_merge[1].u_llr_stage.u_slice.skid_data[9]$_DFFE_PP_ .QN) at cycle 14547
    POWER 472 of 552 LLR words received, 0 wrong; unknown control 97, top state 100, top output 8302; idle 0
    CHECK power-cycle FAIL netlist: 8500 failures

Scan shift
----------

``make check-scan-top`` on top run 15 and lane run 7 traced all 36 chains (the top's 1,437 to 1,950
flops long, the lanes' 4,055 and 4,056), and then failed because Verilator did not finish building the
bench within the check's 90 minutes::

    CHECK scan FAIL det_top: Verilator build failed, see build/own-h2/scan/det_top/build.log

Verilator stayed in one pass, at 12 to 13 GB, for more than 50 minutes of each of two attempts, one with
the function-only models and one with the kit's, and wrote nothing to its log. The check now builds the
bench in Icarus with the function-only models. On lane run 7's netlist the lane's four chains shift clean
in about 10 minutes, and with every clock gate's SE tied low (``tests/own/bad_inputs.py scan``) every
chain fails::

    CHECK scan PASS det_lane: 4 chains, longest 4056
    CHECK scan FAIL det_lane: 4 of 4 chains

On top run 16's netlist (``t10``) with lane run 7's netlist in every lane, Icarus built the bench in
2 minutes and shifted all 36 chains clean in 67 minutes at 3 GB::

    SCAN chain 3 length 1437     inverting: 0 of 2819 bits wrong
    SCAN chain 35 length 4056 non-inverting: 0 of 200 bits wrong
    CHECK scan PASS det_top: 36 chains, longest 4056

The top's chains are 2,043, 2,043, 2,044 and 1,437 flops long in run 16.

Lane run 11 and top run 22
--------------------------

The checks ran again on the final netlists of lane run 11 (``b14``) and top run 22 (``t16``), with lane
run 11's netlist in every lane position::

    CHECK lane-util PASS 53.3% (cells 15731 um2, macros 5921 um2, core 40591 um2, limit 52 +- 3)
    CHECK channels PASS 10.032 um widest (u_lane0 u_lane1, limit 12 um)
    CHECK slvt PASS 10.2% det_lane (10630 SLVT, 25266 LVT, 67996 RVT of 103892 cells, limit 32%)
    CHECK slvt PASS 7.0% det_top (3633 SLVT, 13796 LVT, 34496 RVT of 51925 cells, limit 32%)
    CHECK scan PASS det_lane: 4 chains, longest 4057

The four-state power cycle passes on netlists for the first time, since every scan output is now held low
outside shift and the top's netlist no longer names an inner net after a port (31 minutes)::

    POWER idle rose at cycle 6090 with 264 LLR words received
    POWER south row down at cycle 6097, 7598 of 7598 top register bits known
    POWER iso fell at cycle 6193 with 264 LLR words received
    POWER 552 of 552 LLR words received, 0 wrong; unknown control 0, top state 0, top output 0; idle 0
    CHECK power-cycle PASS netlist: 552 LLR words after a power cycle at cycle 6090, 1869 s

The top's 36 chains shift clean in Icarus (about 60 minutes), and the four-state reset check passes on
the RTL and the netlists of both levels::

    CHECK scan PASS det_top: 36 chains, longest 4057
    CHECK reset-x PASS det_lane netlist: 629 samples of the control outputs, none unknown
    CHECK reset-x PASS det_top netlist: 1831 samples of the control outputs, none unknown

Flat timing ran in all six of its sessions, each with the check's own session script
(``flat_timing.tcl``), two at a time, since the check runs them one after another (about 80 minutes).
Each took 12 to 15 minutes at 12.9 to 14.3 GB. The check's verdict line was therefore not printed; the figures
are the sessions' own (ps)::

    session         setup worst  hold worst   hold into lanes  hold out of lanes  setup out of lanes
    func SS            -21.8       -25.2           80.2              30.2               46.1
    func FF             93.0       -32.6           19.9              12.9              403.3
    south_off SS       -21.8       -25.2           80.2              30.2               46.1
    south_off FF       146.4       -32.6           19.9              12.9              403.3
    shift SS          2884.0       -30.8           74.5              30.2             3840.1
    shift FF          3039.3       -27.2           19.9              12.9             4145.0

Every path across a lane boundary meets in every session; the misses are the top's own, as in its
sign-off (the soft-symbol slice for setup, the decoder port registers for hold).

Lane run 16 and top run 24
--------------------------

The checks ran on the final netlists of lane run 16 (``r16e``, RTL ``bda46ed``) and top run 24 (``t24``,
RTL ``301f786``), with lane run 16's netlist in every lane position and the parasitics of both levels'
sign-off runs (``make check-... LANE_VARIANT=r16e TOP_VARIANT=t24``)::

    CHECK channels PASS 10.032 um widest (u_lane0 u_lane1, limit 12 um)
    CHECK upf PASS 8 isolation strategies, 292 clamps mapped, 292 domain outputs, 645 names resolved
    CHECK slvt PASS 8.8% det_lane (9363 SLVT, 26180 LVT, 71214 RVT of 106757 cells, limit 32%)
    CHECK slvt PASS 7.1% det_top (3692 SLVT, 14129 LVT, 34192 RVT of 52013 cells, limit 32%)
    CHECK lane-util PASS 53.9% (cells 15952 um2, macros 5921 um2, core 40591 um2, limit 52 +- 3)
    CHECK scan PASS det_lane: 4 chains, longest 4056
    CHECK scan PASS det_top: 36 chains, longest 4056
    CHECK reset-x PASS det_lane rtl: 629 samples of the control outputs, none unknown
    CHECK reset-x PASS det_lane netlist: 629 samples of the control outputs, none unknown
    CHECK reset-x PASS det_top rtl: 1831 samples of the control outputs, none unknown

The four-state power cycle passes on the netlists of the current RTL (40 minutes)::

    POWER idle rose at cycle 6090 with 264 LLR words received
    POWER south row down at cycle 6097, 7598 of 7598 top register bits known
    POWER iso fell at cycle 6193 with 264 LLR words received
    POWER 552 of 552 LLR words received, 0 wrong; unknown control 0, top state 0, top output 0; idle 0
    CHECK power-cycle PASS netlist: 552 LLR words after a power cycle at cycle 6090, 2427 s

The top floorplan check (``make top-check``) failed all four top chains and all 32 lane chain outputs,
since every scan output leaves an AND gate with ``scan_en`` since ``301f786`` and the check followed
buffers only. It now follows such a gate, passes on run 24 (chains of 2,046, 2,047, 2,047 and 1,437
flops), and fails on a copy of the database with one scan input and one scan output port cut::

    FAIL top chain 2 breaks after 2046 flops
    FAIL u_lane5/scan_out[2] does not reach scan_out[26]
    FLOORPLAN CHECK FAILED (2)

Flat timing (``make check-flat-timing``) ran as one command, its six sessions one after another in
2 h 26 min (22 to 28 minutes each, 12.2 to 13.5 GB), and failed::

    CHECK flat-timing FAIL worst setup ps func:-76.1 south_off:-60.3 shift:2845.1; worst hold ps func/SS:6.8 func/FF:-18.1 south_off/SS:6.8 south_off/FF:-18.1 shift/SS:6.8 shift/FF:-18.1

The sessions' own figures (ps)::

    session         setup worst  hold worst  setup into lanes  hold into lanes  setup out of lanes  hold out of lanes
    func SS            -76.1         6.8          332.0             130.2             -16.9               161.7
    func FF             26.0       -18.1          599.5             -18.1             372.2                85.0
    south_off SS       -60.3         6.8          332.0             130.2             -16.9               167.2
    south_off FF        86.3       -18.1          599.5             -18.1             372.2                99.1
    shift SS          2845.1         6.8         3864.8             130.2            3900.2               161.7
    shift FF          2979.8       -18.1         4192.8             -18.1            4198.0                85.0

Three kinds of miss show here that sign-off, which reads the lanes by their Liberty views, does not
show. The lanes' registers are clocked later than the top's own in the routed top: in the worst port path
the input delay counts from a register in lane 1 at 732.6 ps, and lane 7's clamp enable register is
clocked at 571.5 ps (early, at SS). Since the flat design's mean arrival is mostly the lanes' registers,
every input port register of the top loses about 60 ps against sign-off (``pwr_south_iso`` to lane 7's
clamp enable -76.1 ps, the a-priori capture registers -60.3 ps, the ``dec_llr_ready`` copies -57.4 ps).
For the same reason lane 2's ``llr_valid`` misses setup into the LLR merge by 16.9 ps, and the
soft-symbol link into lane 3 misses hold at FF by 18.1 ps. The tree was balanced at clock tree synthesis
to the lanes' insertion delay, with lane registers 12 to 79 ps after the top's mean on estimated wires
(lane 1: pin at 353.4 ps, registers at about 742.9 against the top's mean of 684.0 ps). On the routed
wires the top's part of every clock path is shorter than estimated while the lanes' own insertion delay
stays, so the lanes' registers drift further behind. Late arrivals at SS, with the derate: lane 7's
clamp enable register, a top register, at about 632 ps (571.5 ps early), and the input delay's
reference register in lane 1 at 732.6 ps, about 100 ps apart, where the tree's estimate put lane 1's
registers 59 ps after the top's mean. The next top run has to balance on wires closer to the routed ones.
The session log also notes 8,546 drivers without parasitics. In the lane alone (its netlist and sign-off
parasitics in ``sta``) they are 1,012: 992 clock tree load cells (``clkload*``) and 20 repair buffers
(``rebuffer*``), whose outputs drive no net, so they change no timing. The 20 dead buffers are left by
repair and serve no function; they were not removed.

Not run
-------

- ``make check-flat-timing`` as one command on runs 11 and 22 (its six sessions were run apart, above).
