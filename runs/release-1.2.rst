===========
Release 1.2
===========

Release 1.2 is the layout of run ``route-299b8dc`` with the views committed
from it, and commit a7e931b, which completes this record. It is
built on the frozen RTL (d7df7ed) with two changes to the clock tree and
repair stages. The clock tree stage puts at each end of every scan chain a
flop whose clock arrives within 14 ps of its clock's mean at SS and FF
(``runs/chain-ends.rst``), which clears the port-register miss of release
1.1. The three hold margins are derived from release 1.1's measured losses
(``runs/hold-margins.rst``).

Build
=====

``route-299b8dc`` was built in a clean clone of commit 299b8dc with an
empty build folder, by ``make place`` and then ``make cts global-route``,
``make route``, ``make eco`` and ``make final gds`` with
``SCAN_END_BOUND=14 CTS_HOLD_MARGIN=7 GRT_HOLD_MARGIN=7
ECO_HOLD_MARGIN=11`` at 8 threads. Commit ffafe7b made those settings the
defaults once the ECO stage had met both conditions for keeping the
margins, so the stage keys of the build equal those of every later commit,
and ``make`` rebuilt nothing for the views, the record or the release run.
The clone was moved forward to each of those commits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 674 s
     - the same detailed placement report as ``route-aaf8137``
   * - clock tree
     - 227 s
     - 987 hold buffers (7 ps), three chain ends replaced
   * - global route
     - 246 s
     - 34 hold buffers (7 ps), setup +9.9 ps at SS, no overflow
   * - detailed route
     - 1,767 s
     - 0 violations
   * - ECO
     - 1,940 s
     - 516 hold buffers (11 ps), every net routed again
   * - final
     - 91 s
     -

The ECO stage's own extraction read::

    before slow setup_ps 15.2 hold_ps 18.1 scan_en_free_hold_ps 18.1
    before fast setup_ps 70.9 hold_ps 0.5 scan_en_free_hold_ps 0.5
    hold_round 1 endpoints 487
    hold_round 2 endpoints 29
    hold_round 3 endpoints 0
    after slow setup_ps 15.7 hold_ps 31.1 scan_en_free_hold_ps 31.1
    after fast setup_ps 70.8 hold_ps 7.6 scan_en_free_hold_ps 7.6
    after typ setup_ps 56.6 hold_ps 17.5 scan_en_free_hold_ps 17.5

Sign-off runs
=============

``make handoff`` and ``make views`` on ffafe7b wrote the views, which were
committed with the pending list emptied as f5e6610. The record was written
by ``signoff run signoff/carnedd_rec.toml -j 12 --record`` on f5e6610, in
31 min::

    PASS  faults       11 of 11 items passed, 860 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS carnedd_rec: 30 passed; not applicable: frozen, antenna, levels, record

The release run, ``make signoff JOBS=12 SIGNOFF_ARGS=--release`` on commit
ef7e5e4 (the record added), ran in the same clone with the lock beside it::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  faults       11 of 11 items passed, 832 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS carnedd_rec: 31 passed; not applicable: frozen, antenna, levels

A release admits no open item, and the pending list is empty. ``record``
found all 18 figures within 2% of ``runs/signoff.csv``. The project's own
checks followed in the same command, which exited with 0 after 40 min 57 s,
with a peak of 9.7 GB::

    XCHECK PASS: no control output unknown in 400 cycles after reset
    SCAN SHIFT PASS
    PASS scan_chains
    check_targets: 0 failed
    check_unit_loop: 0 failed
    hold_buffers: 0 failed
    FORMAL PASS window_allowed
    FORMAL PASS decoder_abort
    FORMAL PASS decoder_idle_abort
    FORMAL PASS generate_position
    FORMAL PASS check_unit_slots
    FORMAL PASS decoder_slots

The floorplan check passed every item, and the scan shift simulation
shifted all eight chains of the final netlist with no SRAM enabled. The
check-unit loop's worst slack is +310.2 ps (unit 28), and the 32 units
spread from +310.2 to +404.4 ps.

Reports on the build, run alone before the release run::

    PASS hold_buffers_scan_inputs 144, at most 470
    PASS hold_buffers 1537, at most 2400
    PASS standard_cells 63035, at most 64000
    shift_hops 10360
    shift_hop_distance_um 25041.9
    shift_only_routed_um 688.7
    shared_routed_um 73293.7
    gaps 194 tapered 194 ruled 0 under_lef 0
    ndr spacing: pass
    chain_ends: 0 failed

Views and checksums
===================

``views/SHA256SUMS``, committed from the build and judged by ``rebuilt``:

.. code-block:: text

   64c933df84681f85db1c0f8bb0af5e2f215b337096c3fed2fe7d76da648291b4  carnedd_rec.gds
   e4f432d12b66f383054b7106fbe4f7a57f0f1235ea58cce017968b2c2aeb4aa3  carnedd_rec_slow.spef
   e4f432d12b66f383054b7106fbe4f7a57f0f1235ea58cce017968b2c2aeb4aa3  carnedd_rec_fast.spef
   4d4d857e05cd205f5d5a0e37bc40568b75afc505cd6971e08832072a42de2fa6  carnedd_rec.v

The LEF abstract is unchanged from release 1.1, since the outline, pins and
blockages are the same.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, SS / TT / FF, ``func``
     - +31.4 / +58.6 / +72.6 ps
     - +15.7 / +56.6 / +70.8 ps
   * - Hold, SS / TT / FF, both modes
     - +27.9 / +16.8 / +8.7 ps
     - +30.1 / +17.5 / +7.6 ps
   * - Hold buffers (scan inputs)
     - 1,629 (168)
     - 1,537 (144)
   * - Standard cells without fill, decap and taps
     - 63,130
     - 63,035
   * - Power, TT workload
     - 76.7 mW, of which 48.2 mW in the macros
     - 76.7 mW, of which 48.2 mW in the macros
   * - IR drop, VDD / VSS
     - 2.26% / 2.20%
     - 2.26% / 2.20%
   * - Wire
     - 468,979 um, 661,042 vias
     - 469,421 um, 661,344 vias
   * - ``core_clk`` insertion and skew at SS
     - 301.2 ps, 79.9 ps
     - 301.4 ps, 77.6 ps
   * - Port registers from the clock mean, SS
     - 42.0 ps (two chain ends)
     - 23.8 ps
   * - Check-unit loop at SS
     - +311.3 ps
     - +310.2 ps
   * - DRC
     - 0 judged markers in 79 of 391 windows
     - 0 judged markers in 79 of 391 windows (26,487 in rules that stock
       blocks break too)

Not checked
===========

The setup loss at SS, from +31.4 to +15.7 ps on a register path inside the
demapper, was not traced for this release. It was traced later, without
changing the base, in the run record Setup at SS from release 1.1 to 1.2.
The DRC deck ran on 79 of the 391 windows that
signoff draws.
