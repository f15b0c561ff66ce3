==========================================
Hold margins against the routed extraction
==========================================

Three stages repair hold, each on its own parasitics and with its own
margin. The clock tree stage works on placement estimates with 10 ps,
global route on global-route estimates with 5 ps, and the ECO stage on its
extraction of the routed database with 15 ps, after which every net is
routed again. This record measures, on the databases of run
``route-126d9fc`` (release 1.0), how much hold slack each endpoint loses
between a stage's parasitics and the routed extraction, and derives the
three margins from that loss.

Method
======

``make hold-margins`` runs ``scripts/hold_margins.tcl`` once for each
database and parasitic state, with the three corners of the ECO stage (FF,
TT and SS) and the functional constraints. It only reads the databases, so
it was run on the release build with ``FLOW_BUILD`` set to its flow folder
and ``HOLD_MARGINS_DIR`` to a folder of its own. The four sessions ran two
at a time on four threads each, in 5.4 minutes, with at most 3.0 GB each.

.. list-table::
   :header-rows: 1

   * - State
     - Database
     - Parasitics
   * - clock tree estimate
     - ``cts.odb``
     - ``estimate_parasitics -placement``, clock wires on M5, constraints
       read again after the estimate as in the stage
   * - global route estimate
     - ``global_route.odb``
     - ``estimate_parasitics -global_routing`` from the guides kept in the
       database
   * - routed, before the ECO
     - ``detail_route.odb``
     - ``eco_before.spef``, the ECO stage's own extraction
   * - routed again, after the ECO
     - ``eco.odb``
     - ``eco_after.spef``, the same extraction as ``final.spef``

Each session writes the worst hold path of every endpoint (register D, SI
and other check pins, SRAM inputs and output ports, 22,571 in each state)
at each corner, with ``scan_en`` held at 0 by the constraints and with it
free. ``scripts/hold_margins.py`` then compares an endpoint only where its
worst path is the same in both states. The startpoint, the data pins and
the clock leaf pins must match, and every net on them must keep the same
pins and cell masters. An endpoint whose path gained a buffer or a resized
cell between the two states is left out, so the change is that of the
parasitics alone. The change is routed slack less estimated slack, taken
over the endpoints whose estimated slack is under 50 ps. The target stops
when a database, a SPEF file, or a corner and mode of an endpoint list is
missing. It failed as it should on a build without ``eco_before.spef``,
and the comparison failed on an endpoint list whose SS lines with
``scan_en`` free had been removed.

Each session reproduces its stage's own figures. Global route gives
+21.6 ps at SS and +5.1 ps at FF. The ECO stage's extraction gives +11.0,
-2.5 and +2.3 ps at SS, FF and TT before its repair, and +31.3, +9.1 and
+16.8 ps after it. The clock tree state gives +8.6 ps at FF as its stage
did, and +22.0 ps at SS against the stage's +21.5 ps.

Results
=======

Changes in ps for paths launched by a register, in the functional mode.
With ``scan_en`` free every figure is the same, because the timer checks
hold at the scan inputs in both modes.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Corner
     - Endpoints under 50 ps
     - Compared
     - Mean
     - 1st percentile
     - 0.1st percentile
     - Worst
     - Worst under 30 ps
   * - clock tree estimate to routed
     - FF
     - 18,956
     - 18,685
     - +0.2
     - -7.2
     - -10.7
     - -18.4
     - -15.2
   * -
     - TT
     - 14,785
     - 14,693
     - -0.2
     - -8.5
     - -12.6
     - -20.8
     - -17.8
   * -
     - SS
     - 8,213
     - 8,198
     - -0.5
     - -9.5
     - -14.8
     - -25.5
     - -10.8
   * - global route estimate to routed
     - FF
     - 18,726
     - 18,562
     - -0.8
     - -7.9
     - -11.8
     - -16.4
     - -16.4
   * -
     - TT
     - 14,424
     - 14,386
     - -1.1
     - -8.1
     - -12.5
     - -19.3
     - -17.8
   * -
     - SS
     - 7,513
     - 7,513
     - -1.1
     - -11.2
     - -15.3
     - -26.8
     - -15.9
   * - ECO extraction to routing again
     - FF
     - 18,908
     - 13,878
     - 0.0
     - -1.5
     - -2.8
     - -6.5
     - -6.5
   * -
     - TT
     - 14,704
     - 10,323
     - 0.0
     - -1.7
     - -2.8
     - -8.5
     - -8.5
   * -
     - SS
     - 8,364
     - 5,161
     - 0.0
     - -1.6
     - -3.2
     - -12.8
     - no endpoint

The ECO comparison keeps 61 to 73% of its endpoints, because the stage's
resizing and 3,277 buffers changed 6,484 nets. The 3,195 endpoints behind
an ECO buffer, which the stage had left at 15 ps or more in its own view,
end at +13.6 ps at worst at FF, +21.6 ps at TT and +35.3 ps at SS, so they
lost at least 1.4 ps to routing.

