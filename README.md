# Carnedd-REC

Carnedd-REC is one reconciliation engine of a continuous-variable QKD
receiver. It takes frames of 2,048 quadratures and the peer's syndromes,
demaps four slices with conditioned max-log likelihoods, decodes each slice
with a 32-row layered offset min-sum QC-LDPC decoder, and returns the
corrected slice bits on an AXI4-Stream, with AXI4-Lite configuration and a
257-bit pass-through of the frame bus. It is hardened flat on ASAP7 at
1.0 GHz with nine SRAM macros. The RTL is frozen at
commit d7df7ed with the outline: core 217.458 x 163.080 um (35,463 um2),
die 221.778 x 167.400 um (37,126 um2).

![ECO 3 placement](runs/pictures/eco3.png)

The placement of ECO 3 (run `eco3-r15-4`) by unit, spare groups in black.

The current signed-off release is 1.4, commit a35906b, layout run
`eco2-r13-2`: ECO 2, 69 groups of spare cells, on ECO 1's routed database
(release 1.3), which is ECO 1 on the base (release 1.2). Release 1.5 is
ECO 3, a metal-only change made from ECO 2's spares: SLICE writes with an
iteration limit of 0 or a layer count outside 2 to 64 are refused, STATUS
bit 3 reports it, and the ID reads version 3. Its database is built in a
release clone from an empty folder, but it is not signed off, because its
new branches are shorted or open in sign-off's LVS (run record ECO 3).
The run record Releases keeps every release with its commit, layout run,
verdicts, figures and open items.

## Targets and results

Release 1.4's figures come from run `eco2-r13-2`, its release run and
`make eco2-checks`; ECO 3's from run `eco3-r15-4`, its record run
(`signoff run --record`) and `make eco3-checks` in the release clone.

| Figure | Target | Release 1.4 | ECO 3 |
|---|---|---|---|
| Verdict | SIGNOFF PASS `--release` at every level, own checks pass | PASS for all three (31, 32, 32 passed) | not signed off: `lvs`, `routing`, `drc`, `parasitics`, `frozen` (M1) fail; `equiv`, `rtl`, `slack`, `power`, `ir`, `bench`, `mutants` pass |
| Setup at SS, `func` | at least +10 ps | +15.6 ps | +15.6 ps; new paths +20.0 ps or more |
| Hold, every corner and mode | at least +6 ps | +9.5 ps (FF) | +9.5 ps (FF); new paths +21.0 ps or more |
| Own hold reading against sign-off | within 0.5 ps | +9.54 / +9.541 ps | not read, 26 nets lack parasitics |
| Port registers from the clock mean, SS / FF | at most 30 ps | 23.4 / 13.4 ps | 23.4 / 13.4 ps, AXI clock 11.8 / 7.4 ps with the new flop |
| Standard cells without fill, decap, taps | unchanged | 64,636 | 64,636 |
| Cells added, removed, resized, moved | 0 in ECO 3 | 1,173 / 0 / 0 / 0 | 0 / 0 / 0 / 0 |
| Nets rerouted | at most 150 | 491 | 67 |
| Masks changed, ECO 2 to ECO 3 | V1, M2, V2, M3, V3, M4 only | | V1 to M4, and M1 in 14 places (VIA12 shapes past their pins); V4 to M9 unchanged |
| `power_mw`, static IR drop | at most 77.5, 3% | 76.84, 2.26% | 76.84, 2.26% |
| Frame cycles, write-back | 20,196 / 14 | 20,196 / 14 | 20,196 / 14 (ECO 3's bench) |
| Check-unit loop at SS | one cycle, no exception | +310.2 ps | +310.2 ps |
| Coverage, lines / branches | at least 90% | 98.6% / 98.1% | 98.6% / 98.1% (`make eco3-function`) |
| Mutants, sign-off's draw | 29 of 30 | 29 of 30 | 29 of 30, 1 set aside |
| Spare cover | measured, holes listed | 26.08 um | 5 holes round the register slave, up to 51.00 um |
| Spare flop used | clocked, on a chain | | clocked, chain 7 of 622 flops, scan-sim passes |

## State

Closed:

- The specification, interface, reference model and cases, and the RTL at
  two lanes, frozen at d7df7ed.
- The testbench (12 runs pass bit-exact), coverage and the mutant proofs.
- Constraints for `func` and `scan_shift`, and the flow from synthesis to
  GDS and the hand-off views, committed in `views/`.
- ECO 1 and ECO 2, each with its own configuration and views.
- ECO 3's function in its patched copy (bench, faults, proofs, coverage,
  mutants), its equivalence and timing, and its views; the base's, ECO 1's
  and ECO 2's databases rebuilt from an empty folder to their sums, with
  the constraint writer's derates in a fixed order.
- Spare flops in the own checks only by the ECO's spare list, with a
  planted fault.

Open or estimated:

- DRC ran on 79 of 391 windows (integration notes, What was not judged).
- SRAM timing, power and IR drop rest on typical-only views (integration
  notes, Estimates).
- The base's ECO stage routes every net again (32 minutes, 30 GB), and
  ECO 1's routes twice (run records ECO stage routing only the changed
  nets, ECO 1 on the routed database of 1.2).
