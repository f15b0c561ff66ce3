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

The placement of run `route-299b8dc` by unit, with the nine SRAMs named:
message memories on the west edge, posterior banks on the east, quadrature
and syndrome buffers on the north, decision and base-matrix memories on the
south. The routed view is `runs/pictures/routed.png`.

The RTL is frozen at commit d7df7ed, with the outline: core 217.458 x
163.080 um (35,463 um2), die 221.778 x 167.400 um (37,126 um2).

## Release 1.4

Release 1.4 is ECO 2 on release 1.3: 69 groups of spare cells, 1,035
spares and 138 tie cells, placed in free sites of ECO 1's routed database
so that a later change can be made in the metal layers alone. It changes
no function. The groups sit on a 20 um checkerboard over the standard-cell
rows, weighted to the register slave, the control, the key output and the
sequencer, so that every cell lies within 28 um of a complete group
(specification, section ECO 2). The stage routes only the tie nets and
makes no timing repair, and the ECO has its own sign-off configuration,
`signoff/carnedd_rec_eco2.toml`, whose `[frozen]` table keeps ports, pins,
pin order, outline, placement, clock tree, netlist and logic against
ECO 1's final database (`runs/eco2.rst`).

![ECO 2 spares](runs/pictures/eco2.png)

The placement of ECO 2 (run `eco2-r13-2`), with the spare groups in black.

Release 1.4 is commit a35906b, which completes its records. Its layout is
run `eco2-r13-2`, ECO 2 made by `make eco2` on the clean-clone build of
release 1.3 (base `route-dc0d165`, ECO 1 `eco1-5d376f1`) and copied into
that build folder. A second clean clone of commit 8acbf8b, built from an
empty folder, gave the sums of `views/SHA256SUMS` and every committed base
view byte for byte, and ECO 1 built on it gave the sums of
`views/eco1/SHA256SUMS` and every committed ECO 1 view byte for byte. ECO 2
built on that at a35906b gave the sums of `views/eco2/SHA256SUMS`
(`runs/eco2.rst`, section Rebuilds).

- `signoff run --record` for `carnedd_rec_eco2` on commit ffc314b (views
  committed): `SIGNOFF PASS carnedd_rec_eco2: 31 passed; not applicable:
  antenna, levels, record`.
- The release run, `make signoff JOBS=5 SIGNOFF_ARGS=--release` on commit
  a35906b with the lock beside the checkout, built nothing new and ended
  with `SIGNOFF PASS carnedd_rec: 31 passed; not applicable: frozen,
  antenna, levels`, `SIGNOFF PASS carnedd_rec_eco1: 32 passed; not
  applicable: antenna, levels` and `SIGNOFF PASS carnedd_rec_eco2: 32
  passed; not applicable: antenna, levels`. Every one of the project's own
  checks passed on all three databases in the same command (`make
  eco1-checks`, `make eco2-checks` with the spare reach, and the proofs),
  which exited with 0 after 97 minutes (`runs/eco2.rst`).
- Chip integration takes every view of release 1.4 again except the LEF
  abstract, which is byte-equal to release 1.3's (`views/eco2`,
  integration notes, section ECO 2).

