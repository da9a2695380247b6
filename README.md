# Neiva-DET

Neiva-DET is the interference-aware MMSE detector of a multi-TRP handset modem,
in ASAP7 at 1.06 GHz. Two TRPs each send two layers to four antennas on separate
DMRS CDM groups. For every resource element and group, a lane whitens the other
TRP's interference, factors the 4x4 covariance by LDL^H, applies the whitened
MMSE filter and writes max-log LLRs for QPSK to 256-QAM. A second pass, after
one decode, subtracts the other group's soft symbols and refactors per element.
Eight lane partitions (`det_lane`, six SRAM macros each) sit in two rows of four
around a horizontal spine of shared logic (`det_top`); lanes 4 to 7 are on the
switchable rail VDD_SW and reach the top through clamps.

![placed lane](runs/det_lane_place.png)

**Status: not signed off.** See "Targets and results" and `signoff/pending`.

The RTL is frozen at `95ac30c`: later RTL changes need a reason from a report,
a review or a failing test, and coverage runs in CI. The changes since, each
with its reason in *Neiva-DET verification* (section RTL freeze), are the
lane's registered reset (`dd8871e`), the lane's LLR FIFO loaded through an
enable (`805530d`, `2ae6e21`), and in the top plain enables on the decoder
output word and every register slice, a slice after the soft-symbol maker, a
one-hot beat select, and one clamp enable and one reset register a lane
(`7bef8a8`).

## Targets and results

Figures name the run and commit that made them; runs are recorded in `runs/`.
"Not run" means that no run of this repository has measured the figure yet.
Every lane figure rests on the fakeram typical view and is an estimate in that
sense.

| target (specification) | measured | run, commit | status |
|---|---|---|---|
| throughput at most 11,556 cycles per 1,000 REs | 10,701 | top bench, workload run, `a0721f7` | met |
| every bench run passes (lane 9, top 9) | all pass | `signoff --only bench`, `815f8a6`, `6348693` | met |
| coverage 90% of lines and branches | lane 99.6% and 99.7%, top 99.2% and 99.0% | `signoff --only coverage`, `36dd892` | met, in CI |
| mutants: 26 of 30 and 14 of 20 caught | lane 28 and 18 (`6348693`); top 29 and 19 (`815f8a6`) | `signoff --only mutants` | met |
| constraints and taps (`--early`) on both levels | pass | lane on its placed database (`36dd892`); top on its placed database (top run 12) and on its synthesized netlist (`9693769`) | met |
| lane placed WNS at SS with OCV within 5% of 943 ps (-47 ps) | -5.1 ps, TNS -0.098 ns | lane run 5, RTL `95ac30c`, flow `c91f278` | met at placement |
| lane main clock after the tree, SS with OCV | -40.4 ps on four clock gate enables, TNS -0.131 ns, hold +9.7 ps | lane trial `p8`, RTL `dd8871e`, 40 ps placement margin (*Lane clock tree*) | not met, estimate before routing |
| main clock 943 ps after routing, both levels | not reached | lane runs 5 and 6 stopped in detailed routing (*Lane routing*) | open |
| lane cells about 27,000 (sign-off bar 81,000) | 95,591 at synthesis, 102,956 after the tree | lane trial `p8`, RTL `dd8871e` | not met |
| top main clock, SS with OCV | placed -28.2 ps; sign-off on the first-pass route -42.9 ps, TNS -1.1 ns, hold -30.9 ps at FF | top runs 12 and 14, lane views of lane run 6's tree (*Top placement, clock tree and routing*) | not met, estimate |
| top cells about 15,000 (sign-off bar 45,000) | 34,213 at synthesis | top run 6 | within the bar, twice the estimate |
| lane utilization 52% | 50.0% placed (lane run 5), 53.1% after the tree (trial `p8`) | `make check-lane-util` | within the check's 3 points |
| SLVT at most 32% of cells | lane 10.1% after the tree | `check_slvt.py`, lane trial `p8` | met for the lane |
| channels between lanes at most 12 um | 10.03 um | top run 12 floorplan check, die 726.64 x 545.94 um | met |
| spine carries its wires | 0 overflow, 427 nets across its middle on 21.1% of its tracks | top run 14 global route (*Top placement, clock tree and routing*) | met (estimate) |
| scan shift through every chain | lane: 4 chains (longest 4,056 flops) shift clean after the tree | `make check-scan-lane` on trial `p8`'s netlist after the tree | met for the lane before routing |
| static IR drop: lane 0.5%, top 1.9% | not run | | open |
| four-state power cycle on the final netlists | not run on netlists | | open |
| sign-off of both levels in all three modes | top: 12 checks pass (among them structure, grid, macros, sdc, constrained, exceptions); slack, clocks, electrical and routing fail; lane: not run | top run 14 (*Top placement, clock tree and routing*) | open |

