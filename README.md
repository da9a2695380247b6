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

![top run 24, routed to the end, with the eight lanes as abstracts](runs/det_top_route.png)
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
| main clock 943 ps after routing, both levels | lane: sign-off setup +1.6 ps at SS, hold +6.4 ps at FF, all three modes; top: setup -11.9 ps at SS (one endpoint), hold -7.5 ps at FF (47 endpoints) | lane run 16 (`r16e`), RTL `bda46ed`, flow `9bcdbd7`; top run 24 (`t24`), RTL `301f786` | lane met, top not met |
| lane cells about 27,000 (sign-off bar 81,000) | 95,351 synthesized; 87,357 routed, buffers and ties aside | lane run 16 (sign-off), RTL `bda46ed` | not met |
| top main clock, SS with OCV | sign-off on a finished route: setup -11.9 ps (`pwr_south_iso` to lane 7's clamp enable register, the only endpoint), hold -7.5 ps at FF (47 endpoints, decoder port input registers); flat with lane run 16 in every position: `func` at SS -76.1 ps (input port registers, whose budget counts from the lanes' later clock), -16.9 ps out of lane 2 into the LLR merge, and at FF hold -18.1 ps into lane 3 | top run 24 (*Top placement, clock tree and routing*, section Run 24 sign-off; *Own checks on the final netlists*) | not met |
| top cells about 15,000 (sign-off bar 45,000) | 40,872 at synthesis | top run 24 (sign-off), RTL `301f786` | within the bar, 2.7 times the estimate |
| lane utilization 52% | 53.9% routed | `make check-lane-util`, lane run 16 (`r16e`) | within the check's 3 points |
| SLVT at most 32% of cells | lane 8.8%, top 7.1% on the final netlists | `check_slvt.py`, lane run 16 (`r16e`) and top run 24 | met |
| channels between lanes at most 12 um | 10.03 um | `make check-channels` on top run 24's final database | met |
| spine carries its wires | 0 overflow, 430 nets across its middle on 21.3% of its tracks, routed to no violations | top run 24 (*Top placement, clock tree and routing*) | met |
| scan shift through every chain | lane: 4 chains (longest 4,056 flops) shift clean; top: all 36 chains shift clean with lane run 16 in every position | `make check-scan`, lane run 16 (`r16e`) and top run 24 (Icarus) | met |
| static IR drop: lane 0.5%, top 1.9% | lane 0.647% on VDD and 0.501% on VSS, fed over its M6 pins, at pairs of trunk clock buffers on one thin rail (lane run 16); top 1.13% on VDD, 1.17% on VDD_SW and 1.04% on VSS with the eight lanes at 65.8 mW each (546 mW in all) | `signoff` ir on lane run 16 (`r16e`) and top run 24 (estimates: typical fakeram view, macro powers of the specification) | lane not met, top met |
| four-state power cycle on the final netlists | 552 of 552 LLR words right after the cycle, no unknown control output, top register or top output, `pwr_south_idle` held | `make check-power-cycle` on top run 24 and lane run 16 (`r16e`, 40 min) | met |
| sign-off of both levels in all three modes | lane: 21 checks pass (slack, equivalence, RTL comparison, gate-level simulation, LVS, DRC, routing, clocks, electrical, power and mutants among them), and rtl, routing, clocks and electrical failed only on their stale pending rows, since removed; open: size (87,357 cells), ir (0.647%); top: 24 checks pass (equivalence, RTL comparison, gate-level simulation, DRC, LVS, routing, IR, power, crossings and mutants among them); open: slack (-11.9 ps setup, -7.5 ps hold), electrical (one input slew), macros (obstructions of the lane LEF it was placed with); failed: clocks (one clock pin at 62.2 ps at TT, no pending row at the run's start); DRC passes on 803 windows | lane run 16 (`r16e`, *Lane routing*, section Run 16 sign-off); top run 24 (`t24`), RTL `301f786` (*Top placement, clock tree and routing*, section Run 24 sign-off) | open |

## Open items

- The figures in the table are of lane run 16 and top run 24, both of the
  current RTL (lane `bda46ed`, the reciprocal floor on the pivots of R only;
  top `301f786`). Top run 24 was synthesized and placed on views of lane run
  16's tree database and taken from its tree to GDS on the views of lane run
  16's final database, with lane run 16's GDS in every lane cell. The own
  checks of both levels ran on these final netlists (*Own checks on the final
  netlists*).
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
  IR drop of 0.647% on VDD against the lane's 0.5%, at pairs of level-5
  trunk clock buffers that the tree put on one 18 nm rail between M5 straps
  5.4 um apart (*Lane routing*, section Run 16 sign-off). A closer strap
  pitch or buffers kept apart needs a new lane layout.
- Top run 24 misses setup by 11.9 ps at SS on one endpoint, lane 7's clamp
  enable register, 663 um from `pwr_south_iso`, and hold by 7.5 ps at FF on
  47 decoder port input registers. The decoder port window is shut by the 5%
  derates on both clock paths of a 684 ps tree, which the input delay's
  reference register and the port register share with no credit, and repair
  after routing chained no hold buffer where setup kept under 20 ps. Top run
  25 puts each clamp enable register at the west end of its clamps (lane 7's
  missed by 30.7 ps after its tree, against 99.0 ps in run 24) and lets the
  decoder port registers take one hold buffer with 5 ps of setup kept; it is
  detail-routed to no violations, and its repair after routing and sign-off
  have not run. Run 24's own repair with hold chains did not finish: its
  incremental route swept the whole top and left 610 violations after its
  first pass, so run 24 was repaired by flavour swaps alone.
- No whole `make signoff` of the current flow has run here, and none has
  reached the top's sign-off. The top figures in the table are those of run
  24, whose repair after routing ran with flavour swaps alone
  (`ROUTE_REPAIR_HOLD_MARGIN=` on the command line). With the committed
  setting the repair chains hold buffers. In the top it now legalizes its own
  cells with every other cell locked, and on trial `tc2` (245 new cells, none
  of the placed cells moved) its incremental detailed route reached no
  violations in 1 h 03 min without a DRT-1231. On top run 26, on lane run
  17's views, it chained 111 hold buffers without moving a placed cell and
  its incremental route reached no violations without a DRT-1231 (setup
  +1.1 ps and hold -0.9 ps after the swaps); that run's fill and sign-off
  have not run. The lane's repair leaves the
  placed cells free, since locked they cost lane run 17 about 10 ps of hold
  (*Lane routing*, section Run 17). A clean build of flow `a1f6d51` is reported
  to stop there on 16 pins without an access point (not run here). If the
  router stops so, the repair sets aside the wires of the named cells' nets
  before each of up to three further routes and, if it still stops, takes
  itself back and leaves the routed database as it was, so that fill and
  sign-off follow (*Lane implementation flow*, section Routing and repair
  after routing). The take-back was exercised with a stand-in router on a
  trial top. The cause of DRT-1231 on cells that the repair did not move is
  not known (*Top placement, clock tree and routing*, sections Trial tc1 and
  Trial tc2).
- Lane run 17 is `make lane-final` from an empty build folder with the
  current flow (variant `base`). It repeats run 16 to the routed database,
  and its sign-off is open on size and IR drop alone, with 26 checks passed
  (setup +1.4 ps at SS, hold +6.5 ps at FF; *Lane routing*, section Run 17
  sign-off). The table's lane figures are run 16's, which run 17 repeats within 0.2 ps.
- Flat timing of run 24 shows what its sign-off by Liberty views does not:
  the lanes' registers are clocked later than the top's own once routed, so
  the input port registers lose about 60 ps against the flat mean arrival
  (-76.1 ps at SS), lane 2's `llr_valid` misses setup into the merge by
  16.9 ps and the soft-symbol link into lane 3 misses hold at FF by 18.1 ps.
  The top's tree has to be balanced to the lanes' routed insertion delay, not
  to its own estimate. The 8,546 drivers without parasitics that the session
  counts drive no net (clock tree load cells, and 20 dead repair buffers a
  lane, which were not removed).
- Top run 24's sign-off also fails on one register clock pin at 62.2 ps
  against 60 ps at TT (lane 2's reset register), one input buffer over the
  slew limit (input336, 344.7 ps against 320), and the lane LEF that it was
  placed with, whose obstructions start 0.8 um further in than the final
  views' (pins and outline alike).
- The top's DRC runs on 803 windows of 10 um (a fifth of the die) and took
  3 h 11 min of the 3 h 12 min sign-off run of top run 24, on up to seven
  jobs.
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
| `make test` | the test command: `signoff run --only lock,design,bench,coverage,mutants` on both levels, then the lane bench at five MAC cells (`tests/unit/lane/run.sh 5`) |
| `make bench` | the same without mutants, in about five minutes |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make lane-place`, `make top-place` | each level's flow through placement (`flow/flow.mk`) |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then the project's own checks (`make check-own`) and the top floorplan check (`make top-check`) |
| `bash .ci/run` | what CI runs on every landing |

Documents (`doc/`): the specification, the interface, the units (solver,
demapper, soft symbols, lane, top), verification, the flows, the design review
and the integration notes. Runs and their records are in `runs/`.
