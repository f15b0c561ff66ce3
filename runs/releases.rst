========
Releases
========

Carnedd-REC is released as a routed layout with its hand-off views. A
release is the commit that completes its records, one layout run from the
run table, and the verdicts of its release run, ``make signoff
SIGNOFF_ARGS=--release`` with the lock beside the checkout. Release 1.2 is
the signed-off base. Releases 1.3 and 1.4 are ECOs, each made on the
routed database of the release before it with a sign-off configuration of
its own, and their release run judges every configuration side by side.
Release 1.6 is a new layout of the frozen RTL with ECO 1's, ECO 3's and
ECO 4's patches, judged by its own configuration alone.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layout run
     - Verdict
     - Run record
   * - 1.6
     - the commit that adds this row
     - ``eco4-1403d36``
     - SIGNOFF PASS ``--release`` for ``carnedd_rec_eco4``
     - `ECO 4, the frame pairing mend in a new layout run <eco4.rst>`__
   * - 1.5 (not signed off)
     - the commit that adds this row
     - ``eco3-r15-4`` on ``eco2-r13-2``'s rebuild
     - not signed off: ``lvs``, ``routing``, ``parasitics`` and
       ``frozen`` fail on ``carnedd_rec_eco3``
     - `ECO 3, a metal-only change on ECO 2's spare cells <eco3.rst>`__
   * - 1.4
     - a35906b
     - ``eco2-r13-2``
     - SIGNOFF PASS ``--release`` for ``carnedd_rec``, ``carnedd_rec_eco1``
       and ``carnedd_rec_eco2``
     - `ECO 2, spare cells on ECO 1's layout <eco2.rst>`__
   * - 1.3
     - b3bca8e
     - ``eco1-5d376f1`` on ``route-dc0d165``
     - SIGNOFF PASS ``--release`` for ``carnedd_rec`` and
       ``carnedd_rec_eco1``
     - `ECO 1 on the routed database of 1.2 <eco1.rst>`__
   * - 1.2
     - a7e931b
     - ``route-299b8dc``
     - SIGNOFF PASS ``--release`` for ``carnedd_rec``
     - `Release 1.2 <release-1.2.rst>`__
   * - 1.1
     - 0c8743b
     - ``route-aaf8137``
     - SIGNOFF FAIL ``carnedd_rec`` (not signed off)
     - `Release 1.1 <release-1.1.rst>`__
   * - 1.0
     - 99db099
     - ``route-126d9fc``
     - SIGNOFF PASS ``--release`` for ``carnedd_rec``
     - `Release 1.0 <release-1.0.rst>`__

Release 1.6
===========