| Figure | Release 1.3 | ECO 2 (`eco2-r13-2`) | Target |
|---|---|---|---|
| Verdict | PASS (`carnedd_rec`, `carnedd_rec_eco1`) | SIGNOFF PASS `--release` for all three; own checks pass on each; pending lists empty | SIGNOFF PASS `--release` for all three; own checks pass on each; pending lists empty |
| Rebuilt sums, base and ECO 1 | `views/SHA256SUMS`, `views/eco1/SHA256SUMS` | equal, base and ECO 1, from a second clean clone of 8acbf8b; every committed view byte-equal | equal |
| `[frozen]` keep | ports, pins, pin order, outline, placement, clock tree | those and netlist and logic: pass; `except` names only the spares and ties (1,173 netlist, 138 clock-tree and 138 logic changes) | those, and `netlist` and `logic` |
| `cells_added` | 432 | 1,173 (1,035 spares, 138 ties) | at most 1,300 |
| `cells_resized`, `cells_moved`, `cells_removed` | 0, 0, 4 | 0, 0, 0 (1,211 fill and decap cells replaced, not counted) | 0, 0, fill and decap only |
| `nets_rerouted` | 813 | 491 (138 tie nets) | at most 1,500 |
| Spare reach | none | every start cell within 26.08 um of a complete group, against a reach of 28 um | within the specification's reach, at most 40 um |
| Setup at SS, `func` | +15.6 ps | +15.6 ps | at least +10 ps |
| Hold, every corner and mode | +9.5 ps (FF) | +9.5 ps (FF), +17.2 ps (TT), +30.2 ps (SS) | at least +6 ps |
| Own hold reading against sign-off | +5.9 against +9.5 ps | +9.54 against +9.541 ps | within 0.5 ps |
| Port registers from the clock mean, SS and FF | 23.4 / 13.4 ps | 23.4 / 13.4 ps (`core_clk`), 12.0 ps (`axil_clk`) | at most 30 ps |
| Standard cells without fill, decap and taps | 63,463 | 64,636 | at most 65,000 |
| `power_mw` | 76.8 | 76.8 | at most 77.5 |
| Static IR drop | 2.26% | 2.26% | at most 3% |
| Frame cycles, write-back | 20,196 / 14 | 20,196 / 14 | unchanged |
| Check-unit loop at SS | +310.2 ps | +310.2 ps, no exception | closed in one cycle, no exception |
| Mutants, seed-2 draw | 24 of 30 | 27 of 30 caught with the extra bench, 1 set aside, 3 proved invisible | 30 of 30 killed or proved invisible |

## Release 1.3

Release 1.3 is ECO 1 on release 1.2: four slice failure counters, read at
0x024 and 0x028, and version 2 in ID (interface description, section
Registers). It is made as an ECO on the routed database of release 1.2 by
the scripts in `eco/`, and release 1.2 stays the signed-off base. The
RTL, bench and script changes are the patch `eco/eco1.patch`, which
`make eco1-src` applies to a copy, and the ECO has its own sign-off
configuration, `signoff/carnedd_rec_eco1.toml`, with a `[frozen]` table
(specification, section ECO 1; `runs/eco1.rst`).

![ECO 1 cells](runs/pictures/eco1.png)

The placement of ECO 1 (run `eco1-5d376f1`), with its cells in black beside
the key output and the register slave, south of the centre.

Release 1.3 is commit b3bca8e, which completes its records. Its layout is
run `eco1-5d376f1`, ECO 1 on run `route-dc0d165`, which is release 1.2
built once more from an empty build folder on a clean clone. That rebuild
gave the GDS, SPEF and netlist sums of `views/SHA256SUMS` and every
committed view byte for byte.

- `signoff run --record` for each configuration, in runs of their own:
  `SIGNOFF PASS carnedd_rec: 30 passed; not applicable: frozen, antenna,
  levels, record`, and `SIGNOFF PASS carnedd_rec_eco1: 31 passed; not
  applicable: antenna, levels, record` (on run `eco1-b316881`, whose
  routed database `eco1-5d376f1` then repaired at two input paths).
- The release run, `make signoff JOBS=7 SIGNOFF_ARGS=--release` on commit
  b3bca8e with the lock beside the checkout, built nothing new and ended
  with `SIGNOFF PASS carnedd_rec: 31 passed; not applicable: frozen, antenna,
  levels` and `SIGNOFF PASS carnedd_rec_eco1: 32 passed; not
  applicable: antenna, levels`. Every one of the project's own checks
  passed on both databases (`make eco1-checks` and `make eco1-formal` on
  ECO 1), in 66 minutes (`runs/eco1.rst`).
- Chip integration takes every view of release 1.3 again except the LEF
  abstract, which is byte-equal to release 1.2's (`views/eco1`,
  integration notes, section ECO 1).

