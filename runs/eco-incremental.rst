=======================================
ECO stage routing only the changed nets
=======================================

The ECO stage routes every signal net again after its repair. On the routed database of release 1.0 (run ``route-126d9fc``) that
takes 2,105 s of the stage's run time and 30.6 GB at the router's peak, and
routing every net again took up to 4.7 ps of hold in an earlier run, which
the hold margin of 15 ps covers. ``ECO_ROUTE=changed`` keeps the wires of
every net whose pins, masters and locations the repair left alone, and
routes only the others. ``ECO_ROUTE=all``, the default, is the full
re-route. This is the second attempt at it. The cause of the first
attempt's failure was found and removed, but the router then stopped on an
untouched net, so the flow keeps the full re-route.

Cause of the open connections
=============================

The first attempt kept the wires of the untouched nets and stopped after
the first pass of the router, with open connections on 2,096 of them::

    Completing 30% with 811748 violations.
    Error2: bp.y() >= ep.y()( 140625 71865 ) ( 140625 71865 )
    Error: checkConnectivity break, net pass_out_data[124]
    Command terminated by signal 11

The stage as it stands reproduced this with ``ECO_ROUTE=changed`` on the
release 1.0 database (run ``eco-changed-1``), with 779,854 violations after
the first batch, until the kernel stopped it for memory at 32.8 GB. The
candidates were checked in turn on the same database:

* The router on the untouched routed database, with no repair and no
  extraction, read every wire back connected and found 102 violations
  after its first pass. These are Metal Spacing on M1 and M2, nearly all
  between clock nets with their double-spacing rule and the VDD and VSS
  rails (run ``drt-readback``, 18 min 32 s, 28.9 GB for two passes).
* Legalization moved no unchanged cell. The five resized cells stayed in
  place, so the nets at their pins count as changed.
* Fill was removed and placed again (102,890 cells before and 103,508
  after), and it has no signal pins.
* Incremental global routing rewrote the guides of 2,741 nets, all of
  which had lost their wires. No net that kept its wires got new guides.

The cause is extraction. ``extract_parasitics`` rewrites the wire of every
routed net in place, in its own order and with junctions for its RC
segments. Of every 25th net, 2,665 of 2,668 differed in their wire
encoding after extraction (``_000024_`` went from 234 entries and 106
shapes to 105 entries and 20 shapes). The router reads the rewritten wires
with zero-length segments and with vias that are no longer marked as
landing on a pin, so its connectivity check visits none of the net's
shapes. The full re-route avoided this only because it destroys those
wires.

With ``ECO_ROUTE=changed`` the stage now copies each wire to the net's
global wire before extraction and puts it back before routing. After the
copy was put back, 0 of the 2,668 nets differed from the database as read.

Second failure
==============

In run ``eco-changed-2`` on the release 1.0 database, the repair changed
6,484 nets and 63,407 nets kept their wires. The router's first two passes
then ran without a connectivity break, and it stopped in the third::

    [INFO DRT-0199]   Number of violations = 2460.
    [INFO DRT-0199]   Number of violations = 468.
    [ERROR DRT-1231] Pin u_decoder.g_row\[4\].u_check.q_delay\[3\]\[6\]$_DFF_P_/D does not have access point

The net at that pin, ``u_decoder.g_row[4].u_check.q_delay[2][6]``, was not
changed and kept its wires. A new hold buffer (``eco_hold_96710253``,
BUFx2) was placed in the row below the register, under its D pin. This is
the failure that the ASAP7 section of the sign-off command's notes on
closing reports for ECOs (DRT-1231 on nets that were not touched). Their
remedy is to destroy the wires of those nets too and to route again. Taken
as a rule, the kept nets at the pins of every cell beside a new buffer (in
its row or the rows above and below, overlapping it in x) are 11,981 nets,
this one among them, so 18,465 nets would be routed again. No run was left
to try it before the release run needed the machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full re-route (release 1.0)
     - ``ECO_ROUTE=changed`` (``eco-changed-2``)
   * - Nets routed again
     - every signal net
     - 6,484
   * - Violations after passes 0, 1 and 2
     - 19,171, 2,238 and 1,452
     - 2,460, 468 and stopped
   * - Final violation count
     - 0
     - none (DRT-1231)
   * - Router time through pass 1
     - 19 min 0 s
     - 14 min 15 s
   * - Router peak memory
     - 30.6 GB
     - 30.5 GB (31.2 GB for the stage)
   * - Stage run time
     - 2,105 s
     - stopped after 1,368 s
   * - Setup and hold after routing at SS
     - +17.5 and +31.3 ps
     - not reached
   * - Setup and hold after routing at TT
     - +59.2 and +16.8 ps
     - not reached
   * - Setup and hold after routing at FF
     - +73.9 and +9.1 ps
     - not reached

The repair itself was the same in both runs (3,277 hold buffers, 6,484
changed nets, worst hold before the repair of -2.5 ps at FF).

What failed or went unchecked
=============================

No run with ``ECO_ROUTE=changed`` completed, so its DRC count, open nets
and slack after routing are unknown. The ECO stage's margin therefore still
covers the full re-route. It is 10 ps once the chains follow the clock tree
(run ``scan-order-1``), against 15 ps in release 1.0. Memory stayed at the full re-route's level,
because the router's first passes load every net's shapes over the whole
die even when they route only the changed nets. Time would fall by at
most the difference in passes shown above. The 102 spacing violations that
the router finds on reading back the clock nets' wires are not explained,
and the later passes would have to rip up those clock nets to clear them.
