# Carnedd-REC

Carnedd-REC is one reconciliation engine of a continuous-variable QKD
receiver. It takes frames of 2,048 quadratures and the peer's syndromes,
demaps four slices with conditioned max-log likelihoods, decodes each slice
with a 32-row layered offset min-sum QC-LDPC decoder, and returns the
corrected slice bits on an AXI4-Stream, with AXI4-Lite configuration and a
257-bit pass-through of the frame bus. It is hardened flat on ASAP7 at
1.0 GHz with nine SRAM macros. The block is flat, so it has one level: there
is no hierarchy and so no flat-versus-hierarchical timing comparison.

![routed layout](runs/pictures/routed.png)

The routed design (run `route-30cfe7b`), signal wiring on M2 to M7 with the supply
mesh hidden: message memories on the west edge, posterior banks on the
east, quadrature and syndrome buffers on the north, decision and
base-matrix memories on the south.

The RTL is frozen at commit d7df7ed, with the outline: core 217.458 x
163.080 um (35,463 um2), die 221.778 x 167.400 um (37,126 um2).

## Targets and results

Figures come from run `route-30cfe7b` (the scripts of commit 30cfe7b from an empty
build folder to GDS, then `signoff run` in both modes), unless another run
is named. Every sign-off check passed on it; the verdict of the run
with the final pending list is given under State.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame cycles, densest code, 10 iterations | at most 31,000 + 8,192 / lanes = 35,096 | 20,196 | bench `workload`, commit d7df7ed |
| Frame cycles, adversarial and dual-diagonal orders | at most 35,096 | 29,780 and 29,596 (first frames; sustained frames 29,518 and 29,334) | bench `r1` and the model, commit d7df7ed |
| Write-back distance | at most 15 | 14 | bench `workload` |
| `DEMAP_LANES` | 2 to 8, nearest 50,000 cells | 2 | `runs/synthesis-cell-count.rst` |
| Standard cells | about 50,000 | 60,926 synthesized, 67,367 routed without fill | |
| Clock | 1.0 GHz (`core_clk`), 500 MHz (`axil_clk`) | setup +10.4 ps at SS in `func`, +5.8 ns in `scan_shift` | signoff `slack` |
| Hold, every corner and mode | met | +2.4 ps at FF | signoff `slack` |
| Slew, capacitance, clock checks, port budgets | signoff | passed | signoff `electrical`, `clocks` |
| Port registers from the clock mean | within 30 ps | 25.6 ps at SS | `make check-targets` |
| SRAM clock lead | about 60 ps at SS | 52.1 to 84.7 ps at SS, 32.8 to 50.6 ps at FF | `make check-targets` |
| Clock insertion and skew, `core_clk` | measured | 300.0 ps mean and 75.4 ps skew at SS | `make check-targets` |
| Utilization at floorplan | 53% | 52.92% | `make check-floorplan` |
| Core outline | 4:3, fixed at RTL freeze | 217.458 x 163.080 um (die 221.778 x 167.400) | `flow/settings.tcl` |
| SLVT share | at most 35% | 5.1% | `make check-targets` |
| Static IR drop | at most 3% | VDD 2.26%, VSS 2.20% | signoff `ir` |
| Power | reported | 77.4 mW | signoff `power` |
| DRC, LVS, routing, antennas | signoff | passed (DRC on 79 of 391 windows) | signoff `drc`, `lvs`, `routing` |
| Equivalence, gate-level bench, crossings | signoff | passed | signoff `equiv`, `gatesim`, `crossings` |
| Scan shift through all eight chains | passes | passes, no SRAM enabled | `make scan-sim` |
| Line and branch coverage | 90% | 98.6% and 98.1% | signoff `coverage` |
| Mutants | signoff's draw | 29 of 30, control 18 of 20 | signoff `mutants` |
| Four-state check after reset | no control output unknown | none in 400 cycles | `make xcheck` |

## State

Closed: the specification and interface, the reference model and cases,
the full RTL at two lanes (frozen at d7df7ed), the testbench (12 runs pass
bit-exact), coverage, constraints for `func` and `scan_shift`, and the flow
from synthesis to GDS: scan flops and chains, the power grid, a clock tree
with one isolated branch for each SRAM, repair at global route, detailed
routing with fill, the final views and the hand-off targets.

Signed off: `signoff run signoff/carnedd_rec.toml` on the layout of run
`route-30cfe7b`, with the final pending list, ended with `SIGNOFF PASS
carnedd_rec: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`. The project's own checks passed on the same layout: the scan
shift simulation, the target checks, the floorplan check and the
four-state simulation.

`signoff/pending` holds one own row: the locked `cells` limit is twice the
specification's planned size. The DRC deck ran on a sample of 79 of the
die's 391 windows, as signoff draws it. The SRAM timing and power rest on
the kit's typical-only views, so paths through the macros, the power and
the IR drop are estimates. An ECO stage on the routed database was tried
and dropped, because its detailed route took every net again; the fixes
went into the stages before routing (run `route-59787f9`).

## Use

The project needs the `signoff` command (the project's sign-off), ORFS in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus,
KLayout and Python 3.

| Command | Work |
|---|---|
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | model self-test, generated cases up to date, four-state check, `signoff run --only lock,design,bench,coverage,mutants`, the flow to detailed placement, CI gates, floorplan check, `signoff run --early` |
| `make signoff` | the flow from synthesis to GDS, then `signoff run` and the project's own checks (four-state simulation, scan shift simulation, floorplan check, target checks); it fails unless all pass and the verdict is SIGNOFF PASS |
| `make handoff` | GDS, LEF abstract, Liberty at SS and FF (one corner a session, from an SDC without a driving cell), netlist, SPEF and the SDC of each mode, in `build/handoff` |
| `make sim` | the bench under Verilator, every run |
| `make xcheck` | the four-state simulation in Icarus (`make xcheck-bad` shows it failing) |
| `make scan-sim` | the scan shift simulation of the final netlist (`make scan-sim-bad` shows it failing) |
| `make check-targets` | SLVT share, clock insertion and skew, port-register skew and SRAM clock lead on the final database (`make check-targets-bad` shows it failing) |
| `make place`, `make gds` | the flow to detailed placement, or to the final database and GDS, in `build/flow` |
| `make cases` | regenerates `tests/cases` from the model |

`build/` is expected to be a link to a scratch folder; every result is
rebuilt from the committed files. A run from an empty folder to GDS takes
about an hour and a quarter, half of it in detailed routing, and about
30 GB of memory.

## Documents

- `doc/specification.rst`: function, micro-architecture, pipeline, memories,
  cycle budget, clocks, floorplan and the RTL freeze.
- `doc/interface.rst`: ports, registers, streams, resets.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the testbench, its runs and the mutants.
- `runs/`: the table of runs and a record of each.