| Figure | Release 1.2 | ECO 1 | Target |
|---|---|---|---|
| Verdict | PASS (`carnedd_rec`) | SIGNOFF PASS `--release` for both configurations; pending list empty | SIGNOFF PASS `--release` for both; own checks pass on both; pending lists empty |
| Rebuilt base sums | `views/SHA256SUMS` | equal (`route-dc0d165`) | equal |
| `[frozen]` keep | not applicable | ports, pins, pin order, outline, placement, clock tree: pass; `except` holds the 64 new flops (clock tree) and the 4 swept gates (placement) | ports, pins, pin order, outline, placement, clock tree; `except` only the ECO's own cells and the gates that it replaces |
| `cells_added` | not applicable | 432 (4 removed, none resized or moved) | at most 1,000 |
| `nets_rerouted` | every net | 813 | at most 2,000 |
| ECO stage run time | 1,940 s | about 2,620 s (placement 190, routing 1,147, repair 284, routing again 954, views 45) | reported |
| Setup at SS, `func` | +15.7 ps | +15.6 ps | at least +10 ps |
| Hold, every corner and mode | +7.6 ps (FF) | +9.5 ps (FF), +17.2 ps (TT), +29.8 ps (SS) | at least +6 ps |
| Port registers from the clock mean, SS and FF | 23.8 / 13.8 ps | 23.4 / 13.4 ps (`core_clk`), 12.0 ps (`axil_clk`) | at most 30 ps |
| Standard cells without fill, decap and taps | 63,035 | 63,463 | at most 65,000 |
| `power_mw` | 76.7 | 76.8 | at most 77.5 |
| Static IR drop | 2.26% / 2.20% | 2.26% (worst rail) | at most 3% |
| Frame cycles, write-back | 20,196 / 14 | 20,196 / 14 | unchanged |
| Check-unit loop at SS | +310.2 ps | +310.2 ps worst (unit 28), no exception (`runs/check-unit-loop-eco1.txt`) | closed in one cycle, no exception |
| Coverage, lines and branches | 98.6% / 98.1% | 98.6% / 98.1% on the patched design | at least 90% |
| Mutants | 29 of 30, control 18 of 20 | 29 of 30, control 18 of 20 on the patched design | signoff's draw |
| Scan chains | 7 x 1,392 to 1,393, 621 | four of 1,402, three of 1,401, 621; shift simulation passes | balanced within one flop |
| DRC, LVS, routing | passed | passed (DRC on 79 of 391 windows) | signoff |

## Release 1.2

Release 1.2 is commit a7e931b, which completes its records. Its layout is
run `route-299b8dc`, built once from an empty build folder on a clean clone,
on the frozen RTL, from synthesis to GDS with the scripts of commit 299b8dc.
The stages ran with `SCAN_END_BOUND=14` and hold margins of 7, 7 and 11 ps,
which later commits made the defaults, so the stage keys equal those of
the release commit.

- `signoff run --record` on commit f5e6610 (views committed) ended with
  `SIGNOFF PASS carnedd_rec: 30 passed; not applicable: frozen, antenna,
  levels, record`, in 31 min.
- The release run, `make signoff JOBS=12 SIGNOFF_ARGS=--release` on
  commit ef7e5e4 with the lock beside the checkout, ended with
  `SIGNOFF PASS carnedd_rec: 31 passed; not applicable: frozen, antenna, levels`, and every one of the project's own checks passed
  (`runs/release-1.2.rst`).

Against release 1.1, the clock tree stage puts at each end of every scan
chain a flop whose clock arrives within 14 ps of its clock's mean at SS and
FF (specification, section Scan), and the three hold margins come from
release 1.1's own losses (specification, section Hold margins).
`views/SHA256SUMS` names the GDS, SPEF and netlist of `route-299b8dc`.

## Release 1.1

Release 1.1 is commit 0c8743b, with layout run `route-aaf8137`. **It is not
signed off.** The walk from the clock tree made two registers,
`u_decoder.stage_column[13][5]` and `[10][5]`, the last flops of chains 5
and 6. They drive `scan_out[5]` and `scan_out[6]`, so they count as port
registers, and their clocks arrive 42.0 ps after the `core_clk` mean at SS
against the specification's 30 ps. `make check-targets` failed on them,
and sign-off's `faults` could not judge the fault planted in that check.
Its release run ended with `SIGNOFF FAIL carnedd_rec (not signed off): 30
passed; failed: faults; not applicable: frozen, antenna, levels`
(`runs/release-1.1.rst`). Release 1.2 replaces it.

