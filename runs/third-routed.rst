===================================
Third routed run: sign-off passes
===================================

Run ``route-30cfe7b``: the frozen RTL of commit d7df7ed taken from the
synthesized netlist to GDS by the scripts of commit 30cfe7b, in an empty
build folder (8 threads, detailed routing on 12; 64 minutes from floorplan
to GDS), then ``signoff run signoff/carnedd_rec.toml -j 12 --record`` in
both modes. It differs from ``route-7200915`` in two settings, each from a
miss of that run:

* The SRAM grid's halo is one row (0.27 um) inside the placement halo, so
  the rail on the edge of the last row below a macro is kept. The VSS drop
  of ``route-7200915`` had been only in those rows.
* Global route repairs setup with a margin of 15 ps, since detailed routing
  had taken about 12 ps from the demapper lane's first stage.

Placement and the clock tree came out the same as in ``route-7200915``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (WNS / TNS, ps)
     - Hold FF (ps)
     - Cells
     - Time (s)
   * - detailed placement
     - -2.2 / -2.2
     - not judged
     - 59,820
     - 660
   * - clock tree and repair (3,209 hold buffers, 41 port-register delays)
     - +0.9 / 0
     - +8.6
     - 64,598
     - 245
   * - global route and repair (2,764 hold buffers)
     - +8.4 / 0
     - +14.7
     - 67,367
     - 1,016
   * - detailed route, extracted
     - +10.4 / 0
     - +2.4
     - 67,367
     - 1,698 and 69

Global route repaired the demapper path to +16.5 ps; its limit of +8.4 ps
is the ``axil_rst_n`` to ``s_axil_rvalid`` port path, which signs off at
+29.2 ps. Global route left no overflow, and detailed routing ended with 0
violations after its fourth pass (11,792 after the first), 680,893 vias and
a peak of 29 GB.

Sign-off
========

Every check passed; the two rows left in ``signoff/pending`` from
``route-7200915`` failed only because nothing failed under them:

.. code-block:: text

   slack setup/func/SS pass 0.010421 ns (at least 0), u_demapper.lane_step[1]$_DFF_P_/QN to u_demapper.lanes[1].u_lane.stage1_contained[1]$_DFF_P_/D
   slack hold/func/FF pass 0.002394 ns (at least 0), u_pass_through.west_data[28]$_DFF_P_/QN to u_demapper.lanes[0].u_lane.stage6_cost[8]$_DFF_P_/SI
   ir drop/VDD pass 2.2593 % (at most 3), 15.8 mV at u_dec_mem.u_ram (84.586, 23.328)
   ir drop/VSS pass 2.2007 % (at most 3), 15.4 mV at u_dec_mem.u_ram (84.586, 22.944)
   drc deck pass ran 258 rules; markers in .../drc/violations.txt
   power total pass 77.37 mW on the run test=workload, mode func, corner TT
   SIGNOFF FAIL carnedd_rec (not signed off): 26 passed; failed: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

With those two rows taken out, the same configuration was run again
without ``--record``::

    SIGNOFF PASS carnedd_rec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
 The DRC deck ran on
79 of the die's 391 windows, as signoff draws them; the 26,837 markers of
the 15 rules that stock blocks also break are not judged.

The project's own checks on the result:

.. code-block:: text

   PASS slvt_share 5.1% (3453 SLVT of 67465 cells without fill, decap and taps)
   PASS clock_skew/core_clk/slow 75.4 ps
   PASS insertion_delay/core_clk/slow 300.0 ps mean, 261.6 to 337.0 over 9747 registers
   PASS port_register_skew/core_clk/slow 25.6 ps worst of 764 registers (-25.6 to +18.8)
   PASS sram_clock_lead/slow 52.1 to 84.7 ps over 9 SRAMs
   PASS sram_clock_lead/fast 32.8 to 50.6 ps over 9 SRAMs
   check_targets: 0 failed
   SCAN SHIFT PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-59787f9``
     - ``route-7200915``
     - ``route-30cfe7b``
   * - setup, SS (ps)
     - +1.3
     - -9.8
     - +10.4
   * - hold, worst corner (ps)
     - -0.5
     - +3.6
     - +2.4
   * - IR drop, worst net
     - 9.76% (VSS)
     - 9.47% (VSS)
     - 2.26% (VDD)
   * - DRC markers judged
     - 89
     - 0
     - 0
   * - worst port register, SS (ps)
     - 34.2
     - 25.4
     - 25.6
