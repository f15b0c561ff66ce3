===========
Release 1.0
===========

Release 1.0 is the layout of run ``route-126d9fc`` (``fourth-routed.rst``)
with the views committed from it. The release run was ``make signoff
SIGNOFF_ARGS=--release JOBS=12`` on commit c7c4c54, in the project's
checkout with the lock beside it and the build folder of
``route-126d9fc``. The flow's stages are keyed by the content of their
inputs, which c7c4c54 leaves as they were in 126d9fc, so nothing was
built again and the command ran ``signoff run signoff/carnedd_rec.toml
-j 12 --release`` and the project's own checks::

    SIGNOFF PASS carnedd_rec: 31 passed; not applicable: frozen, antenna, levels

The project's own checks followed in the same command, and the whole
command exited 0 after 34 min 53 s::

    XCHECK PASS: no control output unknown in 400 cycles after reset
    SCAN SHIFT PASS
    check_targets: 0 failed
    check_unit_loop: 0 failed
    FORMAL PASS window_allowed
    FORMAL PASS decoder_abort
    FORMAL PASS decoder_idle_abort
    FORMAL PASS generate_position
    FORMAL PASS check_unit_slots
    FORMAL PASS decoder_slots

The floorplan check passed every item as well. ``frozen`` has nothing to
judge because the configuration freezes no earlier database, ``antenna``
because the kit has no antenna rules, and ``levels`` because the block is
flat. Release 1.0 is commit 99db099, which adds only this record and the
other records of the release to c7c4c54.

Views and records
=================

``rebuilt`` compared the committed views with the ones that ``make
handoff`` had built::

    views/carnedd_rec.lef pass equals build/handoff/carnedd_rec.lef
    views/carnedd_rec_fast.lib pass 0 entries differ from build/handoff/carnedd_rec_fast.lib
    views/carnedd_rec_slow.lib pass 0 entries differ from build/handoff/carnedd_rec_slow.lib
    views/carnedd_rec_func.sdc pass equals build/handoff/carnedd_rec_func.sdc
    views/carnedd_rec_scan_shift.sdc pass equals build/handoff/carnedd_rec_scan_shift.sdc

``lock`` found the locked limits unchanged and included, and ``record``
found all 16 recorded figures within 2% of ``runs/signoff.csv``.

The views that are not kept in the repository, from ``make checksums``:

.. code-block:: text

   19a142746cd5721299dd03bbe1a681c4d6dbe28097a5b897b1879e070b31f552  carnedd_rec.gds
   2b226dd8205fca6dd5a13ef51111b09515c444297c6221564869de71bab192ac  carnedd_rec_slow.spef
   2b226dd8205fca6dd5a13ef51111b09515c444297c6221564869de71bab192ac  carnedd_rec_fast.spef
   99296dc79c1dc01324e5d47c5e7ec24e9f2079bc927a66fa5457dbc6e772e0a4  carnedd_rec.v

The kit has one set of extraction rules, so both SPEF files hold the same
extraction.

Faults
======

Every fault of the project was planted in a copy and caught::

    xcheck_lost_reset the command exited with 2 and printed 'XCHECK FAIL cycle'
    formal_wrong_property the command exited with 2 and printed 'FORMAL FAIL decoder_abort'
    demap_before_key_read caught by bench:run/test=workload: ... frame 1: 19677 cycles since the last key frame
    older_layer_ignored caught by bench:run/test=r1: ... dualdiag frame 0: 29632 cycles since the last key frame, the layer schedule gives 29596
    demap_tie_toward_zero caught by bench:run/test=r5: ... key beat 135: seen fef13f39, expected 7ef13f39
    offset_left_out caught by bench:run/test=r5: ... key beat 0: seen b79669bd, expected b79649b5
    floorplan_pin_side the command exited with 2 and printed 'FAIL pin_sides'
    targets_slvt_share the command exited with 2 and printed 'FAIL slvt_share'
    scan_sram_enabled_in_shift the command exited with 2 and printed 'FAIL sram enables'
    scan_chain_cut the command exited with 2 and printed 'FAIL chain 2 '

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, SS / TT / FF, ``func``
     - +17.5 / +59.2 / +73.9 ps
   * - Hold, SS / TT / FF, ``func`` and ``scan_shift``
     - +31.3 / +16.8 / +9.1 ps
   * - Setup, ``scan_shift``
     - +5.83 ns at SS
   * - IR drop
     - VDD 2.26%, VSS 2.20%
   * - Power, TT workload
     - 77.5 mW, of which 48.2 mW in the macros
   * - DRC
     - 0 judged markers in 79 of 391 windows (27,033 markers in rules that
       stock blocks break too)
   * - LVS
     - 0 shorts, every port on its net
   * - Bench, ``workload``
     - frame cycles 20,196 (first frame after reset, densest code, 10
       iterations, early stop off; the sustained frames take 19,934),
       write-back 14
   * - Coverage
     - 98.6% of lines, 98.1% of branches
   * - Mutants
     - 29 of 30, control 18 of 20; the three survivors proved to change no
       port (``make formal``)
   * - Exceptions
     - 2, both case analysis on ``scan_en``, with 0 excepted endpoints

The check-unit loop at SS has +301.2 ps of slack in its worst unit, with
no exception on it (``check-unit-loop.txt``).