## Release 1.0

Release 1.0 is commit 99db099, with layout run `route-126d9fc`. Its
release run on c7c4c54 ended with `SIGNOFF PASS carnedd_rec: 31 passed;
not applicable: frozen, antenna, levels` (`runs/release-1.0.rst`).

## Hold buffer recovery

Releases 1.0, 1.1 and 1.2, from `make hold-buffers` at FF, `make shift-wire`
and the sign-off report of each run:

| Figure | 1.0 (`route-126d9fc`) | 1.1 (`route-aaf8137`) | 1.2 (`route-299b8dc`) | Target of 1.2 |
|---|---|---|---|---|
| Hold buffers on scan inputs | 4,704 | 168 | 144 | at most 470 |
| Hold buffers on port registers | 928 | 862 | 872 | |
| Hold buffers on crossings | 317 | 289 | 270 | |
| Hold buffers on SRAM inputs | 233 | 173 | 112 | |
| Other hold buffers | 313 | 137 | 139 | |
| All hold buffers (clock tree, global route, ECO) | 6,495 (3,209, 9, 3,277) | 1,629 (1,278, 242, 109) | 1,537 (987, 34, 516) | at most 2,400 |
| Hold margins (clock tree, global route, ECO) | 10, 5, 15 ps | 10, 12, 10 ps | 7, 7, 11 ps | |
| Standard cells without fill, decap and taps | 67,987 | 63,130 | 63,035 | at most 64,000 |
| Cell area | 9,334 um2 | 8,981 um2 | 8,974 um2 | |
| Power (TT, workload activity) | 77.5 mW | 76.7 mW | 76.7 mW | at most 77.5 mW |
| Port registers from the clock mean, SS | 25.3 ps | 42.0 ps | 23.8 ps | at most 30 ps |
| Shift hops, sum of QN to SI distances | 29,747 um | 25,053 um | 25,042 um | |
| Routed wire of nets that only shift | 4,683 um | 985 um | 689 um | |
| Routed wire of QN nets that also feed logic | 74,997 um | 72,743 um | 73,294 um | |
| All routed wire | 474,744 um | 468,979 um | 469,421 um | |
| Setup at SS, `func` | +17.5 ps | +31.4 ps | +15.7 ps | at least +10 ps |
| Hold, worst corner and mode | +9.1 ps (FF) | +8.7 ps (FF) | +7.6 ps (FF) | at least +6 ps |
| ECO stage run time | 2,110 s | 2,038 s | 1,940 s | |

With the lower margins the clock tree and global route stages add 493 fewer
buffers and the ECO stage 407 more, since it now repairs the endpoints that
the earlier stages leave between 7 and 11 ps (`runs/hold-margins.rst`).
Setup at SS fell from +31.4 to +15.7 ps, on a register path inside the
demapper (`u_demapper.lane_step[1]` to a lane 1 stage 1 register). It
stays above the 10 ps target. The cause, traced later on both databases,
is the global route estimate of one 78-load buffer net, which in release
1.1 made the stage's repair move the launch flop and that buffer to SLVT
and in release 1.2 did not (`runs/setup-trace.rst`).

## Targets and results

