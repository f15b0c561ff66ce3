====================================
Second routed run and whole sign-off
====================================

Run ``route-7200915``: the frozen RTL of commit d7df7ed taken from the
synthesized netlist to GDS by the scripts of commit 7200915, in an empty
build folder (8 threads, detailed routing on 12; 65 minutes from
floorplan to GDS), then ``signoff run signoff/carnedd_rec.toml -j 10
--record`` on the result, in both modes. It carries the fixes of
``first-routed.rst``: the grid with M7 straps and layer-to-layer joins,
the repair margins at global route and the delay buffers on early port
registers.

Stages
======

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
     - 647
   * - clock tree and repair (3,209 hold buffers, 43 port-register delays)
     - +0.9 / 0
     - +8.6
     - 64,598
     - 266
   * - global route and repair (2,729 hold buffers)
     - +1.8 / 0
     - +14.7
     - 67,332
     - 857
   * - detailed route, extracted
     - -9.8 / -15.4
     - +3.9
     - 67,332 (about 174,400 with fill)
     - 1,657 and 70

Global route left no overflow. Detailed routing ended with 0 violations
after its fourth pass (11,993 after the first), with 680,984 vias and a
peak of 29 GB.

The project's own checks on the result all passed:

.. code-block:: text

   PASS slvt_share 5.1% (3449 SLVT of 67430 cells without fill, decap and taps)
   PASS clock_skew/core_clk/slow 77.4 ps
   PASS insertion_delay/core_clk/slow 300.4 ps mean, 262.0 to 339.4 over 9747 registers
   PASS port_register_skew/core_clk/slow 25.4 ps worst of 764 registers (-25.4 to +14.6)
   PASS port_register_skew/axil_clk/slow 13.2 ps worst of 581 registers (-13.2 to +9.5)
   PASS sram_clock_lead/slow 51.6 to 83.0 ps over 9 SRAMs
   PASS sram_clock_lead/fast 32.4 to 50.1 ps over 9 SRAMs
   SCAN SHIFT PASS

Sign-off
========

Every check passed except two, once the rows of ``signoff/pending`` that
no longer failed were taken out:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 123 s
           fail setup/func/SS: -0.009823 ns (at least 0), u_demapper.lane_step[1]$_DFF_P_/QN to u_demapper.lanes[1].u_lane.stage1_upper[7]$_DFF_P_/D; 3 of 22230 endpoints miss, by 0.01536 ns in all
   OPEN  ir           1 of 2 items passed, 592 s
           fail drop/VSS: 9.4723 % (at most 3), 66.3 mV at input209 (2.673, 8.64)

The slew, hold, DRC and structure misses of the first run are gone: the
electrical check passed at every corner, hold passed with +3.6 ps, and the
DRC deck found no marker in its 79 of 391 windows. Power is 77.4 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-59787f9``
     - ``route-7200915``
   * - setup, SS (ps)
     - +1.3
     - -9.8
   * - hold, FF (ps)
     - -0.5
     - +3.6
   * - pins over the slew limit
     - 77 to 95
     - 0
   * - DRC markers
     - 89
     - 0
   * - VSS drop
     - 9.76%
     - 9.47%
   * - worst port register, SS (ps)
     - 34.2
     - 25.4

Open misses
===========

The setup miss is the demapper lane 1 first stage, the path that had been
the worst at placement since the first runs. Global route read it at
+1.8 ps and the routed wires took about 12 ps more. It needs either a
repair margin at global route on this group or one more register in the
stage; neither was run.

The VSS drop is not the grid: only two rows miss, the 80 cells of the row
at y = 8.64 um below the west message memories and the 71 of the row at
y = 32.4 um below the east posterior bank. In both the row's upper rail
lies on the edge of the macro's halo, where the grid stops its rails, so
those cells most likely reach VSS only through their own M1 rail to the
nearest joined row end. The drop map was read, the rails' shapes were
not. The rest of the die stays under 3% on both nets, and VDD's
worst is 2.3%. Stopping the rails' cut one row inside the halo, or keeping
cells out of those rows, is the next fix; it needs a new run from the
power grid stage and was not run.
