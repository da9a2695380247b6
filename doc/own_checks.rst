Neiva-DET project checks
========================

The sign-off command judges function, timing, layout and IR drop level by
level. A few targets of the specification are outside what it measures, so we
check them with short scripts of our own in ``scripts/own``. Each is a make
target of ``scripts/own/own.mk`` and prints one line for each level or
run that it judges::

    CHECK <name> PASS|FAIL <figure>

A check exits non-zero on a miss, and also when it cannot judge: a missing
database, netlist or parasitics file, a tool that stops, a line it cannot
read, or a time-out. None of them is skipped silently.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 20 22

   * - check
     - what it measures
     - the specification's limit
     - how it fails
     - bad input seen to fail
   * - ``check-lane-util``
     - area of the standard cells and macros of a placed or routed lane over
       its core area; filler and decap cells are left out
     - 52% within 3 points
     - outside the band, unplaced instances, no macros
     - a placed lane of an earlier, smaller synthesis: 69.5%
   * - ``check-channels``
     - gap between neighbouring lanes of each row of the placed top
     - at most 12 um
     - a wider gap, overlapping lanes, not eight lanes in two rows
     - the placed top with ``u_lane2`` and ``u_lane3`` moved 3 um east:
       12.984 um
   * - ``check-slvt``
     - share of SLVT cells (``_SL``) among the logic cells of each level,
       from its netlist or database; taps, fillers, decaps and macros are
       not counted
     - at most 32%
     - a larger share, no ASAP7 cell found
     - the synthesized lane with every RVT cell turned SLVT: 88.7%
   * - ``check-scan``
     - every chain of a level's scan netlist, traced from ``scan_in[k]`` to
       ``scan_out[k]`` through buffers, inverters, clamps and the lanes'
       chains, then shifted in Verilator with the kit's cell models: a random
       stream goes in with ``scan_en`` high and must come out after the traced
       length, inverted where the traced path inverts
     - four chains in a lane, 36 at the top, every scan flop on a chain, every
       scan enable on ``scan_en``, no chain ending on a synchronizer's first
       stage, no bit wrong
     - any of these, or a build or run that does not finish
     - the lane's scan netlist with its clock gate's ``SE`` tied low: about
       half the bits of all four chains wrong
   * - ``check-reset-x``
     - four-state simulation in Icarus of each level's RTL (as Yosys
       elaborates it) and netlist: both clocks running, every data input and
       ``scan_in`` unknown, valid inputs low, power-on reset, then each reset
       pin alone
     - no control output unknown from the third cycle of reset on (``valid``,
       ``ready``, ``last``, ``idle``, ``pwr_south_idle``, ``dec_restart``)
     - an unknown sample
     - the lane's RTL with the reset of ``llr_valid`` taken out: 629 of 629
       samples unknown. Without its reset ``idle`` is still known from the
       third cycle on, because it follows the reset state of the lane a
       cycle later.
   * - ``check-power-cycle``
     - four-state simulation in Icarus of the final top netlist with the
       lane's netlist in all eight places: slot A (132 tones, N = 8), then
       slot C (N = 4) running while the south row is isolated, powered down,
       powered up and reset, then slot B (N = 8); expected LLRs from the
       reference model
     - every LLR word and ``dec_llr_last`` as the model gives them; no top
       register known before power-down, and no top output, ever unknown
       after it; control outputs never unknown; ``pwr_south_idle`` high from
       its rise until iso falls and low after the first edge that sees iso low
     - any mismatch or unknown, a run that stalls for 20,000 cycles
     - the top's RTL without the 73 clamps of lane 4: ``south_idle`` unknown
       from the cycle after power-down, 71 unknown samples
   * - ``check-flat-timing``
     - OpenSTA on both levels' final netlists, each lane copy with its own
       SPEF (``read_spef -path``), every mode and corner in a session of its
       own, with the worst paths across the lane boundary reported
     - no negative setup slack at the slow corner, no negative hold slack at
       either corner
     - negative slack, or a session that does not finish
     - no final netlists or parasitics: all six sessions stop and the check
       fails
   * - ``check-upf``
     - the UPF against the top's database: supply, domain and strategy names,
       the domains' instances and ports, each strategy's isolation signal as
       a net, and each ``-instance`` clamp as a two-input gate on its lane
       port whose enable comes from that signal through buffers and
       inverters, with the polarity of the strategy's clamp value
     - every name resolves, and every output of a switched domain is mapped
       to a clamp by the one strategy that takes precedence on it, so a
       UPF-driven tool inserts no isolation cell
     - a name that is not found, a port without a mapped clamp, a command or
       option that the check does not read
     - a UPF with two strategies for the whole south row that name ``iso``
       as the isolation signal and list no clamp, on the top's synthesized
       database: 294 names or ports unresolved

Power cycle
-----------

The run follows the power-controller sequence of *Neiva-DET interface*. Once
slot A has left the decoder port, ``pwr_south_req`` rises, and the bench waits
for ``pwr_south_idle``. Four cycles later ``pwr_south_iso`` rises, and three
cycles after that the south row goes down: every output of ``u_lane4`` to
``u_lane7`` is forced unknown, and every register, latch and SRAM word inside
them becomes unknown. On a netlist a cell's stored value is made unknown by a
change of its timing-check notifier, which the kit's models answer with an
unknown output. After 64 cycles the outputs are released, so the lanes drive
them again from their unknown state. ``pwr_south_rst_n`` is then held low for
20 cycles, released, and eight cycles later iso and the request fall.

