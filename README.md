# Carnedd-REC

Carnedd-REC is one reconciliation engine of a continuous-variable QKD
receiver. It takes frames of 2,048 quadratures and the peer's syndromes,
demaps four slices with conditioned max-log likelihoods, decodes each slice
with a 32-row layered offset min-sum QC-LDPC decoder, and returns the
corrected slice bits on an AXI4-Stream, with AXI4-Lite configuration and a
257-bit pass-through of the frame bus. It is hardened flat on ASAP7 at
1.0 GHz with nine SRAM macros. The block is flat, so it has one level: there
is no hierarchy and so no flat-versus-hierarchical timing comparison.

![placement by unit](runs/pictures/placement.png)

The placement of run `route-126d9fc` by unit, with the nine SRAMs named:
message memories on the west edge, posterior banks on the east, quadrature
and syndrome buffers on the north, decision and base-matrix memories on the
south. The routed view is `runs/pictures/routed.png`.

The RTL is frozen at commit d7df7ed, with the outline: core 217.458 x
163.080 um (35,463 um2), die 221.778 x 167.400 um (37,126 um2).

## Release 1.0

Release 1.0 is tagged `v1.0`. Its layout is run `route-126d9fc`: one
`make signoff` on a clean clone with an empty build folder, from the frozen
RTL to GDS with the ECO stage, the hand-off views, `signoff run` in both
modes and the project's own checks. It ended with `SIGNOFF PASS
carnedd_rec: 28 passed` in 2 h 1 min (`runs/fourth-routed.rst`). The
release run, `make signoff SIGNOFF_ARGS=--release` on commit c7c4c54 with
the committed views, ended with `SIGNOFF PASS carnedd_rec: 31 passed; not
applicable: frozen, antenna, levels`, and every own check passed
(`runs/release-1.0.rst`). The tagged commit adds only the release records
to c7c4c54. `.ci/run` passed on a clean clone of c7c4c54 with an empty
home folder.

## Targets and results

Figures come from run `route-126d9fc` and its sign-off report, unless
another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame cycles, densest code, 10 iterations, early stop off | at most 31,000 + 8,192 / lanes = 35,096 | 20,196 for the first frame after reset (262 cycles of loading included); 19,934 for each sustained frame | signoff `bench`, bench `workload` (`bench_frame_cycles`) |
| Frame cycles, adversarial and dual-diagonal orders | at most 35,096 | 29,780 and 29,596 (first frames; sustained frames 29,518 and 29,334) | bench `r1` and the model, commit d7df7ed |
| Write-back distance | at most 15 | 14 | signoff `bench`, bench `workload` (`bench_writeback_cycles`) |
| Check-unit loop at SS, no exception | closed in one cycle | +301.2 ps worst (unit 28), +301.2 to +400.3 ps over the 32 units, no exception on any | `make check-unit-loop`, `runs/check-unit-loop.txt` |
| `DEMAP_LANES` | 2 to 8, nearest 50,000 cells | 2 | `runs/synthesis-cell-count.rst` |
| Standard cells | about 50,000; planned size corrected to about 61,000 synthesized and 68,000 routed (specification, Planned size) | 60,926 synthesized, 67,987 routed without fill, decap and taps | signoff `size`, `make unit-cells` |
| Clock | 1.0 GHz (`core_clk`), 500 MHz (`axil_clk`) | setup +17.5 ps at SS in `func`, +5.83 ns in `scan_shift` | signoff `slack` |
| Hold, every corner and mode | met, with at least 6 ps kept for flat chip timing | +9.1 ps at FF, +16.8 ps at TT, +31.3 ps at SS, in both modes | signoff `slack` |
| Slew, capacitance, clock checks, port budgets | signoff | passed | signoff `electrical`, `clocks` |
| Port registers from the clock mean | within 30 ps | 25.3 ps at SS | `make check-targets` |
| SRAM clock lead | about 60 ps at SS | 52.3 to 85.4 ps at SS, 33.0 to 51.1 ps at FF | `make check-targets` |
| Clock insertion and skew, `core_clk` | measured | 300.1 ps mean and 73.4 ps skew at SS | `make check-targets` |
| Utilization at floorplan | 53% | 52.95% | `make check-floorplan` |
| Core outline | 4:3, fixed at RTL freeze | 217.458 x 163.080 um, die 37,126 um2 (goal at most 37,126) | signoff `goals` |
| SLVT share | at most 35% | 5.1% | `make check-targets` |
| Static IR drop | at most 3% | VDD 2.26%, VSS 2.20% | signoff `ir` |
| Power | reported | 77.5 mW | signoff `power` |
| DRC, LVS, routing, antennas | signoff | passed (DRC on 79 of 391 windows) | signoff `drc`, `lvs`, `routing` |
| Equivalence, gate-level bench, crossings | signoff | passed | signoff `equiv`, `gatesim`, `crossings` |
| Scan shift through all eight chains | passes | passes, no SRAM enabled | `make scan-sim` |
| Line and branch coverage | 90% | 98.6% and 98.1% | signoff `coverage` |
| Mutants | signoff's draw | 29 of 30, control 18 of 20; the three survivors proved to change no port | signoff `mutants`, `make formal` |
| Faults of the project | each caught | 5 own-check faults in `route-126d9fc`; 10 with the design faults and the proofs in the release run | signoff `faults` |
| Four-state check after reset | no control output unknown | none in 400 cycles | `make xcheck` |

## State

Closed: the specification and interface, the reference model and cases,
the full RTL at two lanes (frozen at d7df7ed), the testbench (12 runs pass
bit-exact), coverage, the mutant proofs, constraints for `func` and
`scan_shift`, and the flow from synthesis to GDS: scan flops and chains,
the power grid, a clock tree with one isolated branch for each SRAM, repair
at global route, detailed routing with fill, the ECO stage, the final
views and the hand-off views. The text views that chip integration reads
are committed in `views/`, and sign-off compares them with the rebuilt
ones. `signoff/pending` is empty.

What is open or rests on estimates:

- The DRC deck ran on a sample of 79 of the die's 391 windows, as signoff
  draws it.
- The SRAM timing and power rest on the kit's typical-only views, so paths
  through the macros, the power and the IR drop are estimates.
- The ECO stage routes every net again rather than only the changed ones,
  because the router reads a routed database back with open connections
  (`runs/eco-stage.rst`). It costs 35 minutes and 31 GB.
- The block has 6,495 hold buffers (3,209 at the clock tree, 9 at global
  route and 3,277 at the ECO stage), most of them on shift paths whose
  neighbours sit on different clock leaves. Ordering the chains by the
  clock tree's leaves was not done (`runs/hold-buffers.rst`).

## Use

The project needs the `signoff` command (the project's sign-off), ORFS in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus,
SBY with z3, KLayout and Python 3.

| Command | Work |
|---|---|
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | model self-test, generated cases up to date, four-state check, `signoff run --only lock,design,bench,coverage,mutants`, the flow to detailed placement, CI gates, floorplan check, `signoff run --early` |
| `make signoff` | the flow from synthesis to GDS with the ECO stage, the hand-off views, then `signoff run` and the project's own checks (four-state simulation, scan shift simulation, floorplan check, target checks, check-unit loop, mutant proofs); it fails unless all pass and the verdict is SIGNOFF PASS |
| `make handoff` | GDS, LEF abstract, Liberty at SS and FF (one corner a session, from an SDC without a driving cell), netlist, SPEF and the SDC of each mode, in `build/handoff` |
| `make views`, `make checksums` | copy the text views to `views/`; write the SHA-256 of the GDS, SPEF and netlist |
| `make sim` | the bench under Verilator, every run |
| `make formal` | the SBY proofs of the three mutants that change no port (`FORMAL_TASK=bad` shows them failing) |
| `make xcheck` | the four-state simulation in Icarus (`make xcheck-bad` shows it failing) |
| `make scan-sim` | the scan shift simulation of the final netlist (`make scan-sim-bad` shows it failing) |
| `make check-targets` | SLVT share, clock insertion and skew, port-register skew and SRAM clock lead on the final database (`make check-targets-bad` shows it failing) |
| `make check-unit-loop` | the check units' running-state loop at SS (`make check-unit-loop-bad` shows it failing) |
| `make hold-buffers`, `make unit-cells` | hold buffers by the endpoint they serve; cells by unit |
| `make place`, `make eco`, `make gds` | the flow to detailed placement, to the ECO stage, or to the final database and GDS, in `build/flow` |
| `make cases` | regenerates `tests/cases` from the model |

`build/` is expected to be a link to a scratch folder; every result is
rebuilt from the committed files. A run from an empty folder through
`make signoff` takes about two hours at 8 threads (detailed routing and
the ECO stage's routing on 12), and 31 GB of memory.

## Documents

- `doc/specification.rst`: function, micro-architecture, pipeline, memories,
  cycle budget, planned size, clocks, floorplan and the RTL freeze.
- `doc/interface.rst`: ports, registers, streams, resets.
- `doc/integration.rst`: integration notes: outline, layers and keep-outs,
  pin map, clocks, resets, pass-through, scan, power, timing views,
  estimates and what was not judged.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the testbench, its runs, the mutants and their
  proofs, and the design faults.
- `views/`: the committed hand-off text views.
- `runs/`: the table of runs and a record of each.