Figures come from run `route-299b8dc` and its sign-off report, unless
another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame cycles, densest code, 10 iterations, early stop off | at most 31,000 + 8,192 / lanes = 35,096 | 20,196 for the first frame after reset (262 cycles of loading included); 19,934 for each sustained frame | signoff `bench`, bench `workload` (`bench_frame_cycles`) |
| Frame cycles, adversarial and dual-diagonal orders | at most 35,096 | 29,780 and 29,596 (first frames; sustained frames 29,518 and 29,334) | bench `r1` and the model, commit d7df7ed |
| Write-back distance | at most 15 | 14 | signoff `bench`, bench `workload` (`bench_writeback_cycles`) |
| Check-unit loop at SS, no exception | closed in one cycle | +310.2 ps worst (unit 28), +310.2 to +404.4 ps over the 32 units, no exception on any | `make check-unit-loop` |
| `DEMAP_LANES` | 2 to 8, nearest 50,000 cells | 2 | `runs/synthesis-cell-count.rst` |
| Standard cells | about 50,000; planned size corrected to about 61,000 synthesized and 68,000 routed (specification, Planned size) | 60,926 synthesized, 63,035 routed without fill, decap and taps | signoff `size`, `make hold-buffers` |
| Clock | 1.0 GHz (`core_clk`), 500 MHz (`axil_clk`) | setup +15.7 ps at SS in `func`, +5.83 ns in `scan_shift` | signoff `slack` |
| Hold, every corner and mode | met, with at least 6 ps kept for flat chip timing | +7.6 ps at FF, +17.5 ps at TT, +30.1 ps at SS, in both modes | signoff `slack` |
| Slew, capacitance, clock checks, port budgets | signoff | passed | signoff `electrical`, `clocks` |
| Port registers from the clock mean | within 30 ps | 23.8 ps at SS and 13.8 ps at FF (`core_clk`), 12.6 ps (`axil_clk`); chain ends within -18.4 to +7.7 ps at SS | `make check-targets`, `make chain-ends` |
| SRAM clock lead | about 60 ps at SS | 54.9 to 84.5 ps at SS, 34.2 to 51.1 ps at FF | `make check-targets` |
| Clock insertion and skew, `core_clk` | measured | 301.4 ps mean and 77.6 ps skew at SS | `make check-targets` |
| Utilization at floorplan | 53% | 52.95% | `make check-floorplan` |
| Core outline | 4:3, fixed at RTL freeze | 217.458 x 163.080 um, die 37,126 um2 (goal at most 37,126) | signoff `goals` |
| SLVT share | at most 35% | 5.5% | `make check-targets` |
| Static IR drop | at most 3% | VDD 2.26%, VSS 2.20% | signoff `ir` |
| Power | reported; at most 77.5 mW (goal) | 76.7 mW (goal at most 77.5 mW) | signoff `power`, `goals` |
| DRC, LVS, routing, antennas | signoff | passed (DRC on 79 of 391 windows) | signoff `drc`, `lvs`, `routing` |
| Equivalence, gate-level bench, crossings | signoff | passed | signoff `equiv`, `gatesim`, `crossings` |
| Scan shift through all eight chains | passes | passes, no SRAM enabled | `make scan-sim` |
| Line and branch coverage | 90% | 98.6% and 98.1% | signoff `coverage` |
| Mutants | signoff's draw | 29 of 30, control 18 of 20; the three survivors proved to change no port | signoff `mutants`, `make formal` |
| Faults of the project | each caught | 11 of 11 | signoff `faults` |
| Four-state check after reset | no control output unknown | none in 400 cycles | `make xcheck` |

## State

Closed: the specification and interface, the reference model and cases,
the full RTL at two lanes (frozen at d7df7ed), the testbench (12 runs pass
bit-exact), coverage, the mutant proofs, constraints for `func` and
`scan_shift`, and the flow from synthesis to GDS: scan flops and chains
ordered from the clock tree with bounded chain ends, the power grid, a
clock tree with one isolated branch for each SRAM, repair at global route,
detailed routing with fill, the ECO stage, the final views and the
hand-off views. The text views and the checksums that chip integration
reads are committed in `views/`, and sign-off compares them with the
rebuilt ones. ECO 1 is closed on top of it, with its patch, its own
configuration and its views in `views/eco1`, and ECO 2, the spare cells,
on top of ECO 1, with its configuration and its views in `views/eco2`. The pending list is empty for all three
configurations.

What is open or rests on estimates:

- The DRC deck ran on a sample of 79 of the die's 391 windows, as signoff
  draws it.
- The SRAM timing and power rest on the kit's typical-only views, so paths
  through the macros, the power and the IR drop are estimates.
