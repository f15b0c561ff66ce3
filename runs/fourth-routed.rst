====================================================
Fourth routed run: the whole sign-off in one command
====================================================

Run ``route-126d9fc``: ``make signoff NUM_CORES=8 JOBS=12
SIGNOFF_ARGS=--record`` on a clean clone with an empty build folder, from
the frozen RTL of commit d7df7ed to GDS, the hand-off views, ``signoff
run`` in both modes and the project's own checks. The clone was made at
commit 304ca81 and brought to 126d9fc before the ECO stage began, so every
stage ran on the scripts of 126d9fc (the two commits differ only in the
ECO stage's hold margin, and the stages are keyed by content).

Compared with ``route-30cfe7b``, global route keeps a hold margin of 5 ps
instead of 15 ps, and the new ECO stage (``runs/eco-stage.rst``) repairs
setup by sizing and hold with a 15 ps margin on the extracted routing,
judging port paths against sign-off's reference, and routes every net
again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (WNS / TNS, ps)
     - Hold FF (ps)
     - Cells
     - Time (s)
   * - clock tree and repair (3,209 hold buffers)
     - +0.9 / 0
     - +8.6
     - 64,598
     - 321
   * - global route and repair (9 hold buffers)
     - +8.4 / 0
     - +5.1
     - 64,612
     - 282
   * - detailed route, extracted at the ECO stage's start
     - +15.0 / 0
     - -2.5
     - 64,612
     - 1,801
   * - ECO stage (9 cells resized, 3,277 hold buffers), extracted
     - +17.5 / 0
     - +9.1
     - 67,889
     - 2,110

The cell counts of this table are the flow's, without tie cells; with the
98 tie cells the routed design has 67,987 cells without fill, decap and
taps. The ECO stage measured port reference offsets of 12.4, 9.3 and 7.5 ps
at SS, TT and FF, found 3,173 endpoints under 15 ps in its first round, 103
in its second and one in its third, and changed 6,484 nets. Detailed
routing ended with 0 violations both times.

The whole command took 7,260 s (2 h 1 min) with a peak of 31.4 GB, which
was the ECO stage's router::

    make signoff exit 0 after 7260 s
    Maximum resident set size (kbytes): 31364684

Sign-off
========

::

    SIGNOFF PASS carnedd_rec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

``lock`` was not applicable because the clean clone had no locked limits
beside it, ``rebuilt`` because the views were committed from this run
afterwards, and ``record`` because the run wrote ``runs/signoff.csv``.
The release run on the committed views judges all three
(``runs/release-1.0.rst``).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - ``func``
     - SS
     - +17.5
     - +31.3
   * - ``func``
     - TT
     - +59.2
     - +16.8
   * - ``func``
     - FF
     - +73.9
     - +9.1
   * - ``scan_shift``
     - SS
     - +5,831
     - +31.3
   * - ``scan_shift``
     - TT
     - +5,859
     - +16.8
   * - ``scan_shift``
     - FF
     - +5,874
     - +9.1

The setup figures in ``func`` at TT and FF are the worst of the internal
paths. The worst setup path at SS is the demapper lane's first stage
(``lane_step[1]`` to ``stage1_upper[7]``), and the worst hold path at every
corner is the shift path from ``u_pass_through.west_data[163]`` to
``u_decoder.g_row[23].u_check.message[0]``'s scan input. Output ports keep
+31.1 ps of setup at SS (``axil_rst_n`` to ``s_axil_rvalid``) and +34.5 ps
of hold at FF.

::

    drop/VDD 2.2594 % (at most 3), 15.8 mV at u_dec_mem.u_ram (84.586, 23.328)
    drop/VSS 2.2009 % (at most 3), 15.4 mV at u_dec_mem.u_ram (84.586, 22.944)
    total 77.49 mW on the run test=workload, mode func, corner TT
    deck ran 258 rules; the deck ran on 79 of the die's 391 windows
    lvs 0 shorts, 0 of 845 ports lack their label on their pin
    port_skew/func/SS/core_clk 0.025255 ns (at most 0.05)

The project's own checks in the same command::

    XCHECK PASS: no control output unknown in 400 cycles after reset
    SCAN SHIFT PASS
    check_targets: 0 failed

The floorplan check passed every item (utilization 0.5295, outline
217.458 x 163.080 um). The commit of this run did not yet run the
check-unit loop report and the mutant proofs inside ``make signoff``; both
ran on the same build afterwards (``runs/release-1.0.rst``).
