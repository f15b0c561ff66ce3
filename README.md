# Carnedd-REC

Carnedd-REC is one reconciliation engine of a continuous-variable QKD
receiver. It takes frames of 2,048 quadratures and the peer's syndromes,
demaps four slices with conditioned max-log likelihoods, decodes each slice
with a 32-row layered offset min-sum QC-LDPC decoder, and returns the
corrected slice bits on an AXI4-Stream, with AXI4-Lite configuration and a
257-bit pass-through of the frame bus. It is hardened flat on ASAP7 at
1.0 GHz with nine SRAM macros. The block is flat, so there is no hierarchy
and no flat-versus-hierarchical timing comparison. The RTL is frozen at
commit d7df7ed with the outline: core 217.458 x 163.080 um (35,463 um2),
die 221.778 x 167.400 um (37,126 um2).

![release 1.4 placement](runs/pictures/eco2.png)

The placement of release 1.4 (run `eco2-r13-2`) by unit, with ECO 2's spare
groups in black. The message memories sit on the west edge and the
posterior banks on the east.

The current release is 1.4, commit a35906b, layout run `eco2-r13-2`, and it
is signed off. It is ECO 2, 69 groups of spare cells, on ECO 1's routed
database (release 1.3, run `eco1-5d376f1`), which is ECO 1 on the base
(release 1.2, rebuilt as run `route-dc0d165`). The run record Releases
keeps every release from 1.0 with its commit, layout run, verdicts, figures
and open items.

## Targets and results

Figures come from run `eco2-r13-2`, from the sign-off report of its release
run and from `make eco2-checks`, unless the row names another run.

| Figure | Target | Release 1.4 | Check |
|---|---|---|---|
| Verdict | SIGNOFF PASS `--release` at every level, own checks pass, pending lists empty | SIGNOFF PASS for `carnedd_rec` (31 passed), `carnedd_rec_eco1` (32) and `carnedd_rec_eco2` (32); every own check passes; pending lists empty | `make signoff SIGNOFF_ARGS=--release` on a35906b |
| Setup at SS, `func` | 1.0 GHz, at least +10 ps | +15.6 ps | signoff `slack` |
| Hold, every corner and mode | at least +6 ps | +9.5 ps (FF), +17.2 ps (TT), +30.2 ps (SS) | signoff `slack` |
| Own hold reading against sign-off | within 0.5 ps | +9.54 against +9.541 ps | `make hold-buffers` |
| Port registers from the clock mean, SS and FF | at most 30 ps | 23.4 / 13.4 ps (`core_clk`), 12.0 ps (`axil_clk`) | `make check-targets` |
| Standard cells without fill, decap and taps | at most 65,000 | 64,636 | `make hold-buffers` |
| `power_mw`, TT workload | at most 77.5 | 76.84 | signoff `power` |
| Static IR drop, worst rail | at most 3% | 2.26% | signoff `ir` |
| Frame cycles, write-back | at most 35,096 and 15 | 20,196 / 14 | signoff `bench`, bench `workload` |
| Check-unit loop at SS | one cycle, no exception | +310.2 ps, no exception | `make check-unit-loop` |
| Coverage, lines and branches | at least 90% | 98.6% / 98.1% on ECO 1's patched design, which ECO 2 reads | `make eco1-function`, release 1.3 |
| Mutants | signoff's draw | 29 of 30, control 18 of 20; seed-2 draw 27 of 30 with the extra bench, 1 set aside, 3 proved | signoff `mutants`, `make mutant-formal` |
| Spare reach | the specification's 28 um, at most 40 um | 26.08 um | `make spare-reach` |
| ECO 2 changes | at most 1,300 cells added, 1,500 nets rerouted | 1,173 added, none removed, resized or moved; 491 nets | signoff `frozen` |
| DRC, LVS, routing | signoff | passed (DRC on 79 of 391 windows) | signoff `drc`, `lvs`, `routing` |

## State

Closed:

