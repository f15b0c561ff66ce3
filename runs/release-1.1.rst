===========
Release 1.1
===========

Release 1.1 is the layout of run ``route-aaf8137`` with the views committed
from it, and commit 0c8743b, which completes this record. It recovers the hold buffers of release 1.0 on the frozen RTL
(d7df7ed): the chains are ordered from the clock tree (``runs/scan-order.rst``)
and the hold margins are derived from the measured loss to the routed
extraction (``runs/hold-margins.rst``). It is not signed off, because two
chain-end registers miss the port-register bound (below).

Build
=====

``route-aaf8137`` was built in a clean clone with an empty build folder.
Synthesis through detailed routing ran on commit c6d9b37, and the clone was
then moved to aaf8137, whose only change to a stage is the ECO stage's
margin (15 to 10 ps) and its ``ECO_ROUTE`` key. The stages are keyed by the
content of their inputs, so ``make`` ran the ECO, final and GDS stages and
the hand-off views on aaf8137 and kept the rest.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock tree
     - 313 s
     - 1,278 hold buffers (10 ps), chains ordered from the tree
   * - global route
     - 375 s
     - 242 hold buffers (12 ps), setup +9.9 ps at SS, no overflow
   * - detailed route
     - 1,929 s
     - 0 violations
   * - ECO
     - 2,038 s
     - 109 hold buffers (10 ps), every net routed again
   * - final
     - 60 s
     -

Global placement took 653 s against 385 s in release 1.0 because other
runs shared the machine. The ECO stage's own extraction read::

    before fast setup_ps 72.4 hold_ps 5.7 scan_en_free_hold_ps 5.7
    hold_round 1 endpoints 107
    hold_round 2 endpoints 2
    after slow setup_ps 31.4 hold_ps 30.8 scan_en_free_hold_ps 30.8
    after fast setup_ps 72.6 hold_ps 8.7 scan_en_free_hold_ps 8.7
    after typ setup_ps 58.6 hold_ps 16.8 scan_en_free_hold_ps 16.8

Sign-off runs
=============