The largest losses from the two estimates fall on the decoder's
``stage_shift`` and ``stage_slot`` registers and on a few shift paths. In
the routed database before the ECO, three endpoints at FF are under 0 ps,
all of them shift paths from a pass-through register
(``u_demapper.assembly[192]`` SI at -2.3 ps among them). The ECO stage gave
each of them a buffer, and they end at +15.3 to +17.4 ps. Routing every
net again after the ECO moved the design's worst endpoint,
``u_decoder.g_row[23].u_check.message[0]`` SI, from +15.6 to +9.1 ps at
FF::

    eco, paths launched by a register
      mode          corner  under matched   mean     p1   p0.1  worst   gain   near  worst
      func          FF      18908   13878    0.0   -1.5   -2.8   -6.5    6.5   9917   -6.5
      func          TT      14704   10323    0.0   -1.7   -2.8   -8.5    4.6   4172   -8.5
      func          SS       8364    5161    0.0   -1.6   -3.2  -12.8    5.9      0    nan
      5 worst changes at FF in func (estimate -> routed):
         -6.5   15.6 ->    9.1  u_decoder.g_row[23].u_check.message[0]$_DFFE_PP_/SI
         -6.3   44.7 ->   38.4  u_pass_through.east_data[163]$_DFF_P_/D

Paths from input ports
----------------------

A path launched at an input port is timed from the register that the
constraints choose at the clock's mean arrival, and that register is
chosen again in every state. Its change therefore holds the move of the
reference as well as that of the parasitics, and these paths are reported
apart. Against the routed extraction they gain on average (+5.5 ps at FF
from the clock tree estimate, +3.5 ps from the global route estimate), and
the pass-through registers ``u_pass_through.west_data`` lose the most
(-23.4 ps from the clock tree estimate at FF, on an endpoint at 49.7 ps).
Routing again after the ECO took at most 3.9 ps at FF and 5.2 ps at TT
from them, less than from the register paths.

Derivation
==========

The ECO stage is the last repair, and the block keeps at least 6 ps of
hold at every corner for flat chip timing. Its margin is therefore 6 ps
plus the worst loss, at any corner, of the endpoints whose extracted slack
is under 30 ps. That loss is 8.5 ps at TT, which gives 14.5 ps, rounded
up to 15 ps. An endpoint above 30 ps cannot fall to 6 ps, because the
largest loss that routing again took from any compared endpoint under
100 ps was 13.0 ps (at SS, on an endpoint at 97.3 ps).

The clock tree and global route stages are followed by further repairs,
so their margins need to cover the loss of most endpoints only, and the
ECO stage repairs the rest on the extraction. Taken as the 1st-percentile
loss at the worst corner over endpoints under 50 ps, rounded up, the clock
tree margin is 10 ps (9.5 ps at SS), and under 1% of its endpoints lose
more. The same rule gives 12 ps at global route (11.2 ps at SS, 7.9 ps at
FF), which replaced the 5 ps of release 1.0. With 5 ps, 3.1% of the global
route endpoints at FF and 5.1% at SS lost more than the margin and were
left to the ECO stage.

Buffer count
------------

Each stage's buffers were grouped into chains in series. A chain was taken
to lose its buffers, smallest delay first, while its worst slack less
their delay stays at the margin. At the margin in use the method finds 6
of the clock tree stage's 3,209 buffers and 177 of the ECO stage's 3,277
unneeded, which is its error.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Buffers not needed
   * - clock tree (3,209 buffers)
     - 10 / 8 / 6 / 4
     - 6 / 281 / 731 / 1,196
   * - ECO (3,277 buffers, final extraction)
     - 15 / 13 / 12 / 10
     - 177 / 1,285 / 1,923 / 2,600

A higher margin would have repaired the endpoints that the stage left
between the two margins, about one buffer each. At global route 747
endpoints lie between 5 and 12 ps (55 under 8 ps, 2,721 under 15 ps). In
the ECO stage's view 4,408 endpoints lie between 15 and 19 ps.

Chains in clock order
=====================

``make hold-margins`` ran again on run ``scan-order-1``, whose chains were
ordered from the clock tree and whose global route kept 5 ps. Its ECO
stage added 1,196 buffers and changed 2,343 nets, and routing every net
again took far less than in release 1.0::

    eco, paths launched by a register
      mode          corner  under matched   mean     p1   p0.1  worst   gain   near  worst
      func          FF      18948   17470   -0.0   -1.4   -2.7   -9.1    4.8  12690   -3.0
      func          TT      14424   13132   -0.0   -1.4   -2.7   -6.1    4.7   5648   -2.6
      func          SS       7988    7121    0.0   -1.1   -2.3   -3.4    3.4      0    nan
    eco buffers: endpoints behind a buffer named eco_hold_*, judged at 15.0 ps by the stage
      func          FF       1147   12.2   15.2    2.8

