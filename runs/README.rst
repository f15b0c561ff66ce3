====
Runs
====

Every run that decided something, with the commit of the RTL and scripts it
ran on. Timing is at the slow corner (SS) with the functional constraints,
5% derates and the clock uncertainty; before the clock tree the clocks are
ideal, so hold is not judged. Overflow is the global placer's routing
estimate before the clock tree and the global router's after it. Routed
runs give setup from the flow's extraction and hold from ``signoff``'s
worst corner. Area is standard cells plus macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``trial-4-lanes``
     - working copy before 21ca465
     - detailed placement
     - -59.9
     - -360.4
     - not judged
     - 409 tiles (0.34%), congestion 1.15
     - not run
     - 20,258
   * - ``place-2-lanes``
     - 1e008af
     - detailed placement
     - +0.5
     - 0.0
     - not judged
     - 407 tiles (0.36%), congestion 1.16
     - not run
     - 18,939
   * - ``ci-8ac479f``
     - 8ac479f
     - detailed placement
     - +0.6
     - 0.0
     - not judged
     - 345 tiles (0.30%), congestion 1.15
     - not run
     - 18,929
   * - ``cts-trial``
     - scripts of the commit that adds its record, on ``place-2-lanes``
     - global route
     - -12.3
     - -55.0
     - -40.9 (FF)
     - none
     - not run
     - about 19,900

   * - ``route-59787f9``
     - d7df7ed RTL, 59787f9 scripts
     - GDS and sign-off
     - +1.3
     - 0.0
     - -0.5 (FF)
     - none
     - 89 markers in 79 of 391 windows
     - 19,377
   * - ``route-7200915``
     - d7df7ed RTL, 7200915 scripts
     - GDS and sign-off
     - -9.8
     - -15.4
     - +3.6 (FF)
     - none
     - none in 79 of 391 windows
     - 19,532
   * - ``route-30cfe7b``
     - d7df7ed RTL, 30cfe7b scripts
     - GDS and sign-off
     - +10.4
     - 0.0
     - +2.4 (FF)
     - none
     - none in 79 of 391 windows
     - 19,535

   * - ``route-126d9fc``
     - d7df7ed RTL, 126d9fc scripts, one ``make signoff`` from a clean
       clone
     - GDS, ECO stage and sign-off
     - +17.5
     - 0.0
     - +9.1 (FF)
     - none
     - none in 79 of 391 windows
     - 19,572
   * - ``eco-30cfe7b``
     - ECO stage of 304ca81's first form on the database of ``route-30cfe7b``
     - ECO stage, then sign-off without the function and project groups
     - +19.6
     - 0.0
     - +7.5 (FF, a port path)
     - none
     - none in 79 of 391 windows
     - 19,562
   * - ``grt5-304ca81``
     - 304ca81 scripts with the ECO stage's first form, from the clock tree
       of the final scripts
     - ECO stage
     - +18.3
     - 0.0
     - +6.4 (FF, one-corner session)
     - none
     - not run
     - not measured
   * - ``scan-order-1``
     - chains ordered from the clock tree (99d05a8) on the placement of
       ``route-126d9fc``, global route at 5 ps, ECO stage of 99db099
     - final database, no sign-off
     - +31.6
     - 0.0
     - +12.2 (FF, ECO stage's extraction)
     - none
     - router 0, deck not run
     - not measured
   * - ``eco-changed-1``
     - ECO stage with ``ECO_ROUTE=changed``, wires destroyed after
       extraction, on the routed database of ``route-126d9fc``
     - ECO routing, killed for memory at 32.8 GB
     - not reached
     - not reached
     - not reached
     - none
     - 779,854 after the first batch
     - not measured
   * - ``eco-changed-2``
     - as ``eco-changed-1``, wires copied aside before extraction and put
       back
     - ECO routing, stopped on DRT-1231 in the third pass
     - not reached
     - not reached
     - not reached
     - none
     - 468 after the second pass
     - not measured
   * - ``route-aaf8137``
     - d7df7ed RTL, c6d9b37 scripts to detailed route and aaf8137 from the
       ECO stage, one clean build; release 1.1
     - GDS, ECO stage and sign-off
     - +31.4
     - 0.0
     - +8.7 (FF)
     - none
     - none in 79 of 391 windows
     - 19,220
   * - ``chain-end-2``
     - 299b8dc scripts with ``SCAN_END_BOUND=14`` and hold margins of 7, 7
       and 11 ps, on the placement of ``route-aaf8137``
     - global route; stopped in detailed routing once the clean build had
       reached the same point
     - +9.9 (global route)
     - 0.0
     - not judged
     - none
     - not run
     - not measured
   * - ``route-299b8dc``
     - d7df7ed RTL, 299b8dc scripts with the settings that ffafe7b made the
       defaults, one clean build; release 1.2
     - GDS, ECO stage and sign-off
     - +15.7
     - 0.0
     - +7.6 (FF)
     - none
     - none in 79 of 391 windows
     - 19,212
   * - ``grt-c6d9b37``
     - c6d9b37 scripts on the placement of ``route-299b8dc``; release 1.1
       built again to trace the setup loss
     - global route
     - +9.9 (global route)
     - 0.0
     - not judged
     - none
     - not run
     - not measured
   * - ``route-dc0d165``
     - dc0d165, one clean build with the default settings; the base of
       ECO 1
     - GDS and hand-off views, equal to those of ``route-299b8dc``
     - +15.7
     - 0.0
     - +7.6 (FF)
     - none
     - as ``route-299b8dc``
     - 19,212
   * - ``eco1-r12-1``
     - ECO scripts of the working copy before f1a033b, on the final database of
       ``route-299b8dc``, response register by override
     - ECO 1 routed once, no repair
     - +15.7 (flow)
     - 0.0
     - +5.8 (FF, flow)
     - none
     - not run
     - not measured
   * - ``eco1-r12-2``
     - f1a033b, response cone copied from the patched RTL
     - ECO 1 placed; equivalence passed
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - not measured
   * - ``eco1-c62457c``
     - c62457c ECO scripts on ``route-dc0d165``
     - ECO 1 to GDS and sign-off; slew misses on new nets
     - +15.6
     - 0.0
     - +9.5 (FF)
     - none
     - none in 79 of 391 windows
     - 19,270
   * - ``eco1-b316881``
     - b316881, with the resizer's repair of the new nets
     - ECO 1 to GDS, record run: SIGNOFF PASS ``carnedd_rec_eco1``
     - +15.6
     - 0.0
     - +9.5 (FF)
     - none
     - none in 79 of 391 windows
     - 19,271
   * - ``eco1-5d376f1``
     - 5d376f1 repair on the routed database of ``eco1-b316881``, port
       paths judged against both reference registers; release 1.3
     - ECO 1 to GDS, release run
     - +15.6
     - 0.0
     - +9.5 (FF)
     - none
     - none in 79 of 391 windows
     - 19,271
   * - ``eco2-r13-1``
     - 03962e6, ECO 2 on the clean-clone build of ``eco1-5d376f1``
     - ECO 2 routing; stopped at DRT-1231 on an untouched flop's scan input
     - not judged
     - not judged
     - not judged
     - none
     - not judged
     - not judged
   * - ``eco2-r13-2``
     - 03962e6 with the access list of ``eco2-r13-1``; release 1.4
     - ECO 2 to GDS, record and release runs
     - +15.6
     - 0.0
     - +9.5 (FF)
     - none
     - none in 79 of 391 windows
     - 19,418
   * - ``eco3-r15-4``
     - d99ef53 and 9336862 on ``r15``'s rebuild of ECO 2; release 1.5,
       not signed off
     - ECO 3 to GDS, record run
     - +15.6
     - 0.0
     - +9.5 (FF)
     - none
     - routing: 23 opens and 61 rule violations in the new wiring
     - 19,418
   * - ``eco4-1403d36``
     - 1403d36 (ECO 4's copy, RTL equal to the release's); release 1.6
     - new layout of ECO 4 to GDS, record and release runs
     - +22.7
     - 0.0
     - +7.45 (FF)
     - none
     - none in 79 of 391 windows
     - 19,299

Records
=======

* ``releases.rst``: every release from 1.0 to 1.6 with its commit, layout
  run, sign-off verdicts, figures and what stayed open.
* ``synthesis-cell-count.rst``: cell counts by unit at the first synthesis,
  and the choice of ``DEMAP_LANES``.
* ``placement.rst``: the placement runs, the counter paths that failed
  the first, the CI gates, and the clean-clone CI run.
* ``clock-tree-trial.rst``: the first clock tree and global route, with
  the SRAM lead and hold misses that remain.
* ``first-routed.rst``: the first run to GDS and its whole sign-off, with
  the slew, hold, IR drop and DRC misses and the fixes that followed.
* ``second-routed.rst``: the second run to GDS, with its setup and VSS
  drop misses.
* ``third-routed.rst``: the third run to GDS, on which every sign-off
  check passed, with thin hold and setup margins.
* ``fourth-routed.rst``: the run of release 1.0, one ``make signoff`` from
  a clean clone with the ECO stage.
* ``release-1.1.rst``: the build, record and release runs of
  ``route-aaf8137``, the open port-register miss, and the checksums.
* ``scan-order.rst``: the chains ordered from the clock tree, run
  ``scan-order-1``, and what the ECO stage's margin still cost there.
* ``hold-margins.rst``: the loss of hold slack from each stage's parasitics
  to the routed extraction, and the margins derived from it.
* ``chain-ends.rst``: the bound on each chain's first and last flop, its
  derivation from ``route-aaf8137``, and the chain ends of ``route-299b8dc``
  at the clock tree and routed.
* ``ndr-spacing.rst``: the clock trunks' double spacing, the router's
  tapering at pins, and the 102 markers at read-back.
* ``release-1.2.rst``: the build, record and release runs of
  ``route-299b8dc``, and the checksums.
* ``eco1.rst``: ECO 1 on the routed database of release 1.2: the rebuilt
  base, equivalence of the patch, routing only the changed nets, the
  electrical and hold repairs, and the record and release runs.
* ``eco2.rst``: ECO 2, the spare groups on ECO 1's layout: the placement
  trials that set the pitch, keep-out and reach, the two routing runs, and
  the sign-off and own-check figures.
* ``eco3.rst``: ECO 3, the metal-only change on ECO 2's spares, its
  attempts, sign-off and own checks.
* ``eco4.rst``: ECO 4, the frame pairing mend, its bench, and the new
  layout run with its sign-off and own checks.
* ``pictures/eco4/placement.png``, ``pictures/eco4/routed.png``: the
  placement by unit and the routed layout of ``eco4-1403d36``.
* ``pictures/eco3.png``: the placement of ``eco3-r15-4``.
* ``pictures/eco2.png``: the placement of ``eco2-r13-2`` with the spare
  groups marked.
* ``check-unit-loop-eco1.txt``: the check-unit loop at SS of ECO 1's
  database, from ``make eco1-checks``.
* ``pictures/eco1.png``: the placement of ``eco1-5d376f1`` with ECO 1's
  cells marked.
* ``setup-trace.rst``: the fall of setup at SS from release 1.1 to 1.2,
  traced to the global-route estimate of one buffer net and the Vt swaps
  that its repair made or left out, with run ``grt-c6d9b37``.
* ``eco-incremental.rst``: the second attempt at routing only the changed
  nets in the ECO stage, its cause and its failure.
* ``release-1.0.rst``: the release run on the committed views, with the
  checksums of the hand-off views.
* ``eco-stage.rst``: the ECO stage on the routed database, why it routes
  every net again, the port-reference offset and the global route trial.
* ``hold-buffers.rst``: the hold buffers of ``route-30cfe7b`` counted by
  the endpoint that they serve, and their causes, and the worst hold at
  every corner and mode of ``route-dc0d165`` and ``eco1-5d376f1`` read as
  sign-off reads it.
* ``eco1-rerouted-nets.rst``: the 813 nets that ECO 1 routed again, sorted
  into new, changed and neighbouring nets, and what that means for ECO 2.
* ``mutants-seed2.rst``: the seed-2 mutant draw on ECO 1, the bench and
  the proofs that answer its survivors.
* ``check-unit-loop.txt``: the check-unit loop at SS of ``route-299b8dc``,
  from ``make check-unit-loop`` and ``make check-unit-loop-bad``.
* ``pictures/placement.png``: the placement of ``route-299b8dc`` by unit.
* ``pictures/routed.png``: the routed design of ``route-299b8dc``, signal
  wiring on M2 to M7, supply mesh hidden.
* ``function.rst``: bench, coverage and mutants under ``signoff``.
* ``pictures/placed.png``: the placed design of ``place-2-lanes``, supply
  straps above M4 hidden.