The top registers that are unknown at power-down (storage never written since
power-on) are left out of the unknown check, and their number is printed.
Pins are changed at the falling edge of their clock.

The stimulus and the expected LLRs come from the reference model through
``scripts/own/power_cycle_case.py``, which writes them to the run's folder.
``check-power-cycle-rtl`` runs the same bench on the RTL, with the lanes'
registers forced instead of the cells' notifiers.

Running
-------

The inputs default to the flow's final results and can be pointed elsewhere
on make's command line:

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``OWN_LANE_ODB``, ``OWN_TOP_ODB``
     - ``6_final.odb`` of each level's run (``LANE_VARIANT``, ``TOP_VARIANT``)
   * - ``OWN_LANE_NETLIST``, ``OWN_TOP_NETLIST``
     - ``6_final.v`` of each level's run
   * - ``OWN_LANE_SPEF``, ``OWN_TOP_SPEF``
     - ``build/signoff/<level>/parasitics/%s.spef``, ``%s`` being ``slow``
       or ``fast``
   * - ``OWN_UPF``
     - ``upf/det_top.upf``

Everything is written under ``build/own``. The bad inputs of the table are
made by ``tests/own/widen_channel.tcl`` and by ``tests/own/bad_inputs.py``
(``slvt`` and ``scan`` on a netlist, ``reset`` and ``clamp`` on the Yosys
elaboration of ``scripts/own/elaborate.py``). An elaboration is run through
``check_reset_x.sh`` as a netlist, and through ``check_power_cycle.sh rtl``
as its third argument.

Notes
-----

- The kit's flops and latches change their outputs 10 ps after the clock in
  the models that these checks use (``scripts/own/cell_models.py``). Without
  the delay a flop behind a clock gate samples its neighbour's new value in
  Verilator, and a correct chain reads as broken.
- The kit ships RVT models only. The LVT and SLVT cells are copies of them
  under their own names, which is exact for logic.
- Icarus cannot read parts of the RTL (unpacked arrays as function
  arguments), so the four-state checks run on Yosys' elaboration of it. That
  elaboration keeps ``det_lane`` as one module, as the netlists do.
- Yosys writes constant tables (the reciprocal seed, the MAC schedule) as
  memories with initial contents. Power-down leaves memories that are never
  written alone, because such a table is logic on silicon and keeps no state.
  It also leaves combinational registers of the elaboration alone, since a
  released force would hold their unknown until an input moves.
- Flat timing reads the lane's derates for its typical-only SRAMs. It took
  12 minutes a session on a 435,000-cell trial, so a full run of six sessions
  at the final size takes hours.

What has been run
-----------------

No level had a routed database when these checks were written, so none of
them has judged a final result yet. They were run on what the flow had
written so far:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - check
     - input
     - result
   * - ``check-lane-util``
     - the lane of the CI run after global placement (211,328 cells)
     - FAIL, 57.3% (cells 27,665 um², macros 5,921 um², core 58,605 um²)
       before any repair or clock tree
   * - ``check-channels``
     - the placed top of two trial runs
     - PASS, 10.032 um
   * - ``check-slvt``
     - lane synthesis, the lane after global placement, top synthesis
     - PASS: 17.5%, 7.3% and 0.0%
   * - ``check-scan``
     - the lane of the CI run after global placement (21,467 scan flops)
     - PASS, four chains of 5,366 and 5,367 flops, no bit wrong; 22 minutes
       to build on one thread and 6 minutes to shift
   * - ``check-scan``
     - the placed top, with that earlier lane in all eight places
     - FAIL: chain 3 ends on ``u_chan_fifo.u_sync_read.meta[0]``, a
       synchronizer's first stage. With that rule set aside for a trial, the
       16 chains through lanes 4 to 7 lose about a quarter of their bits,
       because ``u_power_ctrl.iso``, the clamp enable of the south row, is on
       chain 0 and changes while the chains shift. The other 20 chains are
       clean.
   * - ``check-reset-x``
     - lane RTL, lane synthesis, top RTL, top synthesis with the lane's
       synthesis in all eight places
     - PASS, no unknown control output in 629, 629, 1,831 and 1,831 samples;
       the last took 5 minutes
   * - ``check-reset-x``
     - the lane's elaboration (``scripts/own/elaborate.py det_lane``) with
       the reset of ``llr_valid`` taken out by
       ``tests/own/bad_inputs.py reset``, run by
       ``scripts/own/check_reset_x.sh det_lane netlist``
     - FAIL, 629 of 629 samples unknown (``llr_valid`` is ``x``). The same
       elaboration without the change passes, 629 samples and none unknown.
   * - ``check-power-cycle-rtl``
     - the RTL, with the lanes' registers forced
     - PASS, 1,584 LLR words as the model gives them, no unknown in 6,854
       top register bits known at power-down
   * - ``check-flat-timing``
     - no final netlists or parasitics
     - FAIL, the six sessions stop on the missing files. A trial of the Tcl
       on placed netlists without parasitics ran to the end.
   * - ``check-upf``
     - the top's synthesized database (``1_synth.odb``), lanes as blocks
     - PASS, 8 isolation strategies, 292 clamps mapped, 292 domain outputs,
       645 names resolved

The power cycle has not been run to its end on netlists. On the top's
synthesized netlist with the lane's synthesis in all eight places, Icarus
needed about 3 minutes to build and then had not reached cycle 5,000 after
30 minutes, against about 30 cycles a second on the RTL. The run needs about
34,000 cycles, so on the final netlists it takes hours.
