# Carnedd-REC

Carnedd-REC is one reconciliation engine of a continuous-variable QKD
receiver. It takes frames of 2,048 quadratures and the peer's syndromes,
demaps four slices with conditioned max-log likelihoods, decodes each slice
with a 32-row layered offset min-sum QC-LDPC decoder, and returns the
corrected slice bits on an AXI4-Stream, with AXI4-Lite configuration and a
257-bit pass-through of the frame bus. It is hardened flat on ASAP7 at
1.0 GHz with nine SRAM macros. The RTL is frozen at commit d7df7ed, and
the design is that RTL with ECO 1, ECO 3 and ECO 4 applied as patches
(specification, sections ECO 1, ECO 3 and ECO 4). The outline is core
217.458 x 163.080 um (35,463 um2), die 221.778 x 167.400 um (37,126 um2).

![ECO 4 placement](runs/pictures/eco4/placement.png)

The placement of ECO 4 (run `eco4-1403d36`) by unit.

The current release is 1.6, signed off by its release run (`make signoff
SIGNOFF_ARGS=--release`, started on commit e830215). Release 1.6 is ECO 4.
Frames of one beat no longer break the frame pairing, and FRAME_CYCLES of
the first key frame after a core reset counts from that frame's own first
quadrature beat. Its layout is a new run of the whole flow on the patched
copy, which also holds ECO 1's slice failure counters and ECO 3's refused
SLICE writes. ID reads version 3. The layout holds no spare cells, since
ECO 2's spares were placed on the earlier layout. The run record Releases
keeps every release with its commit, layout run, verdicts, figures and
open items.

## Targets and results

Release 1.6's figures come from run `eco4-1403d36`, its sign-off runs
(run record ECO 4) and `make eco4-checks`. Release 1.4 is the last one
signed off before it.

| Figure | Target | Release 1.4 | Release 1.6 |
|---|---|---|---|
| Verdict | SIGNOFF PASS `--release`, own checks pass | PASS for all three configurations (31, 32, 32 passed) | SIGNOFF PASS `--release` (31 passed), own checks pass |
| Setup at SS, `func` | at least +10 ps | +15.6 ps | +22.7 ps |
| Hold, every corner and mode | at least +6 ps | +9.5 ps (FF) | +7.45 ps (FF) |
| Own hold reading against sign-off | within 0.5 ps | +9.54 / +9.541 ps | +7.5 / +7.454 ps |
| Port registers from the clock mean, SS / FF | at most 30 ps | 23.4 / 13.4 ps | 21.4 / 11.6 ps, AXI clock 18.2 / 11.5 ps |
| Standard cells without fill, decap, taps | at most 64,000 (`hold-buffers`) | 64,636 with 1,173 spares (limit 65,000) | 63,701 |
| `power_mw`, static IR drop | at most 77.5, 3% | 76.84, 2.26% | 76.91, 2.26% |
| Frame cycles, write-back | 20,196 / 14 | 20,196 / 14 | 20,196 / 14 |
| Check-unit loop at SS | one cycle, no exception | +310.2 ps | +310.9 ps |
| Coverage, lines / branches | at least 90% | 98.6% / 98.1% | 99.0% / 98.6% |
| Mutants, sign-off's draw | 29 of 30 | 29 of 30 | 29 of 30, control 18 of 20 |
| ECO 4's bench tests | fail before the mend, pass after | | 5 of 5 |
| Faults planted by sign-off | every one caught | every one | 18 of 18 |
| Spare cells | | 69 groups | none |

## State

Closed:

- The specification, interface, reference model and cases, and the RTL at
  two lanes, frozen at d7df7ed, with ECO 1, ECO 3 and ECO 4 as patches.
- The testbench of the patched copy (12 runs pass bit-exact, five of its
  tests for ECO 4), coverage, the proofs and the mutant proofs.
- Constraints for `func` and `scan_shift`, and the flow from synthesis to
  GDS and the hand-off views, committed in `views/eco4`.
- The layout of release 1.6 (run record ECO 4).

Open or estimated:

- DRC ran on 79 of 391 windows (integration notes, What was not judged).
- SRAM timing, power and IR drop rest on typical-only views (integration
  notes, Estimates).
- The layout holds no spare cells, so a later change of function needs an
  all-layer ECO or ECO 2's stage run on this layout first (run record
  ECO 4, Not done).
- The frame pairing check (`make eco4-pairing`) is bounded to 32 steps,
  and the mend was simulated at two lanes, the built lane count, only
  (same record).
- The flow's ECO stage routes every net again (2,532 s in run
  `eco4-1403d36`; run record ECO stage routing only the changed nets).
- The router's tapering of the clock trunks' double spacing at pin gaps
  was counted on release 1.2 only (run record Clock spacing rule at
  read-back).
