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

| target (specification) | measured | run, commit | status |
|---|---|---|---|
| throughput at most 11,556 cycles per 1,000 REs | 10,701 | top bench, workload run, `a0721f7` | met |
| every bench run passes (lane 6, top 9) | all pass | `signoff --only bench`, `815f8a6` | met |
| mutants: 26 of 30 and 14 of 20 caught | lane 27 and 18 (`a0721f7`); top 29 and 19 (`815f8a6`, with the 133-PRB run at S = 2) | `signoff --only mutants` | met |
| constraints and taps (`--early`) on both levels | pass | lane on a placed database, top on its synthesized netlist, `a0721f7` | met |
| lane placed WNS at SS with OCV within 5% of 943 ps (-47 ps) | -7.9 ps, TNS -0.125 ns | lane run 4, `ca21ef4` | met at placement |
| lane main clock after the tree, SS with OCV | WNS -37.5 ps, TNS -1.35 ns, hold +8.9 ps (4,943 hold buffers) | lane run 4 tree, `ac10f76` (RTL of `28a3a5a`) | within 5% after the tree; not yet routed |
| main clock 943 ps after routing, both levels | not run past the tree | | open |
| main and front-end clocks at the top, placed | WNS -1,579.5 ps (`clk`, from unbuffered `scan_en` and iso fanout), -266.6 ps (`clk_fe`) | top run 6 on the placed lane's views, die 726.64 x 576.18 um | not met |
| lane cells about 27,000 (sign-off bar 81,000) | 96,077 at synthesis | lane synthesis (variant `h_area`), `95ac30c` | not met |
| top cells about 15,000 (sign-off bar 45,000) | 34,213 at synthesis | top run 6 | within the bar, twice the estimate |
| lane utilization 52% | 49.6% | lane run 4 | within the check's 3 points |
| SLVT at most 32% of cells | 8.4% (lane) | lane run 4 | met for the lane |
| channels between lanes at most 12 um | 10 um | top run 4 floorplan | met |
| spine carries its wires | 0 overflow, 391 nets across its middle | top run 4, stand-in lane views | met (estimate) |
| static IR drop: lane 0.5%, top 1.9% | not run | | open |
| four-state power cycle on the final netlists | not run on netlists | | open |
| sign-off of both levels in all three modes | not run past the checks above | | open |

## Open items

- The lane is about 3.6 times the specification's cell estimate (96,077
  against 27,000, over the sign-off bar of 81,000), mostly in the solver's
  four programmable MAC cells; *Solver synthesis* estimates what a block
  exponent per matrix would save. The placed, clock-tree and routing runs
  below are of the RTL before the second area pass (107,259 cells, outline
  164.16 x 267.84 um). The outline derived for 96,077 cells is
  164.16 x 252.72 um instead of 110 x 180 um, so the top's die becomes about
  726.6 x 545.9 um instead of 510 x 400.
- The solver's pivot loop is 11 cycles against the limit of 7, and pass one
  takes 9.3 cycles per group-RE in a lane against the decoder port's 8; the
  throughput limit is met all the same.
- The placed top misses 943 ps by 1.6 ns on paths from `scan_en` and the
  clamp enable, whose fanout placement has not buffered; the soft-symbol
  maker's ripple adders were cured by synthesizing the top as the lane is. Its scan chains need the south row's
  clamp enable and a synchronizer's first stage kept out.
- The top bench's runs take about 360 s against the 40 s that `signoff`
  advises, because the workload run is the full 3,276-tone slot and the
  133-PRB partial run keeps S = 12.
- The lane's clock gates are balanced against the free flops by our own hook
  (*Lane clock tree*), but their enables come through seven to ten levels of
  logic, and a gate enable is the lane's worst path after the tree.
- The lane's first detailed route stopped at the LLR RAMs, whose pins lay
  between M4 tracks; the macro script now puts them on the grid, and a
  second route with that change passed the point of failure (*Lane
  routing*). No lane has been routed to the end yet.
- Not run yet: routing to GDS with extraction, IR drop, flat timing, the
  power cycle on netlists, and the full `signoff run` of either level.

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
