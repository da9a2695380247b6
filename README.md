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

![top run 22, routed to the end, with the eight lanes as abstracts](runs/det_top_route.png)
![lane run 16, routed, M2 to M6](runs/det_lane_route.png)

**Status: not signed off.** See "Targets and results" and `signoff/pending`.

The RTL is frozen at `95ac30c`: later RTL changes need a reason from a report,
a review or a failing test, and coverage runs in CI. The changes since, each
with its reason in *Neiva-DET verification* (section RTL freeze), are the
lane's registered reset (`dd8871e`), the lane's LLR FIFO loaded through an
enable (`805530d`, `2ae6e21`), in the top plain enables on the decoder
output word and every register slice, a slice after the soft-symbol maker, a
one-hot beat select, and one clamp enable and one reset register a lane
(`7bef8a8`), a registered ready on the lane's LLR link and at the decoder
output port (`6456ca8`), a merge stage spare entry that loads only the
words it takes (`4482e61`), in the lane's MAC cells the subtraction's
inversion one stage ahead of the adder and the load format picked in the read
cycle (`b87f806`), and in the top scan outputs held low outside shift, nine
copies of the decoder port's registered ready and a one-hot modulation in the
soft-symbol maker (`301f786`), and in the lane's reciprocal the noise floor's
length held in place of its exponent (`a0eda6e`).

## Targets and results

Figures name the run and commit that made them; runs are recorded in `runs/`.
"Not run" means that no run of this repository has measured the figure yet.
Every lane figure rests on the fakeram typical view and is an estimate in that
sense.

| target (specification) | measured | run, commit | status |
|---|---|---|---|
| throughput at most 11,556 cycles per 1,000 REs | 10,702 | top bench, workload run, `6456ca8` | met |
| every bench run passes (lane 9, top 9) | all pass | `signoff --only bench`, `301f786` (top), `b87f806` (lane) | met |
| coverage 90% of lines and branches | lane 99.6% and 99.6%, top 99.2% and 99.0% | `signoff --only coverage`, `b87f806` (lane), `301f786` (top) | met, in CI |
| mutants: 26 of 30 and 14 of 20 caught | lane 28 and 18 (`b87f806`), top 29 and 18 (`301f786`) | `signoff --only mutants` | met |
| constraints and taps (`--early`) on both levels | pass | lane on its placed database (`36dd892`); top on its placed database (top run 12) and on its synthesized netlist (`9693769`) | met |
| lane placed WNS at SS with OCV within 5% of 943 ps (-47 ps) | -5.1 ps, TNS -0.098 ns | lane run 5, RTL `95ac30c`, flow `c91f278` | met at placement |
| lane main clock after the tree, SS with OCV | -82.4 ps on `scan_out[3]` alone, hold +9.3 ps | lane run 14's tree (used by run 16), RTL `bda46ed` | estimate before routing |
| lane main clock on global-route parasitics | -2.6 ps, hold +10.0 ps | lane run 16 | estimate |
| main clock 943 ps after routing, both levels | lane: sign-off setup +1.6 ps at SS, hold +6.4 ps at FF, all three modes; top: setup -21.8 ps at SS, hold -31.0 ps at FF | lane run 16 (`r16e`), RTL `bda46ed`, flow `9bcdbd7`; top run 22, RTL `301f786` | lane met, top not met |
| lane cells about 27,000 (sign-off bar 81,000) | 95,351 synthesized; 87,357 routed, buffers and ties aside | lane run 16 (sign-off), RTL `bda46ed` | not met |
| top main clock, SS with OCV | sign-off on a finished route: setup -21.8 ps (15 endpoints, TNS -0.058 ns), hold -31.0 ps at FF (76 endpoints, decoder port registers); flat with lane run 11 in every position, `func` at SS: -21.8 ps, every path across a lane boundary met (+46.1 ps out of the lanes) | top run 22 (*Top placement, clock tree and routing*, section Run 22 sign-off) | not met, estimate |
| top cells about 15,000 (sign-off bar 45,000) | 38,140 at synthesis | top run 15, RTL `7bef8a8` | within the bar, 2.5 times the estimate |
| lane utilization 52% | 53.9% routed | `make check-lane-util`, lane run 16 (`r16e`) | within the check's 3 points |
| SLVT at most 32% of cells | lane 8.8%, top 7.0% on the final netlists | `check_slvt.py`, lane run 16 (`r16e`) and top run 22 | met |
| channels between lanes at most 12 um | 10.03 um | `make check-channels` on top run 22's final database | met |
| spine carries its wires | 0 overflow, 460 nets across its middle on 22.8% of its tracks | top run 22 global route (*Top placement, clock tree and routing*) | met (estimate) |
| scan shift through every chain | lane: 4 chains (longest 4,056 flops) shift clean; top: all 36 chains shift clean with lane run 11 in every position | `make check-scan-lane`, lane run 16 (`r16e`); `make check-scan-top`, top run 22 (Icarus) | met |
| static IR drop: lane 0.5%, top 1.9% | lane 0.647% on VDD and 0.501% on VSS, fed over its M6 pins (lane run 16); lane run 11 at 65.5 mW for the top's figures; top 1.37% on VDD, 1.16% on VDD_SW and 1.35% on VSS with the eight lanes at 65.5 mW each (544.2 mW in all) | `signoff` ir on lane run 16 (`r16e`), lane run 11 and top run 22 (estimates: typical fakeram view, macro powers of the specification) | lane not met, top met |
| four-state power cycle on the final netlists | 552 of 552 LLR words right after the cycle, no unknown control output, top register or top output, `pwr_south_idle` held | `make check-power-cycle` on top run 22 and lane run 11 (31 min) | met |
| sign-off of both levels in all three modes | lane: 21 checks pass (slack, equivalence, RTL comparison, gate-level simulation, LVS, DRC, routing, clocks, electrical, power and mutants among them), and rtl, routing, clocks and electrical failed only on their stale pending rows, since removed; open: size (87,357 cells), ir (0.647%); top, every check but mutants and drc: 19 pass (gate-level simulation, routing, clocks, power and IR among them), and equivalence, the RTL proof, structure and LVS fail only on stale pending rows, since removed; open: slack, electrical (2 slews, the top's own 4 scan outputs without a port buffer), macros (implant obstructions of the lane LEF it was routed with), levels | lane run 16 (`r16e`, *Lane routing*, section Run 16 sign-off); top run 22, RTL `301f786` (*Top placement, clock tree and routing*, section Run 22 sign-off) | open |

## Open items

- The lane figures in the table are of lane run 16, of the current RTL
  (`bda46ed`, the reciprocal floor on the pivots of R only). The top's
  layout and sign-off figures are still those of top run 22, built on lane
  run 11, whose lane RTL floored every reciprocal at N0 (the LLRs were wrong
  for `n0` codes above 16,384 at low SINR). No top has been built on lane
  run 16's views yet, so the top's checks, flat timing and the four-state
  power cycle have not run on final netlists of the current RTL
  (`signoff/pending`, rows own-checks and det_top:levels).
- The lane is 3.5 times the specification's cell estimate (95,659 against
  27,000, over the sign-off bar of 81,000), mostly in the solver's four
  programmable MAC cells. *Solver synthesis* estimates what a block exponent
  per matrix would save. Its outline is 164.16 x 252.72 um instead of
  110 x 180 um, so the top's die is about 726.6 x 545.9 um instead of
  510 x 400.
