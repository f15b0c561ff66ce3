=====================================
Setup at SS from release 1.1 to 1.2
=====================================

Setup at SS fell from +31.4 ps in release 1.1 (run ``route-aaf8137``) to
+15.7 ps in release 1.2 (run ``route-299b8dc``). The worst path of release
1.2 runs from ``u_demapper.lane_step[1]`` to
``u_demapper.lanes[1].u_lane.stage1_upper[7]``. In release 1.1 the worst
setup path was the output path from ``axil_rst_n`` to ``s_axil_rvalid``,
and no path between registers was under +48.9 ps (Carnedd-REC integration
notes of release 1.1, section Timing views). The two releases share the
placement, and the path has the same cells, positions, clock leaves and
slack (+40.33 ps) in both clock tree databases. They part at global route.
The global router's estimate made the path 15 ps slower in release 1.1, at
the sinks of its 78-load buffer net, so that stage's setup repair moved the
launch flop and its buffer to SLVT there and left them LVT in release 1.2.

Runs
====

Release 1.2 was read from the databases of ``route-299b8dc``. For release
1.1 the clock tree and global route were built again as run
``grt-c6d9b37``. Commit c6d9b37 gives the same stage keys as the
stamps of ``route-299b8dc`` for synthesis through detailed placement
(computed from the flow's stamp rule on c6d9b37 and compared line by line),
so those databases and their stamps were copied with their times, and
``nice -n 10 make global-route NUM_CORES=8`` ran the clock tree (286 s) and
global route (462 s) stages only. Detailed routing was not run. The rebuild
repeats the figures of release 1.1: 1,278 hold buffers at the clock tree,
242 at global route, +9.9 ps at SS and no overflow.

Each database was read in OpenROAD on four threads with the functional
constraints and the stage's own parasitics: the placement estimate with
clock wires on M5 for the clock tree, ``estimate_parasitics
-global_routing`` for global route, and ``eco_before.spef`` and
``final.spef`` for the routed and final databases of ``route-299b8dc``.
``report_checks -path_delay max -from -to`` and ``-through`` gave the path
at SS, and the instances of each database were listed with master and
position and compared. The global route figures before repair are the
stage's own report.

Cause
=====

Global route begins with the same tree and the same cells on this path in
both runs. Its first report differs only at the sinks of ``net4714``, which
the BUFx24 ``place4715`` drives to 78 loads. The global-route estimate gave
the stage through ``_055792_`` (wire and NAND) 17.6 ps more delay in
``grt-c6d9b37``::

    grt-c6d9b37, global_route_before_repair
        78   72.50   45.12   68.16  494.85 v place4715/Y (BUFx24_ASAP7_75t_L)
         1    0.50   39.61   81.52  576.38 ^ _055792_/Y (NAND2x1_ASAP7_75t_L)
                                    -16.59   slack (VIOLATED)

    route-299b8dc, global_route_before_repair
        78   72.44   52.33   69.74  496.45 v place4715/Y (BUFx24_ASAP7_75t_L)
         1    0.50   33.74   63.89  560.34 ^ _055792_/Y (NAND2x1_ASAP7_75t_L)
                                     -1.99   slack (VIOLATED)

The stage then repairs setup to a margin of 15 ps. In ``grt-c6d9b37`` this
path was the worst endpoint, 31.6 ps short of the margin, and the repair
swapped the Vt of 54 cells. Among them were the launch flop
(``SDFHx4_ASAP7_75t_L`` to ``_SL``), ``place4715`` (``BUFx24_ASAP7_75t_L``
to ``_SL``) and four further cells of the path (``_058456_``,
``_058466_``, ``_058907_``, ``_104786_``). In ``route-299b8dc`` the path
needed 17 ps. Of the 21 cells that the repair resized there, only
``_055797_`` is on the path (NOR2x1 SLVT to NOR2x2 LVT), and the launch
flop and ``place4715`` stayed LVT. That took the path to +16.18 ps, just
over the margin, where the repair stops. The first row of the repair and
its summary in each global route log::

    grt-c6d9b37
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -16.594 |    -5084.7 |      -36.1 |     13 | u_demapper.lanes\[1\].u_lane.stage1_upper\[7\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 71 instances: 17 up, 0 up match, 0 down, 54 VT

    route-299b8dc
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -4.918 |    -5067.2 |       -6.9 |      9 | s_axil_rvalid
    [INFO RSZ-0051] Resized 21 instances: 16 up, 0 up match, 0 down, 5 VT

Both swapped cells lie on every path from ``lane_step[1]`` through
``place4715``, so
release 1.1 kept about 28 ps of them (clock to output 56.7 against
72.7 ps, buffer stage 58.1 against 69.7 ps) and the path ended at +62.3 ps
at global route. The estimate of release 1.2 was the optimistic one. The
routed extraction of ``route-299b8dc`` gives the wire to ``_055792_/B``
47.8 ps, close to the 48.7 ps that ``grt-c6d9b37`` estimated, against the
36.0 ps of its own global route. Once routed, the skew against the path
was about 5 ps smaller, which made up for the slower wires of ``net4714``,
and the ECO stage moved ``_055797_`` to SLVT on the branch through
``_055792_``. The path ended at +15.7 ps through ``_056125_``, the branch
that was worst after the repair at global route.

The clock does not take part. Both registers keep their leaves
(``clkbuf_leaf_182_u_demapper.datapath_clk`` and
``clkbuf_leaf_10_u_demapper.datapath_clk``, both BUFx8), and at each stage
their clock arrivals in the two runs agree within 0.2 ps. No hold buffer is on the path or loads one of
its nets at any stage, and both registers keep their scan neighbours. The
three chain ends moved by release 1.2 lie 28 um or more from the path's
cells. The two clock tree databases differ in 291 hold buffers, which
release 1.2's 7 ps margin left out, and in 753 cells moved by
legalization. None of those buffers lies within 5 um of the box around
the pins of ``net4714``, and 20 of the moved cells do. The router's
topology for the net most likely changed through congestion elsewhere,
which this trace did not isolate.

No fix was made, because the base is unchanged here. In memory, on the
final database of ``route-299b8dc`` with its own SPEF, moving the launch
flop and ``place4715`` to SLVT gives the path +43.0 ps. The worst setup
path at SS then becomes ``s_axil_rvalid`` at +29.2 ps, the worst register
path is +35.0 ps, and hold at FF stays at +7.6 ps. That figure is an
estimate, since the SPEF was not extracted again.

Figures
=======

Path from ``u_demapper.lane_step[1]`` to
``u_demapper.lanes[1].u_lane.stage1_upper[7]`` at SS in ps. Design setup is
the worst setup slack at SS of each database. Skew is the launch arrival
less the capture arrival and the reconvergence credit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree, both runs
     - Global route, ``grt-c6d9b37``
     - Global route, ``route-299b8dc``
     - Final, ``route-299b8dc``
   * - Design setup
     - +0.9 (``s_axil_rvalid``)
     - +9.9 (``s_axil_rvalid``)
     - +9.9 (``s_axil_rvalid``)
     - +15.7 (this path)
   * - Path slack before repair
     -
     - -16.6
     - -2.0
     -
   * - Path slack
     - +40.3
     - +62.3
     - +16.2
     - +15.7
   * - Launch and capture clock arrival
     - 344.6, 300.1
     - 354.0, 309.9
     - 354.0, 309.8
     - 324.5, 286.9
   * - Skew against the path
     - 18.4
     - 17.5
     - 17.6
     - 12.7
   * - Launch flop, clock to output
     - SDFHx4 LVT, 73.8
     - SDFHx4 SLVT, 56.7
     - SDFHx4 LVT, 72.7
     - SDFHx4 LVT, 71.8
   * - ``place4715``, wire in and cell
     - BUFx24 LVT, 68.2
     - BUFx24 SLVT, 58.1
     - BUFx24 LVT, 69.7
     - BUFx24 LVT, 72.3
   * - Wire to ``_055792_/B``
     - 21.1
     - 48.7
     - 36.0
     - 47.8
   * - Data path, launch clock to D
     - 891.2
     - 870.3
     - 916.3
     - 921.5
   * - Hold buffers within 10 um of the path
     - 13 (``grt-c6d9b37``), 9 (``route-299b8dc``)
     - 23
     - 11
     - 33

The routed database of ``route-299b8dc`` before the ECO stage gives the
path +15.3 ps and the design +15.2 ps. In release 1.1 the ECO stage
recorded +31.4 ps at SS on the output path, and the sign-off run put every
register path at +48.9 ps or more. In release 1.2 the same output path
has +29.2 ps.

.. list-table::
   :header-rows: 1

   * - Item, the same in every database compared
     - Value
   * - Launch flop ``u_demapper.lane_step[1]``
     - at (95.20, 45.90) um, QN to 10 loads over 42.1 um (half perimeter)
   * - Capture flop ``stage1_upper[7]``
     - at (94.39, 77.76) um, SDFHx2 LVT
   * - ``place4715``
     - at (90.13, 81.00) um, 78 loads within x 83.7 to 90.5 and y 80.7 to
       96.7 um
   * - Launch leaf
     - ``clkbuf_leaf_182``, BUFx8 at (97.36, 46.17) um, 7 sinks
   * - Capture leaf
     - ``clkbuf_leaf_10``, BUFx8 at (94.99, 78.30) um, 10 sinks
   * - Scan neighbours
     - ``next_decided[59]`` to ``lane_step[1]`` to ``early_step[1]``, and
       ``stage1_upper_valid[1]`` to ``stage1_upper[7]`` to
       ``stage1_lower[7]``

Not checked
===========

Release 1.1 was not routed again, so its routed and final figures for this
path rest on the release records, which give only the worst register path.
The change of the output path ``s_axil_rvalid`` from +31.4 to +29.2 ps was
not traced. Which difference between the two clock tree databases, the hold
buffers or the three chain ends, changed the global route of ``net4714``
was not isolated. The Vt swap was timed in memory on the existing SPEF and
not routed. Only SS in the functional mode was traced.
