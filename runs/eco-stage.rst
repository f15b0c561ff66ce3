==============================
ECO stage on the routed design
==============================

The flow gained a stage between detailed routing and the final views,
``flow/eco.tcl``, that repairs timing on the extracted routing. It was
developed on the routed database of run ``route-30cfe7b`` (scripts of
commit 30cfe7b, frozen RTL of d7df7ed), whose sign-off had left hold at
+2.4 ps at FF on a shift path and setup at +10.4 ps at SS. Flat timing at
chip level on this kit reads hold inside a block 4 to 6 ps worse than the
block alone, so the block is to keep at least 6 ps of hold at every corner
and in both modes, with setup at SS no worse than +10.4 ps.

First attempt: repair and incremental routing
=============================================

The first stage read the routed database with its extraction, ran
``repair_timing -hold`` and ``repair_timing -setup``, legalized, destroyed
the wires of the nets whose pins had changed, routed globally with
``-start_incremental`` and ``-end_incremental`` and then ran the detailed
router. The router took every net again::

    [INFO DRT-0157] Number of guides:     495645
    [INFO DRT-0184] Done with 287863 vertical wires in 8 frboxes and 207279 horizontal wires in 6 frboxes.
        Completing 30% with 811743 violations.
        elapsed time = 00:02:06, memory = 30983.79 (MB).

Track assignment ran over the guides of all nets, since the database keeps
the guides of every net from global routing. A second trial removed the
guides of every net that still had wires, so that only the 251 nets
without wires kept theirs (1,340 guides). Track assignment then took 529
and 349 wires, but the first worker batch still ended with 811,748
violations and the pass with 2,085,273, and the router then stopped::

    Error2: bp.y() >= ep.y()( 140625 71865 ) ( 140625 71865 )
    Error: checkConnectivity break, net pass_out_data[124]
    Command terminated by signal 11

The router read the wires of 2,096 nets that the repair had not touched as
open (``checkConnectivity break``), together with zero-length segments
(``Error2``), so the violations came from the wires that it had written
itself and read back, and not from the repair. Keeping the other wires is
therefore not possible with this router, and the stage destroys every wire
and keeps the guides of the unchanged nets.

The resizer's own hold repair was also unsuitable on the extracted
database. Its first round inserted two buffers near a driver, and with the
split nets left without parasitics the worst hold of the design moved from
+2.4 to -15.7 ps at ``u_decoder.g_row[29].u_check.posterior_new[1]``, after
which the repair stopped (``RSZ-0064``).

The stage
=========

* Extraction at SS, TT and FF, with the typical corner loaded because
  sign-off judges hold there too.
* Setup repair at SS with a 20 ps margin by resizing and Vt swaps only, so
  that every net keeps its extracted parasitics.
* Hold repair in rounds. Each endpoint under 14 ps at any corner, with
  ``scan_en`` held or free, gets a BUFx2 beside its pin, so that the net
  from the driver keeps its route. An endpoint whose setup slack at SS is
  under 40 ps is left and reported.
* Legalization with every unchanged cell locked, fill, global routing of
  the changed nets, detailed routing of every net from the guides on 12
  threads, and extraction again.

On the routed database of ``route-30cfe7b`` (development run
``eco-30cfe7b``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - SS
     - +10.4
     - +19.6
     - +19.3
     - +27.6
   * - TT
     - +57.5
     - +58.4
     - +8.3
     - +18.6
   * - FF
     - +72.3
     - +73.2
     - +2.4
     - +12.8

The setup repair resized 9 cells. The hold repair found 375 endpoints under
14 ps, placed 375 buffers in its first round and one in its second, and
left none. 775 nets changed, and the stage took 1,956 s with a peak of
30.8 GB. ``signoff run`` on the result, without the function and project
groups, passed every check that it ran.
