==================================
Clock tree and global route, trial
==================================

A first trial of ``flow/cts.tcl`` and ``flow/global_route.tcl`` on the
placed database of ``place-2-lanes`` (run ``cts-trial``, 6 threads, not part
of CI). It stops before detailed routing.

The tree
========

The SRAM clock pins are taken off the tree, the tree is built for the
registers, and the nine pins hang from one branch joined to the trunk ahead
of the leaves. ``axil_clk`` came out 123 ps ahead of ``core_clk``; six
buffers at its root bring it to 5.6 ps behind. The SDC is read again with
``::clock_tree_built`` set, then setup, hold, and hold with ``scan_en`` free
are repaired (5,142 hold buffers, 66,436 cells, 55% utilization). The
project's own ``scripts/clock_report.tcl`` measured, midway between early
and late arrival (slow / fast, ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route
   * - ``core_clk`` insertion, mean
     - 330.0 / 195.5
     - 341.4 / 202.9
   * - ``core_clk`` skew, 9,747 registers
     - 70.8 / 50.7
     - 66.5 / 45.3
   * - ``axil_clk`` skew, 621 registers
     - 16.0 / 10.1
     - 18.8 / 11.9
   * - SRAM lead, target 60
     - -10.5 to 60.5 / -26.8 to 37.1
     - -14.2 to 61.3 / -31.4 to 36.4
   * - core port registers, offset from mean
     - -6.2 to +20.5 / -3.7 to +19.4
     - -8.9 to +20.3 / -4.9 to +20.2

The port registers meet the plan's 30 ps. The SRAM lead does not: all nine
pins share one net from the trunk, whose wire delay spreads them over about
70 ps, and the west message memories arrive after the register mean. Inside
the tree session the SRAM arrivals also read too early (leads up to 118 ps
against 60 ps in a fresh session), most likely because the nets made
through odb had no wire parasitics yet, so the lead correction and hold
repair worked from optimistic figures. ``core_clk`` skew of 66 to 71 ps at
SS is the tree builder's own; ``-balance_levels`` changed nothing.

Global route
============

No overflow on M2 to M7 (M2 32.6%, M3 26.6%, M4 24.2%, M5 8.4%, M6 14.9%,
M7 0.8%), 589,369 um of wire, 101 s. Timing with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (WNS / TNS)
     - Hold SS
     - Setup FF
     - Hold FF
   * - after repair, placement parasitics
     - +0.6 / 0
     - +21.7
     - +56.3 / 0
     - +9.7
   * - after global route
     - -12.3 / -55.0
     - +15.8
     - +43.1 / 0
     - -40.9

The worst setup paths are ``axil_rst_n`` to ``s_axil_rvalid`` (-12.3 ps),
a port-to-port path through the gate that holds the AXI4-Lite handshakes
low in reset, and a demapper lane's first stage (-10.2 ps), which loses
53 ps to skew. The worst hold is on the write data of ``u_msg_mem0`` and
``u_msg_mem1`` at the fast corner (about -40 ps), where those SRAMs' clock
arrives late.

Next
====

One SRAM join per side of the die so that each macro gets its 60 ps lead;
clock buffers made with ``insert_buffer`` so that their nets carry
parasitics before the lead is measured; repair after global route; the
``axil_rst_n`` to handshake path registered or budgeted. Clock-pin slew is
not measured yet. The clock report was seen to fail once, on a tree whose
SRAM clock pins were cut off.
