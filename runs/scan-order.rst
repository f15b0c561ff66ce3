=================================
Scan order from the clock tree
=================================

Run ``scan-order-1`` took the placed database of release 1.0 (run
``route-126d9fc``, the same netlist and placement) through the clock tree,
global route, detailed route, the ECO stage and the final stage in a
working build. The clock tree stage ordered each chain from the built tree
(``flow/scan_order.tcl``, ``SCAN_ORDER=clock``, as committed in 99d05a8).
Global route kept the hold margin of release 1.0 (5 ps), and the ECO stage
was that of release 1.0 (full re-route, 15 ps). It decided the method and
showed what the ECO stage's margin still costs.

Cause and fix
=============

The chains of release 1.0 were stitched by position after global
placement, and the tree was built later, so about 64% of the shift
neighbours sat on different clock leaves. Those pairs lose the derate
credit of the unshared clock path and gain the skew between the leaves,
and 3,213 of them took hold buffers (``runs/hold-buffers.rst``).

The clock tree stage now walks the tree depth first for each chain and
takes every leaf's flops in one run, nearest first. A first attempt kept
the stitch order of the leaves and only picked, among the next four
leaves, the nearest one with a penalty for a later clock. It left 413 hold
buffers on scan inputs at the clock tree stage, and the chains' hops grew
by 12%, because leaves that were next in stitch order often split from the
tree near its root. The depth-first walk left 71, and its hops were 9%
shorter than the stitch order's (21,976 against 24,183 um between flop
centres, ``scan_order.rpt``).

Results
=======

Hold buffers by class, from ``make hold-buffers`` at FF on the final
database:

.. list-table::
   :header-rows: 1

   * - Class
     - ``route-126d9fc``
     - ``scan-order-1``
   * - scan inputs (SI)
     - 4,704
     - 590
   * - port registers
     - 928
     - 973
   * - crossings
     - 317
     - 385
   * - SRAM inputs
     - 233
     - 226
   * - other
     - 313
     - 300
   * - total
     - 6,495
     - 2,474
   * - of which clock tree stage
     - 3,209
     - 1,278
   * - of which ECO stage
     - 3,277
     - 1,196

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-126d9fc``
     - ``scan-order-1``
   * - standard cells without fill, decap and taps
     - 67,987
     - 63,975
   * - shift pairs on one leaf
     - 3,716 of 10,360 (about 36%)
     - 8,813 of 10,360 (85%)
   * - shift hops, QN to SI, sum of distances
     - 29,747 um
     - 25,053 um
   * - routed wire of nets that only shift
     - 4,683 um
     - 958 um
   * - routed wire of QN nets that also feed logic
     - 74,997 um
     - 73,043 um
   * - ECO stage before its repair, SS setup
     - +15.0 ps
     - +31.5 ps
   * - ECO stage before its repair, hold FF / TT / SS
     - -2.5 / +2.3 / +11.0 ps
     - +0.5 / +7.7 / +17.0 ps
   * - ECO stage after routing again, SS setup
     - +17.5 ps
     - +31.6 ps
   * - ECO stage after routing again, hold FF / TT / SS
     - +9.1 / +16.8 / +31.3 ps
     - +12.2 / +22.4 / +36.6 ps
   * - ECO stage run time
     - 2,110 s
     - 2,236 s

The shift figures come from ``make shift-wire`` (``scripts/shift_wire.py``),
which traces every scan input back through buffers to the QN that drives
it. The shift pairs on one leaf come from the clock tree database and the
final listing.

What is left
============

The clock tree stage now puts 85 buffers on scan inputs instead of 2,088,
but the ECO stage added 505. ``make hold-buffers`` shows that 501 of their
503 endpoints would have met hold without them and missed only the 15 ps
margin. They sit where a chain steps from one leaf to the next: the 545
buffered pairs have a median skew of 3.7 ps against 0.1 ps for the
unbuffered ones, and only 3% of them share a leaf. The scan-input target
(at most 470) and the total (at most 2,400) are therefore missed in this
run by the ECO stage's margin, not by the order. The sign-off run was not
made on this database. ``make scan-sim`` passed on the netlist of its
clock tree database.

Chain ends
==========

In run ``route-aaf8137`` the walk ended chains 5 and 6 on two
``stage_column`` registers that the routed tree clocks 42.0 ps after the
``core_clk`` mean at SS, beyond the 30 ps that the specification allows a
port register (their QN drives ``scan_out``). A trial of the clock tree
stage alone (run ``chain-end-1``, on the same placement, with a copy of
``flow/scan_order.tcl`` that was not committed) measured each chain's last
flop at SS from the placement estimate, and moved to the end the nearest
flop of the chain whose leaf lies within 10 ps of the mean when the last
one was more than 15 ps off::

    chain 5 last u_decoder.stage_column\[13\]\[5\]$_DFF_P_ offset 27.8
    chain 5 last now u_decoder.stage_column\[12\]\[5\]$_DFF_P_ offset 7.6, moved 1.4 um
    chain 6 last u_decoder.stage_column\[10\]\[5\]$_DFF_P_ offset 27.7
    chain 6 last now u_demapper.lanes\[1\].u_lane.stage7_magnitude\[4\]$_SDFF_PN1_ offset -5.7, moved 2.2 um

The other six chain ends were within 5.0 ps. The two registers gained
about 14 ps from the estimate to the routed tree, so the bound at the
clock tree stage must leave that much room. The trial was not routed, and
the rule is not in the flow.
