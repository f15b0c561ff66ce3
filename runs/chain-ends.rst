============================
Chain ends at the clock tree
============================

Both ends of every scan chain are registers on port paths, the first
behind ``scan_in`` and the last ahead of ``scan_out``, so each must stay
within 30 ps of its clock's mean arrival at SS and FF once routed. In
release 1.1 (run ``route-aaf8137``) the walk from the clock tree ended
chains 5 and 6 on two ``stage_column`` registers 42.0 ps after the
``core_clk`` mean at SS. The clock tree stage now replaces an end that lies
outside ``SCAN_END_BOUND`` of the mean, at SS or FF by the stage's own
estimate, with the chain's in-bound flop whose move costs least.

Bound
=====

``make chain-ends`` lists every register's clock offset from its clock's
mean (``scripts/clock_offsets.tcl``) on the clock tree database, with the
stage's placement estimate and clock wires on M5, and on the final
database with its SPEF, and compares them. On the build of
``route-aaf8137`` it gave::

    change of port-register offsets from the clock tree estimate to the routed extraction
      axil_clk slow port registers  581  change min   -3.6 max    4.8
      core_clk slow port registers  765  change min  -12.9 max   14.4  (u_decoder.stage_column[10][5]$_DFF_P_)
      axil_clk fast port registers  581  change min   -3.0 max    3.8
      core_clk fast port registers  765  change min   -8.9 max   11.8  (u_decoder.stage_column[10][5]$_DFF_P_)
    worst change 14.4 ps; bound = floor(30 - 14.4 - 1) = 14 ps

Over all 9,747 ``core_clk`` registers the change at SS lay between -12.9
and +14.4 ps as well, so no register moved further than the port
registers did. The same listing failed the check on that build, as it
should: chains 5 and 6 end at +27.7 and +27.6 ps by the estimate, outside
14 ps, and at +41.8 and +42.0 ps routed, outside 30 ps. Chain 5 also
started at -18.0 ps by the estimate (-25.2 ps routed), inside the limit
but outside the bound.

Clock tree database
===================

The clock tree stage ran with ``SCAN_END_BOUND=14`` twice on the same
placement: in run ``chain-end-2`` (scripts of commit 299b8dc, on the
placement of ``route-aaf8137``, stopped in detailed routing once the
clean build had reached the same point) and in run ``route-299b8dc``, the
clean build of release 1.2. The two stage reports are identical::

    chain 5 last u_decoder.stage_column\[13\]\[5\]$_DFF_P_ slow 27.8 fast 23.3 replaced by
        u_decoder.u_forward_rotator.data_out\[130\]$_DFF_P_ slow 5.2 fast 0.7 cost -6.2 um
    chain 5 first u_decoder.u_sequencer.slot_position\[14\]$_DFFE_PP_ slow -18.2 fast -8.7 replaced by
        u_axil_regs.window_wdata\[10\]$_DFFE_PP_ slow -12.8 fast -6.2 cost -5.1 um
    chain 6 last u_decoder.stage_column\[10\]\[5\]$_DFF_P_ slow 27.7 fast 23.2 replaced by
        u_demapper.lanes\[1\].u_lane.stage7_magnitude\[5\]$_SDFF_PN1_ slow -3.8 fast -3.3 cost -4.0 um

The other 13 ends were kept. ``make chain-ends`` on the clock tree
database of ``route-299b8dc``, after the stage's repairs, measured every
end within the bound:

.. list-table::
   :header-rows: 1

   * - Chain
     - First flop, SS / FF (ps)
     - Last flop, SS / FF (ps)
   * - 0
     - +6.0 / +3.6
     - -3.4 / +0.8
   * - 1
     - -6.4 / -1.6
     - +5.0 / +2.9
   * - 2
     - -5.3 / -1.5
     - -2.6 / -1.0
   * - 3
     - -5.6 / -1.6
     - -0.7 / -0.5
   * - 4
     - -10.8 / -4.3
     - +1.8 / 0.0
   * - 5
     - -12.6 / -6.0
     - +5.1 / +0.7
   * - 6
     - -11.5 / -4.0
     - -3.8 / -3.3
   * - 7 (``axil_clk``)
     - -9.7 / -5.8
     - +3.8 / +2.6

The moves shortened chain 5 from 3,338.2 to 3,331.7 um of shift hops and
chain 6 from 3,239.5 to 3,236.3 um. Each chain keeps its flops, so the
chains stay balanced, each within one domain, with their ports on the
south edge. No shift hop took a hold buffer at the clock tree stage that it did not
take in release 1.1. Of the scan inputs driven by a hold buffer after the
stage (30 in ``chain-end-2``, against 64 in ``route-aaf8137`` with its
higher margin), only that of ``u_axil_regs.window_wdata[10]`` is new. It
is the new first flop of chain 5 and takes over the buffer on the
``scan_in[5]`` port path that the old first flop had, as every chain's
first flop has one. The scan inputs of the two new last flops are driven
straight by the old last flops.

Routed
======

On the final database of ``route-299b8dc`` every end stayed within 30 ps,
the nearest being the first flop of chain 5 at -18.4 ps (SS). The two ends
that had failed in release 1.1 were replaced by flops at +7.0 and +2.4 ps::

    chain end   clock     cts SS  cts FF   rt SS   rt FF  register
        5 first core_clk   -12.6    -6.0   -18.4    -9.7  u_axil_regs.window_wdata[10]$_DFFE_PP_
        5 last  core_clk     5.1     0.7     7.0     1.3  u_decoder.u_forward_rotator.data_out[130]$_DFF_P_
        6 first core_clk   -11.5    -4.0   -16.1    -6.6  u_decoder.u_sequencer.layer_shift[30]$_DFFE_PP_
        6 last  core_clk    -3.8    -3.3     2.4     0.8  u_demapper.lanes[1].u_lane.stage7_magnitude[5]$_SDFF_PN1_
    change of port-register offsets from the clock tree estimate to the routed extraction
      core_clk slow port registers  765  change min  -12.9 max   10.3
      core_clk fast port registers  765  change min   -9.0 max    5.8
    chain_ends: 0 failed

The largest change was 12.9 ps, within the 14.4 ps that the bound allows
for. ``make check-targets`` on the same database passed
``port_register_skew`` with 23.8 ps worst at SS and 13.8 ps at FF over the
765 ``core_clk`` port registers.

Not checked
===========

The bound rests on the change measured in two runs of the same tree.