- The solver's pivot loop is 11 cycles against the limit of 7 (a row of
  `signoff/pending`), and pass one takes 9.3 cycles per group-RE in a lane
  against the decoder port's 8. The throughput limit is met all the same.
- Lane run 16 (`r16`, run 14's tree) detail-routed to no violations in
  seven passes and 1 h 24 min on twelve threads, once the tree's
  double-spaced rule was kept on the clock trunk only; runs 14 and 15, with
  the rule on every gated clock root, had not finished three passes in over
  three hours. Repair after routing now puts BUFx2 chains in front of
  endpoints under 10 ps of hold slack and swaps no clock cell (`da8c33d`),
  and keeps an output port on its own net when it buffers it (`e86fe26`).
  The routed run 16 database was built before that last commit and was
  mended by `make lane-eco-port-names` (`9bcdbd7`, variant `r16e`), which
  renames two scan output nets on the final database; a rebuild from the
  current flow does not need it. Open on run 16: the cell count and static
  IR drop of 0.647% on VDD against the lane's 0.5%, at register trunk
  clock buffers in the logic, which has not been looked into.
- Top run 22 misses setup by 21.8 ps at SS and hold by 31.0 ps at FF. The
  hold misses are the decoder port registers, where the same endpoint has
  38.9 ps of setup slack at SS and misses hold by 40.5 ps at FF on the
  global route: the 5% derates on an 810 ps tree, with no common path to
  credit against the mean arrival, leave no window, so only a shorter clock
  tree in the lanes and the top closes it. Holding lane 7's clamp enable
  beside `pwr_south_iso` (trial `t17`) did not hold it there and was not
  kept. The top's own four scan outputs need a buffer after their AND gate.
  Top run 23 (views of lane run 12's global route) routed to no violations.
  With lane run 13's global-route views its extracted setup reads -153.1 ps
  at the LLR merge and hold -72.8 ps at a lane input, since run 13's lane
  registers are clocked about 117 ps later than run 12's, so the top needs
  its tree built again on the views that it is signed off with.
  Run 22 was routed with lane run 10's final views, whose LEF differs from
  run 11's in the implant obstructions only, and its clock balance rests on
  run 10's insertion delay.
- The top's mutants and DRC were not run to their end on run 22 (its RTL
  and benches are run 20's, whose mutants passed; its DRC, started apart,
  had finished 79 of about 800 windows in 25 minutes and was stopped).
- Flat timing ran in all six sessions on runs 11 and 22, each by the check's
  own session script, two at a time: every path across a lane boundary
  meets (hold at least +12.9 ps at FF), and the misses are the top's own
  (*Own checks on the final netlists*). `make check-flat-timing` as one
  command takes about 80 minutes and was not run.
- The top bench's runs take about 290 s against the 40 s that `signoff`
  advises, because the workload run is the full 3,276-tone slot and the
  133-PRB partial run keeps S = 12.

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
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then the project's own checks (`make check-own`) and the top floorplan check (`make top-check`) |
| `bash .ci/run` | what CI runs on every landing |

Documents (`doc/`): the specification, the interface, the units (solver,
demapper, soft symbols, lane, top), verification, the flows, the design review
and the integration notes. Runs and their records are in `runs/`.
