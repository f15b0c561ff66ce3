===================================
First routed run and whole sign-off
===================================

Run ``route-59787f9``: the corrected RTL of commit d7df7ed taken from
synthesis to GDS by the scripts of commit 59787f9 (8 threads, detailed
routing on 12), then ``signoff run signoff/carnedd_rec.toml -j 10 --record``
on the result, in both modes.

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
     - +1.3 / 0
     - not judged
     - 59,841
     - about 700 with synthesis
   * - clock tree and repair
     - +1.3 / 0
     - +7.5
     - 64,971
     - 353
   * - global route and repair
     - +0.6 / 0
     - +10.0
     - 65,226
     - 308
   * - detailed route, extracted
     - +1.3 / 0
     - +1.1
     - 65,226 (172,435 with fill)
     - 1,668 and 61

Global route left no overflow (M2 31.7%, M3 27.0%, M4 24.4%, M5 8.1%,
M6 16.2%, M7 0.9%, 591,128 um). Detailed routing ended with 0 violations
after its sixth pass (12,238 after the first), with 674,495 vias and a
peak of 29 GB.

The SRAM clock pins led the register mean by 50.6 to 70.1 ps at SS after
the tree, against the 60 ps planned. The project's own
``make check-targets`` on the routed database, with its extracted
parasitics, read:

.. code-block:: text

   PASS slvt_share 5.3% (3450 SLVT of 65324 cells without fill, decap and taps)
   PASS clock_skew/core_clk/slow 74.4 ps
   PASS insertion_delay/core_clk/slow 299.6 ps mean, 264.2 to 338.6 over 9747 registers
   FAIL port_register_skew/core_clk/slow 34.2 ps worst of 764 registers (-34.2 to +10.9): 1 beyond 30 ps; u_pass_through.west_data[166]$_DFF_P_/CLK -34.2 ps
   PASS sram_clock_lead/slow 54.0 to 81.5 ps over 9 SRAMs
   PASS sram_clock_lead/fast 33.8 to 49.3 ps over 9 SRAMs

``make scan-sim`` on the final netlist passed all eight chains (2,794
shift cycles in Icarus, 353 s) with no SRAM chip enable raised.

Sign-off
========

``SIGNOFF FAIL``. Most failures were rows of ``signoff/pending`` that no
longer failed and had to go. The real misses were these:

.. code-block:: text

   OPEN  structure    4 of 6 items passed, 40 s
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axil_bresp[0], s_axil_rresp[0]
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
   OPEN  electrical   7 of 13 items passed, 135 s
           fail slew/func/SS: 77 pins over; worst _083738_/A2 0.3348 ns (at most 0.32), _083663_/C 0.3347 ns (at most 0.32)
           fail slew/func/FF: 95 pins over; worst _083738_/A2 0.3519 ns (at most 0.32), _083663_/C 0.3519 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed, 142 s
           fail hold/func/FF: -0.000487 ns (at least 0), pass_in_data[117] to u_pass_through.west_data[117]$_DFF_P_/D; 1 of 22230 endpoints miss, by 0.000487 ns in all
   OPEN  ir           1 of 2 items passed, 736 s
           fail drop/VSS: 9.7554 % (at most 3), 68.3 mV at input209 (2.619, 8.64)
   OPEN  drc          3 of 5 items passed, 814 s
           fail rule/M6.W.2: 83 of 'Max. vertical width of M6 : 640nm' at (123.66, 72.36) in carnedd_rec, (123.85, 75.96) in carnedd_rec, (123.66, 50.76) in carnedd_rec and 80 more; stock blocks have none
           fail rule/V7.M7.EN.1: 6 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (69.66, 29.94) in carnedd_rec, (166.86, 29.94) in carnedd_rec, (123.66, 29.94) in carnedd_rec and 3 more; stock blocks have none

Setup passed in both modes (+1.3 ps at SS), as did the clock checks, port
budgets, crossings, equivalence, gate-level simulation, LVS, routing and
the power figure (77.0 mW). The DRC deck ran on 79 of the die's 391
windows.

Causes and fixes
================

* Structure: every register is one 32-bit word and the responses are
  only OKAY and SLVERR, so the two low address bits are unread and bit 0
  of each response is constant. Both are listed under ``[[allow]]`` with
  that reason.
* Slew: high-fanout select nets 5% over the 320 ps limit once routed,
  after a repair at global route without margin. Global route now repairs
  with a slew margin of 15% and a capacitance margin of 10%.
* Hold: an input port path 0.5 ps short at FF, after a hold repair at
  global route with a 10 ps margin. The margin is now 15 ps.
* Port register: ``u_pass_through.west_data[166]`` sits beside the clock
  root and arrives 34 ps ahead of the mean. The clock tree stage now gives
  a port register more than 22 ps ahead at placement a delay buffer on its
  clock pin.
* DRC and IR drop: the grid joined M5 to M8 by one stack of cuts at each
  crossing of a 0.12 um M5 strap with an M8 strap. The stack left M6 pads
  1.5 um tall (M6.W.2 allows 640 nm) and M7 pads too narrow for V7's
  enclosure, and its single column of cuts was the main resistance. The
  rows below the west message memories, where the VSS strap of M8 does
  not cross the short M5 straps, reached the mesh only through M6 and
  dropped 9.8%. The grid now has M7 straps of 0.544 um every 21.6 um, and
  each layer joins the next from M5 to M9, in the core and over the SRAMs.

An ECO stage on the routed database was tried for the slew, hold and port
register misses (``repair_design``, ``repair_timing`` and the delay
buffer, then incremental global and detailed routing). The router took
every net again through track assignment and reported 817,624 violations
half-way through its first pass, so it was stopped and the fixes were moved
into the clock tree and global route stages of the next run instead.