Release 1.6 is ECO 4: a frame of one beat no longer lets the next frame
start before frame control has seen it, so the frame pairing, the enable
rule and the syndrome memory hold after such frames, and FRAME_CYCLES of
the first key frame after a core reset counts from that frame's own first
quadrature beat (specification, section ECO 4). It also carries ECO 1's
slice failure counters and ECO 3's refused SLICE writes, which release 1.5
did not bring to sign-off, and ID reads version 3. The layout is run
``eco4-1403d36``, a new run of the whole flow on the patched copy with the
base's floorplan and scripts. It holds no spare cells (run record `ECO 4,
the frame pairing mend in a new layout run <eco4.rst>`__).

.. figure:: pictures/eco4/placement.png

   The placement of ECO 4 (run ``eco4-1403d36``) by unit.

The release clone ``r16`` rebuilt the layout from an empty folder to the
sums of ``views/eco4/SHA256SUMS``, with every committed text view byte for
byte (run record ECO 4, Rebuild from an empty folder). The record run,
``signoff run --record`` for ``carnedd_rec_eco4`` on commit cb6a387 with
the views committed, ended with::

    SIGNOFF PASS carnedd_rec_eco4: 30 passed; not applicable: frozen, antenna, levels, record

The release run, ``make signoff JOBS=5 NUM_CORES=8 SIGNOFF_ARGS=--release``
started on commit e830215 with the lock beside the checkout, built nothing
new and ended with::

    SIGNOFF PASS carnedd_rec_eco4: 31 passed; not applicable: frozen, antenna, levels

Every one of the project's own checks passed in the same command (``make
eco4-checks``, with the proofs and the mutant proofs), which ended without
an error after 107 minutes. Chip integration takes every view of release 1.6 again
except the LEF abstract, which is byte-equal to release 1.4's
(``views/eco4``, integration notes, section ECO 4 (release 1.6)).

Open at release 1.6
-------------------

* The layout holds no spare cells.
* The frame pairing check is bounded to 32 steps, and the mend was
  simulated at two lanes only.
* The DRC deck ran on 79 of the 391 windows, and the SRAM views are
  typical only, as in every release.

Release 1.5 (not signed off)
============================

Release 1.5 is ECO 3 on release 1.4: SLICE writes with an iteration limit
of 0 or a layer count outside 2 to 64 are refused with SLVERR, STATUS bit
3 reports the refusal, and the ID reads version 3 (specification, section
ECO 3). It is made from 29 of ECO 2's spares with no cell added, moved or
resized, and its wiring is limited to V1 to M4 by a scratch session in
which every other net is special. The release clone ``r15`` built the
base, ECO 1 and ECO 2 from an empty folder to their committed sums, and
then ECO 3. ECO 3's record run passed equivalence and timing, but LVS
found 5 shorts and 23 open nets in the new wiring, and the frozen item
``layer/M1`` cannot hold, so release 1.5 is not signed off and its misses
stand on the pending list. No full ``make signoff`` ran.

Release 1.4
===========

Release 1.4 is ECO 2 on release 1.3: 69 groups of spare cells, 1,035
spares and 138 tie cells, placed in free sites of ECO 1's routed database
so that a later change can be made in the metal layers alone. It changes
no function. The groups sit on a 20 um checkerboard over the standard-cell
rows, weighted to the register slave, the control, the key output and the
sequencer, so that every cell lies within 28 um of a complete group
(specification, section ECO 2). The stage routes only the tie nets and
makes no timing repair. The ECO has its own sign-off configuration,
``signoff/carnedd_rec_eco2.toml``, whose ``[frozen]`` table keeps ports,
pins, pin order, outline, placement, clock tree, netlist and logic against
ECO 1's final database (run record `ECO 2, spare cells on ECO 1's layout
<eco2.rst>`__).

.. figure:: pictures/eco2.png

   The placement of ECO 2 (run ``eco2-r13-2``), with the spare groups in
   black.

Release 1.4 is commit a35906b, which completes its records. Its layout is
run ``eco2-r13-2``, ECO 2 made by ``make eco2`` on the clean-clone build of
release 1.3 (base ``route-dc0d165``, ECO 1 ``eco1-5d376f1``) and copied
into that build folder. A second clean clone of commit 8acbf8b, built from
an empty folder, gave the sums of ``views/SHA256SUMS`` and every committed
base view byte for byte, and ECO 1 built on it gave the sums of
``views/eco1/SHA256SUMS`` and every committed ECO 1 view byte for byte.
ECO 2 built on that at a35906b gave the sums of ``views/eco2/SHA256SUMS``
(run record ECO 2, section Rebuilds).

The record run, ``signoff run --record`` for ``carnedd_rec_eco2`` on commit
ffc314b with the views committed, ended with::

    SIGNOFF PASS carnedd_rec_eco2: 31 passed; not applicable: antenna, levels, record

The release run, ``make signoff JOBS=5 SIGNOFF_ARGS=--release`` on commit
a35906b with the lock beside the checkout, built nothing new and ended
with::

    SIGNOFF PASS carnedd_rec: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS carnedd_rec_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS carnedd_rec_eco2: 32 passed; not applicable: antenna, levels

Every one of the project's own checks passed on all three databases in the
same command (``make eco1-checks``, ``make eco2-checks`` with the spare
reach, and the proofs), which exited with 0 after 97 minutes. Chip
integration takes every view of release 1.4 again except the LEF abstract,
which is byte-equal to release 1.3's (``views/eco2``, integration notes,
section ECO 2 (release 1.4)).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ECO 2 (``eco2-r13-2``)
     - Target
   * - Verdict
     - PASS (``carnedd_rec``, ``carnedd_rec_eco1``)
     - SIGNOFF PASS ``--release`` for all three, own checks pass on each,
       pending lists empty
     - SIGNOFF PASS ``--release`` for all three, own checks pass on each,
       pending lists empty
   * - Rebuilt sums, base and ECO 1
     - ``views/SHA256SUMS``, ``views/eco1/SHA256SUMS``
     - equal, base and ECO 1, from a second clean clone of 8acbf8b, every
       committed view byte-equal
     - equal
   * - ``[frozen]`` keep
     - ports, pins, pin order, outline, placement, clock tree
     - those and netlist and logic pass, ``except`` names only the spares
       and ties (1,173 netlist, 138 clock-tree and 138 logic changes)
     - those, and ``netlist`` and ``logic``
   * - ``cells_added``
     - 432
     - 1,173 (1,035 spares, 138 ties)
     - at most 1,300
   * - ``cells_resized``, ``cells_moved``, ``cells_removed``
     - 0, 0, 4
     - 0, 0, 0 (1,211 fill and decap cells replaced, not counted)
     - 0, 0, fill and decap only
   * - ``nets_rerouted``
     - 813
     - 491 (138 tie nets)
     - at most 1,500
   * - Spare reach
     - none
     - every start cell within 26.08 um of a complete group, against a
       reach of 28 um
     - within the specification's reach, at most 40 um
   * - Setup at SS, ``func``
     - +15.6 ps
     - +15.6 ps
     - at least +10 ps
   * - Hold, every corner and mode
     - +9.5 ps (FF)
     - +9.5 ps (FF), +17.2 ps (TT), +30.2 ps (SS)
     - at least +6 ps
   * - Own hold reading against sign-off
     - +5.9 against +9.5 ps
     - +9.54 against +9.541 ps
     - within 0.5 ps
   * - Port registers from the clock mean, SS and FF
     - 23.4 / 13.4 ps
     - 23.4 / 13.4 ps (``core_clk``), 12.0 ps (``axil_clk``)
     - at most 30 ps
   * - Standard cells without fill, decap and taps
     - 63,463
     - 64,636
     - at most 65,000
   * - ``power_mw``
     - 76.8
     - 76.8 (76.84 in the sign-off report)
     - at most 77.5
   * - Static IR drop
     - 2.26%
     - 2.26%
     - at most 3%
   * - Frame cycles, write-back
     - 20,196 / 14
     - 20,196 / 14
     - unchanged
   * - Check-unit loop at SS
     - +310.2 ps
     - +310.2 ps, no exception
     - closed in one cycle, no exception
   * - Mutants, seed-2 draw
     - 24 of 30
     - 27 of 30 caught with the extra bench, 1 set aside, 3 proved
       invisible
     - 30 of 30 killed or proved invisible

Open at release 1.4
-------------------

* The DRC deck ran on a sample of 79 of the die's 391 windows, as signoff
  draws it.
* The SRAM timing and power rest on the kit's typical-only views, so paths
  through the macros, the power and the IR drop are estimates.
* The base's ECO stage routes every net again rather than only the changed
  ones (run record `ECO stage routing only the changed nets
  <eco-incremental.rst>`__), 32 minutes and 30 GB. ECO 1's stage routes
  only its changed nets, with one free site either side of each new cell,
  and the router stopped on no pin. The base's stage was left as it is, so
  that ``make`` rebuilds release 1.2.
* ECO 1's stage takes about 42 minutes, more than the base's ECO stage,
  because it routes twice: once for the change and once for the few hold
  buffers that the routed extraction asks for.
* The clock trunks keep their double spacing except where the router
  tapers it at cell pins (194 gaps, none on a ruled wire). A router that
  reads a routed database back reports those tapered stretches (run record
  `Clock spacing rule at read-back <ndr-spacing.rst>`__).
* The chain-end bound and the hold margins each rest on losses measured on
  one or two runs of the same tree.
* ECO 2 built again on a second clean clone gave the sums of
  ``views/eco2/SHA256SUMS`` and byte-equal LEF and Liberty views, but its
  two constraint files list the SRAM derate lines in another order, which
  the writer takes from the session. The ``rebuilt`` check would fail on
  those files of such a build (run record ECO 2, section Rebuilds).
* The release run judged an ECO 2 folder that had been made from the
  development checkout and copied into the clean-clone build, with its
  files' dates set in stage order (run record ECO 2, section Record and
  release runs).
* No later metal-only change has been tried on ECO 2, so the tie cut and
  the ``[frozen]`` table with ``base_layers`` of the specification's
  section on later changes have not run.
* The 353 nets besides the tie nets that ECO 2's router moved were counted
  by sign-off but not sorted by cause.
* The spares serve small changes inside the present registers. A new
  register word or a counter of ECO 1's size stays an all-layer ECO
  (design review, S2 and S3). A spare flop that a later change uses is off
  the scan chains unless that change stitches it in.
* The seed-2 mutant draw is answered by a bench under ``tests/mutants``
  and five proofs. Sign-off does not count an extra bench at a release,
  and ``tb/`` is locked, so by the main bench alone that draw still catches
  24 of 30. The ``store_bank`` proof assumes an issue order that is not
  itself proved (run record `Mutant draw with seed 2 on ECO 1
  <mutants-seed2.rst>`__).

Release 1.3
===========

Release 1.3 is ECO 1 on release 1.2: four slice failure counters, read at
0x024 and 0x028, and version 2 in ID (interface description, section
Registers). It is made as an ECO on the routed database of release 1.2 by
the scripts in ``eco/``, and release 1.2 stays the signed-off base. The
RTL, bench and script changes are the patch ``eco/eco1.patch``, which
``make eco1-src`` applies to a copy, and the ECO has its own sign-off
configuration, ``signoff/carnedd_rec_eco1.toml``, with a ``[frozen]``
table (specification, section ECO 1, and run record `ECO 1 on the routed
database of 1.2 <eco1.rst>`__).

.. figure:: pictures/eco1.png

   The placement of ECO 1 (run ``eco1-5d376f1``), with its cells in black
   beside the key output and the register slave, south of the centre.

Release 1.3 is commit b3bca8e, which completes its records. Its layout is
run ``eco1-5d376f1``, ECO 1 on run ``route-dc0d165``, which is release 1.2
built once more from an empty build folder on a clean clone. That rebuild
gave the GDS, SPEF and netlist sums of ``views/SHA256SUMS`` and every
committed view byte for byte.

``signoff run --record`` ran for each configuration in a run of its own.
ECO 1's ran on run ``eco1-b316881``, whose routed database run
``eco1-5d376f1`` then repaired at two input paths::

    SIGNOFF PASS carnedd_rec: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS carnedd_rec_eco1: 31 passed; not applicable: antenna, levels, record

The release run, ``make signoff JOBS=7 SIGNOFF_ARGS=--release`` on commit
b3bca8e with the lock beside the checkout, built nothing new and ended
with::

    SIGNOFF PASS carnedd_rec: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS carnedd_rec_eco1: 32 passed; not applicable: antenna, levels

Every one of the project's own checks passed on both databases (``make
eco1-checks`` and ``make eco1-formal`` on ECO 1), in 66 minutes. Chip
integration takes every view of release 1.3 again except the LEF abstract,
which is byte-equal to release 1.2's (``views/eco1``, integration notes,
section ECO 1 (release 1.3)).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO 1
     - Target
   * - Verdict
     - PASS (``carnedd_rec``)
     - SIGNOFF PASS ``--release`` for both configurations, pending list
       empty
     - SIGNOFF PASS ``--release`` for both, own checks pass on both,
       pending lists empty
   * - Rebuilt base sums
     - ``views/SHA256SUMS``
     - equal (``route-dc0d165``)
     - equal
   * - ``[frozen]`` keep
     - not applicable
     - ports, pins, pin order, outline, placement, clock tree pass,
       ``except`` holds the 64 new flops (clock tree) and the 4 swept gates
       (placement)
     - ports, pins, pin order, outline, placement, clock tree, ``except``
       only the ECO's own cells and the gates that it replaces
   * - ``cells_added``
     - not applicable
     - 432 (4 removed, none resized or moved)
     - at most 1,000
   * - ``nets_rerouted``
     - every net
     - 813
     - at most 2,000
   * - ECO stage run time
     - 1,940 s
     - about 2,620 s (placement 190, routing 1,147, repair 284, routing
       again 954, views 45)
     - reported
   * - Setup at SS, ``func``
     - +15.7 ps
     - +15.6 ps
     - at least +10 ps
   * - Hold, every corner and mode
     - +7.6 ps (FF)
     - +9.5 ps (FF), +17.2 ps (TT), +29.8 ps (SS)
     - at least +6 ps
   * - Port registers from the clock mean, SS and FF
     - 23.8 / 13.8 ps
     - 23.4 / 13.4 ps (``core_clk``), 12.0 ps (``axil_clk``)
     - at most 30 ps
   * - Standard cells without fill, decap and taps
     - 63,035
     - 63,463
     - at most 65,000
   * - ``power_mw``
     - 76.7
     - 76.8
     - at most 77.5
   * - Static IR drop
     - 2.26% / 2.20%
     - 2.26% (worst rail)
     - at most 3%
   * - Frame cycles, write-back
     - 20,196 / 14
     - 20,196 / 14
     - unchanged
   * - Check-unit loop at SS
     - +310.2 ps
     - +310.2 ps worst (unit 28), no exception
       (``check-unit-loop-eco1.txt``)
     - closed in one cycle, no exception
   * - Coverage, lines and branches
     - 98.6% / 98.1%
     - 98.6% / 98.1% on the patched design
     - at least 90%
   * - Mutants
     - 29 of 30, control 18 of 20
     - 29 of 30, control 18 of 20 on the patched design
     - signoff's draw
   * - Scan chains
     - 7 x 1,392 to 1,393, 621
     - four of 1,402, three of 1,401, 621, shift simulation passes
     - balanced within one flop
   * - DRC, LVS, routing
     - passed
     - passed (DRC on 79 of 391 windows)
     - signoff

Open at release 1.3
-------------------

* ``make hold-buffers`` read the functional constraints with the fast
  corner alone, before the parasitics, and so took another port reference
  register than sign-off. On ECO 1 it reported +5.9 ps where sign-off gives
  +9.5 ps, and the two readings were not reconciled in release 1.3. Release
  1.4 reads every corner and mode as sign-off does (run record `Hold
  buffers by cause <hold-buffers.rst>`__, section Hold at every corner and
  mode).
* An extra mutant draw with seed 2, outside sign-off, caught 24 of 30 on
  the patched design, under the bar of 26, and no test was added for it
  then (verification plan, section ECO 1).
* The chain-end bound was not derived again for ECO 1. Its ends are the
  base's, and ``make chain-ends`` found them within -16.8 to +7.5 ps at SS
  routed.
* ECO 1's stage routes twice and takes about 42 minutes. The base's ECO
  stage routes every net again.
* The DRC sample, the SRAM estimates, the clock trunks' tapered spacing and
  the measured basis of the chain-end bound and the hold margins stood as
  at release 1.2.

Release 1.2
===========

Release 1.2 is commit a7e931b, which completes its records. Its layout is
run ``route-299b8dc``, built once from an empty build folder on a clean
clone, on the frozen RTL, from synthesis to GDS with the scripts of commit
299b8dc. The stages ran with ``SCAN_END_BOUND=14`` and hold margins of 7,
7 and 11 ps, which later commits made the defaults, so the stage keys
equal those of the release commit (run record `Release 1.2
<release-1.2.rst>`__).

.. figure:: pictures/placement.png

   The placement of run ``route-299b8dc`` by unit, with the nine SRAMs
   named: message memories on the west edge, posterior banks on the east,
   quadrature and syndrome buffers on the north, decision and base-matrix
   memories on the south. The routed view is ``pictures/routed.png``.

``signoff run --record`` on commit f5e6610 (views committed) ended, in
31 min, with::

    SIGNOFF PASS carnedd_rec: 30 passed; not applicable: frozen, antenna, levels, record

The release run, ``make signoff JOBS=12 SIGNOFF_ARGS=--release`` on commit
ef7e5e4 with the lock beside the checkout, ended with the line below, and
every one of the project's own checks passed::

    SIGNOFF PASS carnedd_rec: 31 passed; not applicable: frozen, antenna, levels

Against release 1.1, the clock tree stage puts at each end of every scan
chain a flop whose clock arrives within 14 ps of its clock's mean at SS and
FF (specification, section Scan), and the three hold margins come from
release 1.1's own losses (specification, section Hold margins).
``views/SHA256SUMS`` names the GDS, SPEF and netlist of ``route-299b8dc``.

Targets and results
-------------------

Figures come from run ``route-299b8dc`` and its sign-off report, unless
another run is named.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Frame cycles, densest code, 10 iterations, early stop off
     - at most 31,000 + 8,192 / lanes = 35,096
     - 20,196 for the first frame after reset (262 cycles of loading
       included), 19,934 for each sustained frame
     - signoff ``bench``, bench ``workload`` (``bench_frame_cycles``)
   * - Frame cycles, adversarial and dual-diagonal orders
     - at most 35,096
     - 29,780 and 29,596 (first frames, sustained frames 29,518 and
       29,334)
     - bench ``r1`` and the model, commit d7df7ed
   * - Write-back distance
     - at most 15
     - 14
     - signoff ``bench``, bench ``workload`` (``bench_writeback_cycles``)
   * - Check-unit loop at SS, no exception
     - closed in one cycle
     - +310.2 ps worst (unit 28), +310.2 to +404.4 ps over the 32 units, no
       exception on any
     - ``make check-unit-loop``
   * - ``DEMAP_LANES``
     - 2 to 8, nearest 50,000 cells
     - 2
     - run record `First synthesis: cell count and lane count
       <synthesis-cell-count.rst>`__
   * - Standard cells
     - about 50,000, planned size corrected to about 61,000 synthesized and
       68,000 routed (specification, section Planned size)
     - 60,926 synthesized, 63,035 routed without fill, decap and taps
     - signoff ``size``, ``make hold-buffers``
   * - Clock
     - 1.0 GHz (``core_clk``), 500 MHz (``axil_clk``)
     - setup +15.7 ps at SS in ``func``, +5.83 ns in ``scan_shift``
     - signoff ``slack``
   * - Hold, every corner and mode
     - met, with at least 6 ps kept for flat chip timing
     - +7.6 ps at FF, +17.5 ps at TT, +30.1 ps at SS, in both modes
     - signoff ``slack``
   * - Slew, capacitance, clock checks, port budgets
     - signoff
     - passed
     - signoff ``electrical``, ``clocks``
   * - Port registers from the clock mean
     - within 30 ps
     - 23.8 ps at SS and 13.8 ps at FF (``core_clk``), 12.6 ps
       (``axil_clk``), chain ends within -18.4 to +7.7 ps at SS
     - ``make check-targets``, ``make chain-ends``
   * - SRAM clock lead
     - about 60 ps at SS
     - 54.9 to 84.5 ps at SS, 34.2 to 51.1 ps at FF
     - ``make check-targets``
   * - Clock insertion and skew, ``core_clk``
     - measured
     - 301.4 ps mean and 77.6 ps skew at SS
     - ``make check-targets``
   * - Utilization at floorplan
     - 53%
     - 52.95%
     - ``make check-floorplan``
   * - Core outline
     - 4:3, fixed at RTL freeze
     - 217.458 x 163.080 um, die 37,126 um2 (goal at most 37,126)
     - signoff ``goals``
   * - SLVT share
     - at most 35%
     - 5.5%
     - ``make check-targets``
   * - Static IR drop
     - at most 3%
     - VDD 2.26%, VSS 2.20%
     - signoff ``ir``
   * - Power
     - reported, at most 77.5 mW (goal)
     - 76.7 mW (goal at most 77.5 mW)
     - signoff ``power``, ``goals``
   * - DRC, LVS, routing, antennas
     - signoff
     - passed (DRC on 79 of 391 windows)
     - signoff ``drc``, ``lvs``, ``routing``
   * - Equivalence, gate-level bench, crossings
     - signoff
     - passed
     - signoff ``equiv``, ``gatesim``, ``crossings``
   * - Scan shift through all eight chains
     - passes
     - passes, no SRAM enabled
     - ``make scan-sim``
   * - Line and branch coverage
     - 90%
     - 98.6% and 98.1%
     - signoff ``coverage``
   * - Mutants
     - signoff's draw
     - 29 of 30, control 18 of 20, the three survivors proved to change no
       port
     - signoff ``mutants``, ``make formal``
   * - Faults of the project
     - each caught
     - 11 of 11
     - signoff ``faults``
   * - Four-state check after reset
     - no control output unknown
     - none in 400 cycles
     - ``make xcheck``

Hold buffer recovery
--------------------

Releases 1.0, 1.1 and 1.2, from ``make hold-buffers`` at FF, ``make
shift-wire`` and the sign-off report of each run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``route-126d9fc``)
     - 1.1 (``route-aaf8137``)
     - 1.2 (``route-299b8dc``)
     - Target of 1.2
   * - Hold buffers on scan inputs
     - 4,704
     - 168
     - 144
     - at most 470
   * - Hold buffers on port registers
     - 928
     - 862
     - 872
     -
   * - Hold buffers on crossings
     - 317
     - 289
     - 270
     -
   * - Hold buffers on SRAM inputs
     - 233
     - 173
     - 112
     -
   * - Other hold buffers
     - 313
     - 137
     - 139
     -
   * - All hold buffers (clock tree, global route, ECO)
     - 6,495 (3,209, 9, 3,277)
     - 1,629 (1,278, 242, 109)
     - 1,537 (987, 34, 516)
     - at most 2,400
   * - Hold margins (clock tree, global route, ECO)
     - 10, 5, 15 ps
     - 10, 12, 10 ps
     - 7, 7, 11 ps
     -
   * - Standard cells without fill, decap and taps
     - 67,987
     - 63,130
     - 63,035
     - at most 64,000
   * - Cell area
     - 9,334 um2
     - 8,981 um2
     - 8,974 um2
     -
   * - Power (TT, workload activity)
     - 77.5 mW
     - 76.7 mW
     - 76.7 mW
     - at most 77.5 mW
   * - Port registers from the clock mean, SS
     - 25.3 ps
     - 42.0 ps
     - 23.8 ps
     - at most 30 ps
   * - Shift hops, sum of QN to SI distances
     - 29,747 um
     - 25,053 um
     - 25,042 um
     -
   * - Routed wire of nets that only shift
     - 4,683 um
     - 985 um
     - 689 um
     -
   * - Routed wire of QN nets that also feed logic
     - 74,997 um
     - 72,743 um
     - 73,294 um
     -
   * - All routed wire
     - 474,744 um
     - 468,979 um
     - 469,421 um
     -
   * - Setup at SS, ``func``
     - +17.5 ps
     - +31.4 ps
     - +15.7 ps
     - at least +10 ps
   * - Hold, worst corner and mode
     - +9.1 ps (FF)
     - +8.7 ps (FF)
     - +7.6 ps (FF)
     - at least +6 ps
   * - ECO stage run time
     - 2,110 s
     - 2,038 s
     - 1,940 s
     -

With the lower margins the clock tree and global route stages add 493
fewer buffers and the ECO stage 407 more, since it now repairs the
endpoints that the earlier stages leave between 7 and 11 ps (run record
`Hold margins against the routed extraction <hold-margins.rst>`__). Setup
at SS fell from +31.4 to +15.7 ps, on a register path inside the demapper
(``u_demapper.lane_step[1]`` to a lane 1 stage 1 register). It stays above
the 10 ps target. The cause, traced later on both databases, is the global
route estimate of one 78-load buffer net, which in release 1.1 made the
stage's repair move the launch flop and that buffer to SLVT and in release
1.2 did not (run record `Setup at SS from release 1.1 to 1.2
<setup-trace.rst>`__).

Open at release 1.2
-------------------

* The setup loss from release 1.1 was not traced for the release. It was
  traced later, as above.
* The DRC deck ran on 79 of the 391 windows that signoff draws.
* The SRAM timing and power rest on the kit's typical-only views, so paths
  through the macros, the power and the IR drop are estimates.
* The ECO stage routes every net again, since routing only the changed
  nets failed (run record `ECO stage routing only the changed nets
  <eco-incremental.rst>`__).
* The clock trunks' double spacing is tapered at cell pins in 194 gaps,
  none on a ruled wire (run record `Clock spacing rule at read-back
  <ndr-spacing.rst>`__).
* The chain-end bound and the hold margins rest on losses measured on one
  or two runs of the same tree (run records `Chain ends at the clock tree
  <chain-ends.rst>`__ and `Hold margins against the routed extraction
  <hold-margins.rst>`__).

Release 1.1
===========

Release 1.1 is commit 0c8743b, with layout run ``route-aaf8137``. **It is
not signed off.** The walk from the clock tree made two registers,
``u_decoder.stage_column[13][5]`` and ``[10][5]``, the last flops of chains
5 and 6. They drive ``scan_out[5]`` and ``scan_out[6]``, so they count as
port registers, and their clocks arrive 42.0 ps after the ``core_clk``
mean at SS against the specification's 30 ps. ``make check-targets``
failed on them, and sign-off's ``faults`` could not judge the fault planted
in that check. Its release run ended with::

    SIGNOFF FAIL carnedd_rec (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

Release 1.1 recovers most of release 1.0's hold buffers on the frozen RTL,
with the chains ordered from the clock tree and the hold margins derived
from the measured loss to the routed extraction (section Hold buffer
recovery above, and run record `Release 1.1 <release-1.1.rst>`__).
Release 1.2 replaces it.

Open at release 1.1
-------------------

* The two chain-end registers above miss the port-register bound, and both
  rows stood in ``signoff/pending``. A fix needed the clock tree stage
  again and every later stage, which release 1.2 made.

Release 1.0
===========

Release 1.0 is commit 99db099, with layout run ``route-126d9fc``. Its
release run on c7c4c54 ended with the line below, and the project's own
checks passed in the same command (run record `Release 1.0
<release-1.0.rst>`__)::

    SIGNOFF PASS carnedd_rec: 31 passed; not applicable: frozen, antenna, levels

Open at release 1.0
-------------------

* The layout carried 6,495 hold buffers, 4,704 of them on scan inputs,
  which releases 1.1 and 1.2 recovered (section Hold buffer recovery).
* The DRC deck ran on 79 of the 391 windows that signoff draws.