- The router tapers the clock trunks' double spacing at 194 pin gaps, none
  ruled (run record Clock spacing rule at read-back).
- The chain-end bound and hold margins rest on one or two runs (run records
  Chain ends at the clock tree, Hold margins against the routed extraction).
- ECO 3's new wiring: LVS shorts at kept VIA12s on tie trunks, 23 nets
  open since a branch meets its net's old wires only through a cell pin,
  61 rule violations and 7 DRC markers (run record ECO 3, Sign-off;
  pending list).
- ECO 3's `frozen` item `layer/M1`: every spare output needs a VIA12, which
  sign-off counts as an M1 change; the M1 mask changes at 16 vias that
  reach past their pins (same record; pending list).
- No full `make signoff` of the four configurations ran on release 1.5's
  commits (same record, Not done).
- The 353 nets that ECO 2's router moved are not sorted by cause (run
  record ECO 2, Routing), and a new register word stays an all-layer ECO
  (design review, S2).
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

`build/` is expected to be a link to a scratch folder. The base, ECO 1 and
ECO 2 build from an empty folder in under three hours at 8 threads (run
record ECO 3, Release clone). Stages are keyed by their scripts, settings
and `NUM_CORES`, so every flow target (`synth` to `gds`, the ECO stages,
`handoff`, `signoff`, `early`) must run with the build's thread count;
another rewrites the keys and starts the flow again. The checks, views and
pictures read the build as it is and fail, naming the file or the stage,
when a file is missing or stale. `make -n` starts no tool.

## Commands

| Command | Work |
|---|---|
| `.ci/run`, `make ci` | CI: model test, cases, read-only check, `xcheck` and its bad run, `function`, `eco1-bench` to `eco3-bench`, `place`, CI gates, floorplan, `early` |
| `make signoff` | base and ECO 1 to 3 to GDS and views, `signoff run` on all four, then every own check; fails unless all pass and every verdict is SIGNOFF PASS |
| `make synth floorplan place cts global-route route eco final gds` | flow stages in `build/flow` (`make` stops at `place`) |
| `make handoff views checksums` | hand-off views in `build/handoff`, their copy to `views/`, sums |
| `make model-test cases cases-check clean` | model self-test, `tests/cases` from the model or compared, empty `build/` |
| `make sim bench function early` | bench under Verilator; signoff `lock,design,bench`, plus coverage and mutants; `--early` on `place.odb` |
| `make xcheck formal scan-sim scan-sim-netlist` | four-state check, mutant proofs, scan shift of the final netlist or of any stage's |
| `make check-floorplan flow-ci-checks flow-ci-bad-inputs check-read-only` | floorplan and CI gates on the placed design, the gates on broken inputs, checks on folders without layout |
| `make check-targets check-unit-loop hold-buffers chain-ends` | targets on the final database |
| `make hold-margins ndr-spacing clock-report shift-wire unit-cells pictures` | reports and `runs/pictures` |
| `make mutant-formal eco1-mutant-formal` | seed-2 proofs, base and patched copy |
| `make eco1-src eco1-synth eco1-place eco1-route eco1-reroute eco1` | ECO 1 copy, synthesis and stage in `build/eco1` |
| `make eco1-bench eco1-function eco1-formal eco1-view eco1-checks eco1-handoff eco1-views eco1-picture` | ECO 1 sign-off groups, proofs, own checks, views, picture |
| `make eco2-place eco2-route eco2 eco2-derivation` | ECO 2 stage in `build/eco2`, reach figures |
| `make eco2-bench eco2-function eco2-view eco2-checks spare-reach eco2-handoff eco2-views eco2-picture` | ECO 2 sign-off groups, own checks, reach, views, picture |
| `make eco3-src eco3-synth eco3-bench eco3-function eco3-formal eco3-mutant-formal` | ECO 3 copy, resynthesis, sign-off groups, proofs |
| `make eco3 eco3-paths eco3-masks eco3-checks eco3-handoff eco3-views eco3-picture` | ECO 3 stage in `build/eco3`, new paths, mask list, own checks, views, picture |

The `-bad` forms (`xcheck-bad`, `FORMAL_TASK=bad`, `scan-sim-bad`,
`check-targets-bad`, `check-unit-loop-bad`, `hold-buffers-bad`,
`eco1-formal-bad`, `mutant-formal-bad`, `eco1-mutant-formal-bad`,
`eco3-formal-bad`, `eco3-mutant-formal-bad`, `eco3-masks-bad`,
`store-bank-order-bad`) show each
check failing on a bad input.

## Documents

| File | Content |
|---|---|
| `doc/specification.rst` | function, micro-architecture, budgets, clocks, scan, floorplan, ECO 1 to 3 |
| `doc/interface.rst` | ports, streams, registers, access rules, resets |
| `doc/integration.rst` | integration notes: hand-off views, layers, pins, clocks, scan, power, estimates |
| `doc/verification.rst` | testbench, runs, mutants, proofs, design faults |
| `doc/design_review.rst` | the review findings |
| `runs/README.rst` | the table of runs and the run records |
| `runs/releases.rst` | releases 1.0 to 1.5 |
| `views/` | committed hand-off text views and sums |
