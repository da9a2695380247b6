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
a review or a failing test, and coverage runs in CI.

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
| lane main clock after the tree, SS with OCV | -138.3 ps, TNS -26.4 ns, hold -71.4 ps (gates on the register trunk); -143.4 ps and -95.8 ns with the stock tree | lane variants `b7` (*Lane clock tree*) and `b6` (*Lane routing*), placement of lane run 5 | not met |
| main clock 943 ps after routing, both levels | not reached | lane run 5 stopped in detailed routing | open |
| lane cells about 27,000 (sign-off bar 81,000) | 96,077 at synthesis, 108,222 after the tree | lane run 5 | not met |
| top main clock, SS with OCV | placed -28.2 ps; after the tree -45.3 ps, TNS -4.5 ns, hold -101.3 ps at FF | top runs 12 and 13 on estimated lane views (*Top placement, clock tree and routing*) | not met |
| top cells about 15,000 (sign-off bar 45,000) | 34,213 at synthesis | top run 6 | within the bar, twice the estimate |
| lane utilization 52% | 50.0% placed, 54.1% after the tree | `make check-lane-util`, lane run 5 | within the check's 3 points |
| SLVT at most 32% of cells | lane 15.1% at synthesis, 8.9% after the tree | `check_slvt.py`, lane run 5 | met for the lane |
| channels between lanes at most 12 um | 10.03 um | top run 12 floorplan check, die 726.64 x 545.94 um | met |
| spine carries its wires | 0 overflow, 425 nets across its middle on 21% of its tracks | top run 12 global route (*Top placement, clock tree and routing*) | met (estimate) |
| static IR drop: lane 0.5%, top 1.9% | not run | | open |
| four-state power cycle on the final netlists | not run on netlists | | open |
| sign-off of both levels in all three modes | not run past the checks above | | open |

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
- The lane's clock tree does not close yet. The tree builder puts the 212
  clock gates on a tree of their own beside the register tree, which costs
  the full 5% derate on every path between a free and a gated flop.
  `gate_tree.tcl` now hangs the gates below the register trunk's first split
  (setup TNS -26.4 ns against -95.8 ns), and its global route has no
  overflow, but hold repair still ends at -71.4 ps with 11,104 buffers.
  Three quarters of the hold misses were scan inputs of chains stitched
  before the tree. The chains are now stitched again after it in clock-leaf
  order, which leaves 1,357 misses before repair instead of 4,764, mostly
  flop and RAM data inputs; the whole tree stage has not been run with it
  yet (*Lane clock tree*).
- The worst lane path after the tree is the enable of the LLR FIFO's clock
  gates, fed by the lane inputs `rst_n` and `llr_ready`. Its cure is in the
  RTL (a registered reset inside the lane, and an enable that does not
  depend on `llr_ready`), a change after the freeze.
- Lane run 5 was stopped in its detailed route, with 34,379 violations
  after a first pass of 2 hours on eight threads and 36 GB. Repair after
  routing by threshold-flavour swaps (`flow/common/route_eco.tcl`) has run
  only on a small test block.
- The top is not routed yet. Its tree leaves hold at -101 ps at FF behind
  clock gates, its lane views come from the lane's clock tree rather than a
  routed lane, and the lanes' registers come out 32 to 145 ps after the
  top's mean. The clamp enable (-136 ps at global route), the decoder output
  gate's enable and the soft-symbol maker's stall fanout are its worst paths.
- The top bench's runs take about 360 s against the 40 s that `signoff`
  advises, because the workload run is the full 3,276-tone slot and the
  133-PRB partial run keeps S = 12.
- Not run yet on either level: GDS, extraction, IR drop, flat timing, the
  power cycle on netlists, and the full `signoff run`.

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