- The base's ECO stage routes every net again rather than only the
  changed ones (`runs/eco-incremental.rst`), 32 minutes and 30 GB. ECO 1's
  stage routes only its changed nets, with one free site either side of
  each new cell, and the router stopped on no pin (`runs/eco1.rst`). The
  base's stage was left as it is, so that `make` rebuilds release 1.2.
- ECO 1's stage takes about 42 minutes, more than the base's ECO stage,
  because it routes twice: once for the change and once for the few hold
  buffers that the routed extraction asks for.
- The clock trunks keep their double spacing except where the router
  tapers it at cell pins (194 gaps, none on a ruled wire). A router that
  reads a routed database back reports those tapered stretches
  (`runs/ndr-spacing.rst`).
- The chain-end bound and the hold margins each rest on losses measured on
  one or two runs of the same tree.
- Until release 1.4, `make hold-buffers` read the functional constraints
  with the fast corner alone, before the parasitics, and so took another
  port reference register than sign-off: on ECO 1 it reported +5.9 ps
  where sign-off gives +9.5 ps. It now reads every corner and mode as
  sign-off does and agrees with it to 0.01 ps on the base and ECO 1
  (`runs/hold-buffers.rst`).
- ECO 2 built again on a second clean clone gave the sums of
  `views/eco2/SHA256SUMS` and byte-equal LEF and Liberty views, but its two
  constraint files list the SRAM derate lines in another order, which the
  writer takes from the session; the `rebuilt` check would fail on those
  files of such a build (`runs/eco2.rst`, section Rebuilds). No later
  metal-only change has been tried on ECO 2, so the tie cut and the
  `[frozen]` table with `base_layers` of the specification's section on
  later changes have not run.
- The 353 nets besides the tie nets that ECO 2's router moved were counted
  by sign-off but not sorted by cause.
- The spares serve small changes inside the present registers; a new
  register word or a counter of ECO 1's size stays an all-layer ECO
  (design review, S2 and S3). A spare flop that a later change uses is off
  the scan chains unless that change stitches it in.
- The seed-2 mutant draw is answered by a bench under `tests/mutants` and
  five proofs. Sign-off does not count an extra bench at a release, and
  `tb/` is locked, so by the main bench alone that draw still catches 24
  of 30. The `store_bank` proof assumes an issue order that is not itself
  proved (`runs/mutants-seed2.rst`).

## Use