The first ``make signoff`` on aaf8137 was stopped once it had written the
hand-off views, which were committed as a4124c3. ``make signoff
SIGNOFF_ARGS="--release --record"`` then stopped at once with ``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run
of your own``. The record was therefore written by ``signoff run
signoff/carnedd_rec.toml -j 12 --record`` on a4124c3, in 26 min 12 s with a
peak of 9.4 GB::

    SIGNOFF FAIL carnedd_rec (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

``lock`` and ``rebuilt`` passed (6 of 6: the LEF, both Liberty views, both
SDC files and ``SHA256SUMS`` equal to the built ones). ``faults`` failed on
one item::

    targets_slvt_share error the command fails without the fault: make: *** [flow/targets.mk:11: check-targets] Error 1

The clean copy's ``make check-targets`` failed on two registers::

    FAIL port_register_skew/core_clk/slow 42.0 ps worst of 765 registers (-25.2 to +42.0): 2 beyond 30 ps; u_decoder.stage_column[13][5]$_DFF_P_/CLK +41.8 ps; u_decoder.stage_column[10][5]$_DFF_P_/CLK +42.0 ps
    FAIL port_register_skew/core_clk/fast 34.9 ps worst of 765 registers (-13.4 to +34.9): 2 beyond 30 ps; u_decoder.stage_column[13][5]$_DFF_P_/CLK +34.7 ps; u_decoder.stage_column[10][5]$_DFF_P_/CLK +34.9 ps

Both registers are the last flops of chains 5 and 6 in
``scan_chains_cts.txt``, so their QN drives ``scan_out[5]`` and
``scan_out[6]`` and the check counts them as port registers. In the stitch
order of release 1.0 they were flops 934 and 981 of their chains. The
depth-first walk ends a chain on whatever leaf it reaches last and puts no
bound on that leaf's arrival. Both rows stand in ``signoff/pending``. A
fix needs the clock tree stage again and every later stage, which did not
fit before the release.

The release run, ``make signoff JOBS=12 SIGNOFF_ARGS=--release`` on commit
7befa08 (the record and the pending list added), ran in the same clone with
the lock beside it and the build of ``route-aaf8137``::

    SIGNOFF FAIL carnedd_rec (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels
    ERROR faults       10 of 11 items passed, 824 s
            error targets_slvt_share: the command fails without the fault: make[1]: *** [flow/targets.mk:11: check-targets] Error 1; ... [open: the fault's clean copy fails make check-targets on port_register_skew (row above), ...]
    PASS  record       18 of 18 items passed, 0 s

A release admits no open item, so the pending row counts as a failure.
``record`` found all 18 figures within 2% of ``runs/signoff.csv``. The
project's own checks followed in the same command, which exited with 2
after 38 min 16 s, with a peak of 10.0 GB::

    XCHECK PASS: no control output unknown in 400 cycles after reset
    SCAN SHIFT PASS
    PASS scan_chains
    check_targets: 2 failed
    check_unit_loop: 0 failed
    hold_buffers: 0 failed
    FORMAL PASS window_allowed
    FORMAL PASS decoder_abort
    FORMAL PASS decoder_idle_abort
    FORMAL PASS generate_position
    FORMAL PASS check_unit_slots
    FORMAL PASS decoder_slots

The floorplan check passed every item. The check-unit loop's worst slack
is +311.3 ps (unit 28), and the 32 units spread from +311.3 to +403.0 ps.
``check_targets`` failed on the two chain ends above and passed every
other item.

Two reports on the build, run alone before the release run::

    PASS hold_buffers_scan_inputs 168, at most 470
    PASS hold_buffers 1629, at most 2400
    PASS standard_cells 63130, at most 64000
    shift_hops 10360
    shift_hop_distance_um 25053.1
    shift_only_routed_um 985.4
    shared_routed_um 72743.4

Handling of the build
=====================

Two commands ran recipes in this build that were not meant to run. ``make
-n`` executes every recipe line that names ``$(MAKE)``, so ``make -n
views`` ran the synthesis recipe's first line, which empties the ORFS work
folder (``synth.v`` and ``synth.odb`` were not touched), and ``make -n
signoff`` ran a whole sign-off whose results were set aside. A ``make
hold-buffers NUM_CORES=1`` without ``-o`` rewrote every stage key with one
thread and had rerun the floorplan and macro placement stages when it was
stopped after 30 s. The keys were written back with eight threads and
checked line by line against what ``make`` computes, and the two databases
were given back their place in the order of modification times. No later
stage reads them, and every database from pin placement on is that of the
build.

Views and checksums
===================

``views/SHA256SUMS``, committed from the build and judged by ``rebuilt``:

.. code-block:: text

   1a2a2dbba3669491cc358ce9355a589a873d4c74c5aa40c57eb5d579b5c99c90  carnedd_rec.gds
   5ffb7aa85fde49f6162b6f055c397cb14f4957ef53ac2ca44374b3cfc3564080  carnedd_rec_slow.spef
   5ffb7aa85fde49f6162b6f055c397cb14f4957ef53ac2ca44374b3cfc3564080  carnedd_rec_fast.spef
   f2fe1d6199029f830d34f95aefa74496a594db30a4e7a0c7c03e5551ae3cc7b1  carnedd_rec.v

The GDS is streamed a second time with zero time stamps and the SPEF copies
have an empty ``*DATE`` line, so the same final database gives the same
sums. Two streams of the release 1.0 DEF gave equal sums, and two
extractions of its database equal SPEF sums after the copy.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, SS / TT / FF, ``func``
     - +17.5 / +59.2 / +73.9 ps
     - +31.4 / +58.6 / +72.6 ps
   * - Hold, SS / TT / FF, both modes
     - +31.3 / +16.8 / +9.1 ps
     - +27.9 / +16.8 / +8.7 ps
   * - Hold buffers (scan inputs)
     - 6,495 (4,704)
     - 1,629 (168)
   * - Standard cells without fill, decap and taps
     - 67,987
     - 63,130
   * - Power, TT workload
     - 77.5 mW
     - 76.7 mW, of which 48.2 mW in the macros
   * - IR drop, VDD / VSS
     - 2.26% / 2.20%
     - 2.26% / 2.20%
   * - Wire
     - 474,744 um, 682,813 vias
     - 468,979 um, 661,042 vias
   * - ``core_clk`` insertion and skew at SS
     - 300.1 ps, 73.4 ps
     - 301.2 ps, 79.9 ps
   * - Port registers from the clock mean, SS
     - 25.3 ps
     - 42.0 ps (two chain ends)
   * - DRC
     - 0 judged markers in 79 of 391 windows
     - 0 judged markers in 79 of 391 windows (26,678 in rules that stock
       blocks break too)