- The chain-end bound and hold margins rest on one or two runs (run records
  Chain ends at the clock tree, Hold margins against the routed extraction).
- Release 1.5, ECO 3's metal-only change, stays not signed off, and its
  rows stand on the pending list for `carnedd_rec_eco3` (run record ECO 3).
  Release 1.6 carries ECO 3's function in its new layout.
- The seed-2 draw catches 24 of 30 by the main bench alone (run record
  Mutant draw with seed 2 on ECO 1). The `store_bank` proof's read order is
  proved for frame control and asserted in the bench within a slice
  (verification, mutant proofs).

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, ORFS in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys,
Verilator, Icarus, SBY with z3, KLayout, Python 3 and `patch`. Only
`SIGNOFF PASS` is signed off, since `SIGNOFF OPEN` still has misses on the
pending list.

`.ci/run` is the test command. It runs from a clean clone, fails on any
missing tool or on a missing ASAP7 platform (`FLOW_HOME` defaults to
`/opt/orfs/flow`), installs `patch` with apt-get if it is absent, and runs
`make ci JOBS=8 NUM_CORES=8`.

`build/` is expected to be a link to a scratch folder. ECO 4's layout
builds from an empty folder in about two hours at 8 threads, to the
committed sums (run record ECO 4, Rebuild from an empty folder).
Stages are keyed by their scripts, settings and `NUM_CORES`, so every
flow target (`eco4-synth` to `eco4-gds`, `eco4-handoff`, `signoff`,
`eco4-early`) must run with the build's thread count; another rewrites
the keys and starts the flow again. The checks, views and pictures read
the build as it is and fail, naming the file or the stage, when a file is
missing or stale. `make -n` starts no tool.

## Commands

| Command | Work |
|---|---|
| `.ci/run`, `make ci` | CI on ECO 4's copy: model test, cases, read-only check, `xcheck` and its bad run, bench with coverage and mutants, `place`, CI gates, floorplan, `early` |
| `make signoff` | ECO 4 to GDS and views, `signoff run` on it, then every own check; fails unless all pass and the verdict is SIGNOFF PASS |
| `make eco4-src eco4-bench eco4-function eco4-model-test eco4-cases-check` | ECO 4's patched copy in `build/eco4/src`, its bench, coverage and mutants, model and cases |
| `make eco4-synth ... eco4-gds` (`synth floorplan place cts global-route route eco final gds`) | flow stages on the copy in `build/eco4/flow` |
| `make eco4-handoff eco4-views eco4-checksums eco4-picture` | hand-off views in `build/eco4/handoff`, their copy to `views/eco4`, sums, pictures |
| `make eco4-checks` | own checks: `xcheck`, `scan-sim`, floorplan, targets, check-unit loop, chain ends, hold buffers, proofs and mutant proofs |
| `make eco4-X` for X in `xcheck scan-sim check-floorplan check-targets check-unit-loop chain-ends hold-buffers hold-margins clock-report flow-ci-checks flow-ci-bad-inputs early` | one check or report on ECO 4's build |
| `make eco4-formal eco4-mutant-formal eco4-pairing` | the proofs, the mutant proofs and the bounded frame pairing check on the copy |
| `make check-read-only clean` | checks on folders without layout, empty `build/` |

The `-bad` forms (`eco4-xcheck-bad`, `eco4-scan-sim-bad`,
`eco4-check-targets-bad`, `eco4-check-unit-loop-bad`,
`eco4-hold-buffers-bad`, `eco4-formal-bad`, `eco4-mutant-formal-bad`,
`eco4-pairing-bad`) show
each check failing on a bad input.

The base's flow targets (`make synth` to `make gds`, `make handoff`) still
build the frozen RTL alone in `build/flow`. The stages of ECO 1 to ECO 3
(`eco/eco1.mk` to `eco/eco3.mk`, with their configurations in `signoff/`
and views in `views/eco1` to `views/eco3`) start from the base's or each
other's databases. They are not part of `make signoff` or CI, and run at
commit 690c262, whose README lists their targets.

## Documents

| File | Content |
|---|---|
| `doc/specification.rst` | function, micro-architecture, budgets, clocks, scan, floorplan, ECO 1 to 4 |
| `doc/interface.rst` | ports, streams, registers, access rules, resets |
| `doc/integration.rst` | integration notes: hand-off views, layers, pins, clocks, scan, power, estimates |
| `doc/verification.rst` | testbench, runs, mutants, proofs, design faults |
| `doc/design_review.rst` | the review findings |
| `runs/README.rst` | the table of runs and the run records |
| `runs/releases.rst` | releases 1.0 to 1.6 |
| `views/eco4` | committed hand-off text views and sums of release 1.6 |