The project needs the `signoff` command (the project's sign-off), ORFS in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus,
SBY with z3, KLayout and Python 3.

| Command | Work |
|---|---|
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | model self-test, generated cases up to date, the read-only check, four-state check, `signoff run --only lock,design,bench,coverage,mutants`, ECO 1's patched copy with `signoff run --only lock,design,bench` on the configurations of ECO 1 and ECO 2, the flow to detailed placement, CI gates, floorplan check, `signoff run --early` |
| `make signoff` | the flow from synthesis to GDS with the ECO stage, ECO 1 on top of it and ECO 2 on top of ECO 1, the hand-off views of all three, then `signoff run` on the three configurations side by side and the project's own checks on each (four-state simulation, scan shift simulation, floorplan check, target checks, check-unit loop, chain ends, hold-buffer targets, spare reach, proofs); it fails unless all pass and every verdict is SIGNOFF PASS |
| `make handoff` | GDS, LEF abstract, Liberty at SS and FF (one corner a session, from an SDC without a driving cell), netlist, SPEF and the SDC of each mode, in `build/handoff` |
| `make views`, `make checksums` | copy the text views and `SHA256SUMS` from `build/handoff` to `views/`; write the SHA-256 of the GDS, SPEF and netlist to `build/handoff/SHA256SUMS` |
| `make sim` | the bench under Verilator, every run |
| `make formal` | the SBY proofs of the three mutants that change no port (`FORMAL_TASK=bad` shows them failing) |
| `make xcheck` | the four-state simulation in Icarus (`make xcheck-bad` shows it failing) |
| `make scan-sim` | the scan shift simulation of the final netlist (`make scan-sim-bad` shows it failing) |
| `make check-targets` | SLVT share, clock insertion and skew, port-register skew and SRAM clock lead on the final database (`make check-targets-bad` shows it failing) |
| `make check-unit-loop` | the check units' running-state loop at SS (`make check-unit-loop-bad` shows it failing) |
| `make hold-buffers` | the worst hold at every corner and mode, read as sign-off reads it, then the hold buffers by the endpoint they serve; fails above 470 on scan inputs, 2,400 in all or `HOLD_CELL_LIMIT` standard cells (64,000; ECO 2's checks give 65,000); `make hold-buffers-bad` shows a missing or partial corner SPEF failing |
| `make hold-margins` | the loss of hold slack from each repair stage's parasitics to the routed extraction |
| `make chain-ends` | each chain's first and last flop against its clock's mean on the clock tree database, and, once routed, the change of every port register's offset and the bound that it gives |
| `make ndr-spacing` | gaps under the clock roots' and trunks' double spacing in the final database, by layer and neighbour; fails on any gap on a ruled wire |
| `make shift-wire`, `make unit-cells` | distance and routed wire of the shift hops; cells by unit |
| `make pictures` | the placed and routed pictures in `runs/pictures`, from the final DEF |
| `make check-read-only` | checks, views and pictures on build folders without layout and with stale keys, and `make -n` of flow targets, each tool replaced by a shim that records its call |
| `make place`, `make eco`, `make gds` | the flow to detailed placement, to the ECO stage, or to the final database and GDS, in `build/flow`; `SCAN_ORDER=place` keeps release 1.0's chain order, and `ECO_ROUTE=changed` tries routing only the changed nets (it fails, see `runs/eco-incremental.rst`) |
| `make cases` | regenerates `tests/cases` from the model |
| `make eco1-src`, `make eco1-synth` | the patched copy of ECO 1 in `build/eco1/src`, and its synthesis with the base's settings |
| `make eco1` | ECO 1 on the base's final database: patch, placement, clock, scan, routing of the changed nets, repair, routing again, final views and GDS, in `build/eco1` |
| `make eco1-bench`, `make eco1-function`, `make eco1-formal` | ECO 1's `lock,design,bench`, with coverage and mutants, and its proofs (`make eco1-formal-bad` shows them failing) |
| `make eco1-checks`, `make eco1-handoff`, `make eco1-views`, `make eco1-picture` | the project's own checks on ECO 1's database, its hand-off views in `build/eco1/handoff`, their copy to `views/eco1`, and its placement picture |
| `make mutant-formal`, `make eco1-mutant-formal` | the proofs of the seed-2 mutants that no port sees, on the base and on ECO 1's patched copy (the `-bad` targets show them failing) |
| `make eco2` | ECO 2 on ECO 1's final database: spare groups on the grid, tie nets routed, final views and GDS, in `build/eco2` |
| `make eco2-bench`, `make eco2-function`, `make eco2-derivation` | ECO 2's `lock,design,bench`, with coverage and mutants, and the figures that set the spares' reach |
| `make eco2-checks`, `make spare-reach`, `make eco2-handoff`, `make eco2-views`, `make eco2-picture` | the project's own checks on ECO 2's database, the spare reach alone, its hand-off views in `build/eco2/handoff`, their copy to `views/eco2`, and its placement picture |

`build/` is expected to be a link to a scratch folder; every result is
rebuilt from the committed files. A run from an empty folder through
`make signoff` takes about four and a half hours at 8 threads (detailed
routing and the ECO stages' routing on 12), and 31 GB of memory: about
100 minutes to the base's GDS, 45 for ECO 1 and its views, 30 for ECO 2
and its views, and the sign-off of all three. The stages are keyed
by the content of their scripts, their settings and `NUM_CORES`.

Only the flow targets build (`synth` to `gds`, `handoff`, `signoff`,
`early` and the place step of `make ci`). The checks, views and pictures
read the build as it is. Each fails, naming the file or the stage, when a
file that it reads is missing or older than a stage key, or when a key no
longer matches the committed scripts and settings. The thread count is
left out of that comparison, so a check can run with another `NUM_CORES`.
`make -n` starts no tool.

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
