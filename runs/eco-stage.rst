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
* Hold repair in rounds. Each endpoint under the margin at any corner,
  with ``scan_en`` held or free, gets a BUFx2 beside its pin, so that the
  net from the driver keeps its route. An endpoint whose setup slack at SS
  is under 40 ps is left and reported. The margin was 14 ps in the
  development run and is 15 ps in the flow.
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
30.8 GB.

Port paths against sign-off's reference
=======================================

``signoff run`` on the result, without the function and project groups,
passed every check that it ran, but read less hold at FF than the stage::

    hold/func/FF 0.007502 ns (at least 0), pass_in_data[172] to u_pass_through.west_data[172]$_DFF_P_/D

The stage had read +15.4 ps on that path. The constraints time every port
against the register nearest the clock's mean arrival (``at_mean_arrival``
of the sign-off command's SDC helpers). With SS, TT and FF loaded in one
session that register is the one whose worst offset over the three
corners is least, ``u_decoder.stage_column[1][4]``, and it is 13.2, 10.2
and 8.5 ps later than the ``core_clk`` mean at SS, TT and FF. Sign-off
loads one corner at a time and takes a register at that corner's own mean,
so its input paths launch up to 8.5 ps earlier at FF. The stage now
measures these offsets from the chosen reference registers and takes them
off the slack of every path from an input port before comparing it with
the margin.

Margin and the global route trial
=================================

Trial ``grt5-304ca81`` took the same clock tree through global route with
a hold margin of 5 ps instead of 15 ps, then detailed routing and this
stage with its 14 ps margin but without the port correction. Global route
added 9 hold buffers instead of 2,764 and left setup at +15.0 ps at SS
after detailed routing instead of +10.4 ps. The stage then found 2,375
endpoints under 14 ps and added 2,422 buffers.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - SS
     - +15.0
     - +18.3
     - +11.0
     - +28.6
   * - TT
     - +57.6
     - +59.0
     - +2.3
     - +17.0
   * - FF
     - +72.4
     - +73.6
     - -2.5
     - +9.3

In a session with FF alone, as sign-off times it, the worst hold after
the stage was +6.4 ps on the port path to
``u_pass_through.west_data[143]`` and +9.3 ps on a shift path to
``u_decoder.g_row[23].u_check.message[0]``. Routing every net again had
taken up to 4.7 ps from the stage's estimate, so the flow repairs hold to
15 ps, with the port correction. The stage took 2,072 s and 31.5 GB.
