=================
Placement on ASAP7
=================

Both runs use ``make place`` (ORFS synthesis at the slow corner, then the
project's stages to detailed placement) with 8 threads, on a core sized by
the floorplan stage for 53% utilization as a 4:3 rectangle.

trial-4-lanes
=============

The first full RTL, four demapper lanes. The core came out at
225.018 x 168.750 um. Placement met every path but the key output's 32-bit
frame counters::

    u_key_output.failed_count[31]$_SDFFE_PN0P_/D   941.40  1001.29  -59.89 (VIOLATED)
    u_key_output.frames_count[31]$_SDFFE_PN0P_/D   935.49   986.09  -50.60 (VIOLATED)

The path starts at ``m_key_tready`` (400 ps outside delay), goes through the
handshake into the increment enable and then down the incrementer's ripple
of OR gates (17 levels, 530 ps). The key output now registers the
end-of-frame event and increments the counters a cycle later, so the
counters start at a flop. Reading them one cycle later is stated in the
interface description.

place-2-lanes
=============

The RTL of commit 1e008af: two lanes and the registered counter event.
The flow's synthesis gave 60,932 cells (7,788 um2 of standard cells),
10,368 flops, and the floorplan stage reported::

    standard_cell_area_um2 7787.6
    flops 10368
    scan_allowance_um2 755.8
    macro_area_um2 10238.3
    core_um 217.458 x 163.080
    die_um 221.778 x 167.400
    aspect 1.3334
    utilization_with_scan 0.5296

After detailed placement::

    stage detail_place
    wns_slow_ps 0.5
    tns_slow_ps 0.0
    cells 59780 slvt 3211 (5.4%)
    Design area 18939 um^2 53% utilization.

The worst core paths are the demapper lanes' first stage (thresholds from
the ``axil_clk`` registers into the interval search, +40 ps) and the drop
counter (+62 ps). The check-unit loop is not among the 10 worst paths.

Stage times on 8 threads: synthesis 140 s, global placement 473 s, the rest
under 75 s each, about 15.5 minutes in all. The global placer's routability
mode ran its 15 iterations and stopped at a weighted congestion of 1.16 with
407 overflowed tiles (0.36%), without reaching its target; whether that
routes is for global routing to judge.

CI gates and the floorplan check on this database
(``make flow-ci-checks check-floorplan``)::

    PASS sdc_matches_func
    PASS unconstrained_endpoints
    PASS macros_legal
    PASS supply_connected
    PASS sdc_matches_scan_shift
    PASS utilization_at_floorplan 0.5296
    PASS outline_4_to_3 217.458 x 163.080 um
    PASS macro_placement_and_orientation
    PASS macro_keep_outs halo 2.16 um
    PASS pin_sides
    PASS every_flop_scanned 10368 flops
    PASS scan_chains
    PASS routing_layers signals M2-M7, supply pins M9

The chains hold 1,392 or 1,393 flops each on ``core_clk`` (chains 0 to 6)
and 621 on ``axil_clk`` (chain 7). Each gate and check was seen to fail on a
broken copy (``make flow-ci-bad-inputs``): an unmatched SDC object in each
mode, a removed output delay, an overlapping macro and an unconnected
supply pin.

Not done in these runs: clock tree, routing, hold, and the outline check of
the scan shift mode's timing.

ci-8ac479f
==========

``.ci/run`` on a clean clone of commit 8ac479f, with an empty home folder,
ended with exit status 0 after about 30 minutes: model self-test, cases up
to date, the four-state check and its bad start, ``--only
lock,design,bench,mutants`` (design 14 of 14, bench 16 of 16, mutants 2 of
2), the flow, the CI gates, the floorplan check and ``--early`` (placement,
exceptions, constrained and sdc passed; lock is N/A in a clone without the
locked folder beside it). The RTL differs from ``place-2-lanes`` only in how
the per-slice iteration counts are written, and the flow gave::

    utilization_with_scan 0.5292
    wns_slow_ps 0.6
    tns_slow_ps 0.0
    cells 59736 slvt 3251 (5.4%)
    Design area 18929 um^2 53% utilization.

Synthesis gave 60,789 cells. Stage times: synthesis 120 s, global placement
474 s, the rest 14 to 78 s each.