The worst loss under 30 ps is 3.0 ps at FF, and the endpoints behind an
ECO buffer lost at most 2.8 ps. The ECO stage's margin became 6 ps plus
3.0 ps, and 1 ps more because the loss rests on this one run, so 10 ps.
The same run gave 1st-percentile losses of 7.3 ps at TT from the clock
tree estimate and 6.9 ps at FF and TT from the global route estimate. The
flow keeps 10 ps and 12 ps there, the release 1.0 figures, so these two
stages repair more than the chains in clock order need. In that run's
routed database before the ECO, 183 endpoints were under 10 ps and 1,012
under 15 ps.

Release 1.1
===========

``make hold-margins`` ran on the build of run ``route-aaf8137`` (release
1.1), whose stages kept 10, 12 and 10 ps, in 6 minutes::

    clock tree, paths launched by a register
      mode          corner  under matched   mean     p1   p0.1  worst   gain   near  worst
      func          FF      18963   18222    0.3   -5.3   -8.8  -26.5   25.6  13696  -11.3
      func          TT      14562   14104   -0.1   -6.2   -9.2  -21.6   27.9   5956   -9.0
      func          SS       7681    7441   -0.4   -3.1   -7.3   -9.8    9.6      1   -9.8
    global route, paths launched by a register
      func          FF      18713   18543   -0.9   -6.9  -11.9  -28.6   15.1  13631  -13.9
      func          TT      14184   14142   -1.3   -6.9  -10.3  -19.9   14.7   5391   -7.1
      func          SS       6735    6735   -1.3   -4.5   -7.5  -11.1   10.0      1   -7.4
    eco, paths launched by a register
      func          FF      18961   18850   -0.0   -1.5   -2.5   -7.0    4.8  13920   -3.1
      func          TT      14477   14404   -0.0   -1.5   -2.6   -8.3    6.4   6291   -2.7
      func          SS       7920    7910   -0.0   -1.2   -2.3   -3.2    4.9      0    nan
    clock tree buffers: 1278 hold buffers in 932 chains
      margin 10 ps: 8 buffers not needed
      margin 8 ps: 91 buffers not needed
      margin 6 ps: 214 buffers not needed

The rule of the specification (section Hold margins) gives:

.. list-table::
   :header-rows: 1

   * - Stage
     - Measured
     - Margin by the rule
     - Release 1.1
   * - Clock tree
     - 1st-percentile loss 6.2 ps at TT
     - 7 ps
     - 10 ps
   * - Global route
     - 1st-percentile loss 6.9 ps at FF and TT
     - 7 ps
     - 12 ps
   * - ECO
     - worst loss under 30 ps, 3.1 ps at FF
     - 6 + 3.1 + 1 = 10.1, so 11 ps
     - 10 ps

Paths launched at an input port lose more from the clock tree estimate
(1st percentile 14.4 ps at FF, over 336 pass-through endpoints), as in
release 1.0, and are left to the later stages by the same rule.

Release 1.2
-----------

The clean build of release 1.2 (run ``route-299b8dc``) ran with these
margins. Either of two results would have sent the flow back to 10, 12
and 10 ps: an endpoint left below +6 ps by the ECO stage, or more hold
buffers than in release 1.1. Neither happened, so the margins stand::

    before fast setup_ps 70.9 hold_ps 0.5 scan_en_free_hold_ps 0.5
    hold_round 1 endpoints 487
    hold_round 2 endpoints 29
    hold_round 3 endpoints 0
    hold_buffers 516
    after slow setup_ps 15.7 hold_ps 31.1 scan_en_free_hold_ps 31.1
    after fast setup_ps 70.8 hold_ps 7.6 scan_en_free_hold_ps 7.6
    after typ setup_ps 56.6 hold_ps 17.5 scan_en_free_hold_ps 17.5

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.1 margin
     - 1.1 buffers
     - 1.2 margin
     - 1.2 buffers
   * - Clock tree
     - 10 ps
     - 1,278
     - 7 ps
     - 987
   * - Global route
     - 12 ps
     - 242
     - 7 ps
     - 34
   * - ECO
     - 10 ps
     - 109
     - 11 ps
     - 516
   * - All
     -
     - 1,629
     -
     - 1,537

As expected from the gap between the global route margin and the ECO
margin, the ECO stage now repairs the endpoints that the earlier stages
leave between 7 and 11 ps after routing. Before the run, the global route
database of run ``chain-end-2`` (the same placement, tree and repair) was
read with the release 1.1 changes from global route to the routed
extraction applied endpoint by endpoint, which predicted 399 endpoints
under 11 ps; the ECO stage found 487. The ECO stage left hold at +7.6 ps
(FF), and setup at SS at +15.7 ps.

Not checked
===========

The ECO stage judged its second and third rounds with its new buffers'
nets unextracted, and that view was not rebuilt here. Its buffers'
endpoints are judged only against the 15 ps that the stage required. The
buffer counts rest on each buffer's worst slack over all paths through it
and ignore the load that a buffer puts on its driver. The SRAM paths rest
on the kit's typical-only SRAM model and are estimates. The clock tree
state's 0.5 ps difference from its stage at SS was not traced.