## Open items

- The lane is 3.6 times the specification's cell estimate (96,077 against
  27,000, over the sign-off bar of 81,000), mostly in the solver's four
  programmable MAC cells. *Solver synthesis* estimates what a block exponent
  per matrix would save. Its outline is 164.16 x 252.72 um instead of
  110 x 180 um, so the top's die is about 726.6 x 545.9 um instead of
  510 x 400.
- The solver's pivot loop is 11 cycles against the limit of 7 (a row of
  `signoff/pending`), and pass one takes 9.3 cycles per group-RE in a lane
  against the decoder port's 8. The throughput limit is met all the same.
- The lane's detailed route does not finish in a session. The first pass
  takes about 2 hours 20 minutes on eight threads at 36 GB and leaves about
  50,000 violations, most of them end-of-line and spacing on M2 and M3
  between cell pins, and the second pass runs slower still (lane runs 5 and
  6, *Lane routing*). Moving wires off M2 and M3 by layer adjustment
  overflowed the global route (trial `g1`). So there is no routed lane, no
  lane GDS and no sign-off run of a lane yet. Repair after routing by
  threshold-flavour swaps (`flow/common/route_eco.tcl`) has run only on a
  small test block.
- After the tree, the lane nearly closes with the registered reset and the
  40 ps placement margin (trial `p8`, -40.4 ps and TNS -0.131 ns, hold met
  with 2,763 buffers). The four endpoints left are the LLR FIFO's clock gate
  enables, reached from the lane input `llr_ready`, since the gates are
  clocked about 150 ps before their registers. `p8` was placed on three
  threads, so `make` on eight gives another placement of the same RTL and
  settings.
- The top is routed only in a first detailed-route pass (top run 14, 13,420
  violations), on views of lane run 6's tree rather than a routed lane, and
  its GDS holds empty lane cells. `signoff run` on it (without gate-level
  simulation, proofs, DRC and LVS) fails slack (setup -42.9 ps, hold
  -30.9 ps at FF), the clamp enable's slew and two unbuffered scan outputs;
  power and IR stop for want of a lane GDS. The lanes' registers come out 9
  to 42 ps after the top's mean. An analysis of its tree found one late
  clock leaf net at the east end that flips skew between the corners, and
  the decoder output gate, the soft-symbol maker's stall and the clamp
  enable as RTL fixes (*Top placement, clock tree and routing*).
- The top bench's runs take about 360 s against the 40 s that `signoff`
  advises, because the workload run is the full 3,276-tone slot and the
  133-PRB partial run keeps S = 12.
- Not run yet: a lane GDS, IR drop of either level, flat timing, the power
  cycle on final netlists, and the full `signoff run` of the lane.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`, `$PDK_ROOT`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run --only lock,design,bench,coverage,mutants` on both levels |
| `make bench` | the same without mutants, in about five minutes |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make lane-place`, `make top-place` | each level's flow through placement (`flow/flow.mk`) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each |
| `bash .ci/run` | what CI runs on every landing |

Documents (`doc/`): the specification, the interface, the units (solver,
demapper, soft symbols, lane, top), verification, the flows, the design review
and the integration notes. Runs and their records are in `runs/`.
