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

![top run 16, routed to the end, with the eight lanes as abstracts](runs/det_top_route.png)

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
soft-symbol maker (`301f786`).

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
| lane main clock after the tree, SS with OCV | +0.5 ps, TNS 0, hold +6.9 ps (6,361 hold buffers) | lane run 10, RTL `b87f806` (*Lane routing*) | met, estimate before routing |
| lane main clock on global-route parasitics | -8.9 ps, TNS -0.051 ns, hold +9.8 ps | trial `b12` from lane run 10's tree, flow of `944ca8d` | not met, estimate |
| main clock 943 ps after routing, both levels | lane: sign-off -263 ps at SS on a finished route; top: -19.3 ps on a finished route | lane run 10 (routed before the flow repaired at global route); top run 16 | not met |
| lane cells about 27,000 (sign-off bar 81,000) | 95,665 at synthesis, 102,867 after the tree | lane run 9, RTL `b87f806` | not met |
| top main clock, SS with OCV | sign-off on a finished route: setup -21.5 ps (51 endpoints, TNS -0.48 ns), hold -40.6 ps at FF (37 endpoints, lane links in the spine) | top run 20, RTL `301f786`, lanes read by the views of lane run 10's final database (*Top placement, clock tree and routing*) | not met, estimate |
| top cells about 15,000 (sign-off bar 45,000) | 38,140 at synthesis | top run 15, RTL `7bef8a8` | within the bar, 2.5 times the estimate |
| lane utilization 52% | 53.2% routed | `make check-lane-util`, lane run 10 | within the check's 3 points |
| SLVT at most 32% of cells | lane 11.3%, top 6.5% on the final netlists | `check_slvt.py`, lane run 10 and top run 20 | met |
| channels between lanes at most 12 um | 10.03 um | `make check-channels` on top run 20's final database | met |
| spine carries its wires | 0 overflow, 471 nets across its middle on 23.3% of its tracks | top run 15 global route (*Top placement, clock tree and routing*) | met (estimate) |
| scan shift through every chain | lane: 4 chains (longest 4,057 flops) shift clean; top: the netlist of run 20 does not build (a net named after each scan port, fixed in `5cb3d16`); run 16 with lane run 7 shifted clean | `make check-scan-lane`, lane run 10; `make check-scan-top`, top runs 20 and 16 (Icarus) | open |
| static IR drop: lane 0.5%, top 1.9% | lane 0.47% on VDD and 0.41% on VSS, fed over its M6 pins; top 1.11% on VDD, 1.15% on VDD_SW and 1.02% on VSS with the eight lanes' power (536.7 mW in all) | `signoff` ir on lane run 7 and top run 16 (estimates: typical fakeram view, macro powers of the specification, lane power of an unfinished route) | met |
| four-state power cycle on the final netlists | netlists: 552 of 552 words right, no unknown control or top register, unknown `scan_out` bits from unreset chain-end flops; RTL of `301f786`, whose scan outputs are gated: pass | `make check-power-cycle`, lane run 7 and top run 15; `make check-power-cycle-rtl` | not met |
| sign-off of both levels in all three modes | lane, every check on a finished route: 17 pass (among them lvs, drc, macros, grid, crossings, structure, sdc, mutants); gatesim, equiv, rtl, routing (4 markers), power, ir, slack, clocks, electrical and record fail; top, every check but drc (still running when this was written) on a finished route: mutants, routing, clocks, power, ir, grid, gatesim, bench, crossings and sdc among those that pass; structure and equiv (the scan port naming fault), macros and lvs (routed against the lanes' tree views; 5 shorts), slack, electrical and rtl fail | lane run 10 (*Lane routing*, section Run 10 sign-off); top run 20 (*Top placement, clock tree and routing*, section Run 20 routed and signed off) | open |

## Open items

- The lane is 3.5 times the specification's cell estimate (95,665 against
  27,000, over the sign-off bar of 81,000), mostly in the solver's four
  programmable MAC cells. *Solver synthesis* estimates what a block exponent
  per matrix would save. Its outline is 164.16 x 252.72 um instead of
  110 x 180 um, so the top's die is about 726.6 x 545.9 um instead of
  510 x 400.
- The solver's pivot loop is 11 cycles against the limit of 7 (a row of
  `signoff/pending`), and pass one takes 9.3 cycles per group-RE in a lane
  against the decoder port's 8. The throughput limit is met all the same.
- Lane run 10 (RTL `b87f806`, one site of cell padding) is the first lane
  whose detailed route has finished: 48 passes, 2 hours 7 minutes on twelve
  threads, four M4 spacings left at the seams of stacked RAMs. Its full
  sign-off run passes 17 checks, among them LVS and DRC, and fails on
  gate-level simulation and equivalence, because the flow's scan restitch
  left a net under each moved port's name, which shorted two chain ends to
  functional nets in the written netlist (fixed in `daa065d`, and the tree
  database then passes equivalence). It also misses setup by 263 ps at SS,
  on nets that the global route took on long M2 and M3 detours, which the
  flow did not repair. The flow now routes globally with the router's
  resistance-aware mode and repairs on the global route (trial `b12`: -8.9 ps
  there, from -634 ps). The lane has to be routed again with both fixes, and
  the RAM seams need a gap that the gate tree hook does not yet handle
  (*Lane routing*).
- Top run 16 (RTL `6456ca8`) is routed to zero violations; its sign-off
  passes routing, clocks and IR, and misses setup by 19.3 ps, output setup by
  17.1 ps, hold by 15.5 ps at FF and slew on five pins. Top run 20 (RTL
  `301f786`, lane run 10's tree views) routes to zero violations in 39
  minutes with lane run 10's GDS merged, and no scan output is over the slew
  limit at global route. Hold at FF on the decoder port registers is still
  missed (-26.0 ps at global route): the port budget refers to one register,
  a path from a port gets no common-path credit, so the 5% derates cost about
  53 ps at FF and 85 ps at SS on a tree 810 ps deep, and the copies' leaf is
  44 ps early at SS against the reference while equal at FF. The tree also
  clocks lanes 3 and 7 about 260 to 290 ps after the top's registers (*Top
  placement, clock tree and routing*).
- The top bench's runs take about 290 s against the 40 s that `signoff`
  advises, because the workload run is the full 3,276-tone slot and the
  133-PRB partial run keeps S = 12.
- The four-state power cycle on the netlists of lane run 7 and top run 15
  failed on `scan_out` only, from chains that end on unreset registers. Every
  scan output is now held low outside shift (`301f786`), and the RTL run
  passes, but the check has not yet run on a netlist with the gates (*Own
  checks on the final netlists*).
- Flat timing has run in one of its six sessions (func at SS, 41 minutes,
  on lane run 7's unfinished-route parasitics).
- Lane run 10's sign-off ran gate-level simulation, equivalence, the RTL
  proof, LVS and DRC of a lane for the first time (results above). Not run
  yet: any of these on the top, and a lane netlist without the restitch
  fault.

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
