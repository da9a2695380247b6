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

## Targets and results

STATUS_TABLE

## Using the repository

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`, `$PDK_ROOT`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make bench` | the test command: `signoff run --only lock,design,bench` on both levels |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make lane-place`, `make top-place` | each level's flow through placement (`flow/flow.mk`) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each |
| `bash .ci/run` | what CI runs on every landing |

Documents (`doc/`): the specification, the interface, the units (solver,
demapper, soft symbols, lane, top), verification, the flows, the design review
and the integration notes. Runs and their records are in `runs/`.