- The specification, interface, reference model and cases, and the RTL at
  two lanes, frozen at d7df7ed.
- The testbench (12 runs pass bit-exact), coverage and the mutant proofs.
- Constraints for `func` and `scan_shift`, and the flow from synthesis to
  GDS and the hand-off views, committed in `views/`.
- ECO 1 and ECO 2, each with its own configuration and views, pending
  lists empty.
- `make hold-buffers` reads hold as sign-off does, to 0.01 ps (run record
  Hold buffers by cause).

Open or estimated:

- DRC ran on 79 of 391 windows (integration notes, What was not judged).
- SRAM timing, power and IR drop rest on typical-only views (integration
  notes, Estimates).
- The base's ECO stage routes every net again, 32 minutes and 30 GB (run
  record ECO stage routing only the changed nets).
- ECO 1's stage routes twice, about 42 minutes (run record ECO 1 on the
  routed database of 1.2).
- The router tapers the clock trunks' double spacing at 194 pin gaps, none
  ruled (run record Clock spacing rule at read-back).
- The chain-end bound and hold margins rest on one or two runs (run records
  Chain ends at the clock tree, Hold margins against the routed extraction).
- A rebuilt ECO 2 orders the SRAM derate lines differently, so `rebuilt`
  would fail (run record ECO 2, spare cells on ECO 1's layout, Rebuilds).
- Release 1.4's run judged an ECO 2 folder copied from the development
  checkout (same record, Record and release runs).
- No metal-only change has run on ECO 2 (specification, Later metal-only
  changes).
- The 353 nets that ECO 2's router moved are not sorted by cause (same
  record, Routing).
- A new register word stays an all-layer ECO, and a used spare flop is off
  the chains unless stitched in (design review, S2 and S3).
- The seed-2 draw catches 24 of 30 by the main bench alone, and the
  `store_bank` proof assumes an unproved issue order (run record Mutant draw
  with seed 2 on ECO 1).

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

`build/` is expected to be a link to a scratch folder. A run from an empty
folder through `make signoff` takes about four and a half hours at 8
threads (routing on 12) and 31 GB. Stages are keyed by their scripts,
settings and `NUM_CORES`. Only the flow targets build (`synth` to `gds`,
the ECO stages, `handoff`, `signoff`, `early` and the place step of `make
ci`). The checks, views and pictures read the build as it is, and each
fails, naming the file or the stage, when a file is missing or older than a
stage key, or a key no longer matches the committed scripts and settings.
The thread count is left out of that comparison. `make -n` starts no tool.

## Commands

| Command | Work |
|---|---|
| `.ci/run`, `make ci` | CI: model test, cases, read-only check, `xcheck` and its bad run, `function`, `eco1-bench`, `eco2-bench`, `place`, CI gates, floorplan, `early` |
| `make signoff` | base, ECO 1 and ECO 2 to GDS and views, `signoff run` on all three, then every own check; fails unless all pass and every verdict is SIGNOFF PASS |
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

The `-bad` forms (`xcheck-bad`, `FORMAL_TASK=bad`, `scan-sim-bad`,
`check-targets-bad`, `check-unit-loop-bad`, `hold-buffers-bad`,
`eco1-formal-bad`, `mutant-formal-bad`, `eco1-mutant-formal-bad`) show each
check failing on a bad input.

## Documents

| File | Content |
|---|---|
| `doc/specification.rst` | function, micro-architecture, budgets, clocks, scan, floorplan, ECO 1, ECO 2 |
| `doc/interface.rst` | ports, streams, registers, access rules, resets |
| `doc/integration.rst` | integration notes: hand-off views, layers, pins, clocks, scan, power, estimates |
| `doc/verification.rst` | testbench, runs, mutants, proofs, design faults |
| `doc/design_review.rst` | the review findings |
| `runs/README.rst` | the table of runs and the run records |
| `runs/releases.rst` | releases 1.0 to 1.4 |
| `views/` | committed hand-off text views and sums |
