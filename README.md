# Carnedd-REC

Carnedd-REC is one reconciliation engine of a continuous-variable QKD
receiver. It takes frames of 2,048 quadratures and the peer's syndromes,
demaps four slices with conditioned max-log likelihoods, decodes each slice
with a 32-row layered offset min-sum QC-LDPC decoder, and returns the
corrected slice bits on an AXI4-Stream, with AXI4-Lite configuration and a
257-bit pass-through of the frame bus. It is hardened flat on ASAP7 at
1.0 GHz with nine SRAM macros. The block is flat, so it has one level: there
is no hierarchy and so no flat-versus-hierarchical timing comparison.

![placed layout](runs/pictures/placed.png)

The placed design (run `place-2-lanes`, same floorplan as `ci-8ac479f`): message memories on the west edge,
posterior banks on the east, quadrature and syndrome buffers on the north,
decision and base-matrix memories on the south.

## Targets and results

Figures come from the clean-clone CI run `ci-8ac479f` (`.ci/run` on commit
8ac479f, which this README's commit changes only in documents and in
adding coverage to CI), unless another run is named.
Timing is at the slow corner with ideal clocks: the clock tree, routing and
the whole sign-off have not been run yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame cycles, densest code, 10 iterations | at most 31,000 + 8,192 / lanes = 35,096 | 20,196 | bench `workload` |
| Frame cycles, adversarial and dual-diagonal orders | at most 35,096 | 29,780 and 29,596 | bench `r1` |
| Write-back distance | at most 15 | 14 | bench `workload` |
| `DEMAP_LANES` | 2 to 8, nearest 50,000 cells | 2 | `runs/synthesis-cell-count.rst` |
| Standard cells | about 50,000 | 60,789 synthesized, 59,736 placed | `ci-8ac479f` |
| Setup slack at SS, placed | no worse than -50 ps | +0.6 ps, TNS 0 | `ci-8ac479f` |
| Utilization at floorplan | 53% | 52.92% | `ci-8ac479f` |
| Core outline | 4:3 | 217.458 x 163.080 um (die 221.778 x 167.400) | `ci-8ac479f` |
| SLVT share | at most 35% | 5.4% | `ci-8ac479f` |
| Line and branch coverage | 90% | 98.6% and 97.9% | `signoff --only coverage`, commit 8ac479f |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 26 of 30, control draw passed | `signoff --only mutants`, commit 76ffa3c |
| Four-state check after reset | no control output unknown | none in 400 cycles | `make xcheck` |
| Constraints, taps | signoff `--early` | PARTIAL, every judged check passed | `ci-8ac479f` |
| Setup and hold after routing, IR drop, DRC, LVS | signoff | not run | open |

## State

Closed: the specification and interface, the reference model and cases,
the full RTL at two lanes, the testbench (12 runs pass bit-exact), coverage,
constraints for `func` and `scan_shift`, and the flow through detailed
placement with scan flops, chains and the power grid, with timing met at
placement.

Open: routing, GDS and the whole sign-off run; the scan shift simulation;
the hand-off views. A first clock tree and global route (run `cts-trial`)
route with no overflow but miss setup by 12.3 ps at SS and hold by 40.9 ps
at FF, and the SRAM clock lead is not met yet. Four mutants survive and are listed in
`doc/verification.rst` for better tests. Each open
sign-off check is listed in `signoff/pending` with its reason. The design
is not signed off.

## Use

The project needs the `signoff` command (the project's sign-off), ORFS in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, Verilator and
Python 3.

| Command | Work |
|---|---|
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | model self-test, generated cases up to date, four-state check, `signoff run --only lock,design,bench,coverage,mutants`, the flow to detailed placement, CI gates, floorplan check, `signoff run --early` |
| `make sim` | the bench under Verilator, every run |
| `make xcheck` | the four-state simulation in Icarus (`make xcheck-bad` shows it failing) |
| `make place` | synthesis and the stages to detailed placement in `build/flow` |
| `make cases` | regenerates `tests/cases` from the model |

`build/` is expected to be a link to a scratch folder; every result is
rebuilt from the committed files.

## Documents

- `doc/specification.rst`: function, micro-architecture, pipeline, memories,
  cycle budget and floorplan.
- `doc/interface.rst`: ports, registers, streams, resets.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the testbench and its runs.
- `runs/`: the table of runs and a record of each.
