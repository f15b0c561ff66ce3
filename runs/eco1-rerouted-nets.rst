===========================
Nets routed again by ECO 1
===========================

ECO 1 destroyed the wires of every net whose connections it changed and
let the detailed router lay them again, once after placement and once
after the hold repair, with the wires of every other net kept. Sign-off
counts ``nets_rerouted`` = 813 for it, against 432 cells added. This
record sorts those 813 nets by why their wiring changed, to size the
budget of the spare-cell ECO, which routes only tie nets on ECO 1's final
database and must keep ``nets_rerouted`` at 1,500 or fewer.

Method
======

``eco/rerouted_nets.tcl`` reads the final database of the rebuilt base
(run ``route-dc0d165``, the layout of release 1.2) as the start, and the
five databases of ECO 1 run ``eco1-5d376f1``
(placed, routed, repaired, routed again, final), with the stage's
``nets_changed.txt`` and ``eco1.rpt``::

    ECO1_START_DB=build/flow/final.odb ECO1_BUILD=build/eco1 \
        openroad -no_init -exit -threads 4 eco/rerouted_nets.tcl

The wire of each signal net is decoded into its shapes (a segment by
layer, end points, extensions and rule, a via by name and place, a patch
by layer and box), and the shapes are sorted, so that two wires compare
equal when they hold the same shapes in any order. The rule flag of a via
is kept apart, because it does not change the via's geometry. A net is
then new, removed, changed (named in ``nets_changed.txt``), a neighbour
(same connections, different geometry) or, with connections changed but
not listed, unexplained. Changed nets are split into patch and hold-buffer
nets by the database in which their connections changed, and into access
nets by the ``_access_net`` lines that the router's DRT-1231 retries write
to ``eco1.rpt``. ``ECO1_REROUTED_LISTING`` names an optional listing of
every net with its figures.

The run took 109 s and 2.7 GB, on one thread, since the script is Tcl
throughout. With a missing start database it stops with exit status 1::

    rerouted_nets: input build/flow/gone.odb is missing

It did the same without ``ECO1_START_DB`` set, and with a text file in
place of the start database (``database file is not an OpenDB
Database``).

Classes
=======

::

    class                                       nets   clock
    new nets, placement stage                    428       0
    new nets, hold repair                          4       0
    changed nets, patch                           97      20
    changed nets, hold buffers                     4       0
    changed nets, access (DRT-1231)                0       0
    neighbours                                   276      40
    removed nets                                   4       0
    connections changed, not listed                0       0
    total                                        813
    rule flags only, same geometry                 1       1

The total equals sign-off's figure. Sign-off's frozen check writes both
layouts as DEF into its own folder, and their NETS sections, read net by
net, give the same 432 new and 4 removed nets and 380 nets whose routing
text differs. Three of those have the same shapes: ``axil_clk`` carries
the taper flag on two vias in the start and not in the final, and
``core_clk_regs`` and ``delaynet_0_core_clk`` list the same segments in
another order. The remaining 377 are the script's changed nets and
neighbours, so sign-off counts a net as routed again when it is added,
removed or changed in geometry.

The changed list has 538 lines and 533 names, because the repair of run
``eco1-b316881`` appended four names that the repair of ``eco1-5d376f1``
appended again. Every listed name is in the final database and every
listed net changed its wiring. One net was changed by the patch and again
by a hold buffer, and it is counted with the hold-buffer nets. The 20
clock nets among the patch nets are the register-tree leaves that took
the 64 new flops. No routing pass stopped on DRT-1231, so there are no
access nets.

Neighbours
==========

The 276 neighbours are placed by the distance from their changed shapes
to the nearest of the 432 new, 43 reconnected and 4 removed cells.
``over`` counts nets that lost a shape lying on a new cell. A change is
local when its changed shapes fit in a 5 um window, wholesale when it
reaches further and keeps less than half of the start wire, and long
otherwise. The last three columns give the routing pass that moved the
net::

    um         nets  clock   rule   over  local   long  whole  first second   both
    0-2         173      7      5    155    110     57      6    172      5      4
    2-5           9      4      3      0      4      5      0      8      4      3
    5-10         13      7      7      0      8      4      1     13      7      7
    >10          81     22     18      0     49     30      2     63     33     15
    all         276     40     33    155    171     96      9    256     49     29

Each neighbour was then put down to the first cause found within 2 um of
its changed shapes::

    cause                                            nets  clock  first second   both
    non-default rule (clock tree)                      33     33     33     27     27
    new or reconnected cell                           168      2    167      1      0
    wire of a new or changed net                       21      2     19      3      1
    changed wire of a non-default rule net             53      3     36     18      1
    none of these                                       1      0      1      0      0

Two causes account for nearly all of them. The first is the cells' pin
access. Of the 168 nets beside a new or reconnected cell, 154 lost a wire
that ran over a new cell's footprint, 12 passed within 0.18 um (about three
sites) of one and two within 1.7 um. Their changes are small: the median
net gained 2.6 um of wire in a window of 3.5 um, and 108 are local.

The second is the router's own work on the 39 clock nets with a
non-default rule. The router reads their tapered pin access back at
double spacing and marks it as violations (run record Clock spacing rule
at read-back), so each pass works on these nets again wherever they lie.
The first pass moved 38 of them and the second 32, and five came back to
their start geometry in the second pass. With the 53 nets that moved
beside them, they make up 69 of the 81 neighbours that lie over 10 um
from any new cell.

The wires of the 533 new and changed nets moved 21 nets that no cell
explains. One net, ``_015639_``, is 5.7 um from the nearest changed clock
wire and has no cause within 2 um.

The changes reach these layers (every neighbour with the layer among its
changed shapes, and by its highest metal layer)::

    layer       M2    M3    M4    M5    M6    M7    V1    V2    V3    V4    V5    V6
    reaches    273   268   227    96    36     1   143   266   224    94    36     1
    highest      7    41   132    60    35     1     0     0     0     0     0     0

Nearly every neighbour changed on M2 and M3, where the pins are reached,
and most went up to M4 to get round. Of the 95 whose change reached M5 or
M6, 62 are long or wholesale detours.

Routing passes
==============

Kept wires that each pass moved, with the number that still differ from
the start in the final database and the number that came back::

    pass                                       nets  clock   rule  final   back
    first (eco1_placed to eco1_routed)          261     44     38    256      5
    second (eco1_repaired to eco1_rerouted)      54     34     32     49      5
    both                                         34     33     32     29      5
    neighbour wires moved where no router ran: 0

The second pass routed the four hold buffers' nets and moved 54 kept
wires. Of its 49 neighbours only four lie near the hold buffers or their
wires, and the other 45 are the clock nets with a rule and the nets beside
them. It added 20 neighbours that the first pass had not moved, and it
took 954 s.

For the spare-cell ECO
======================

.. list-table::
   :header-rows: 1

   * - Cost
     - ECO 1
     - Spare-cell ECO, from ECO 1's rates
   * - New cells, new nets
     - 432, 432
     - 1,173, 138 tie nets
   * - Changed and removed nets
     - 101 and 4
     - none, if no start net is joined
   * - Neighbours by the cells' pin access
     - 168 (0.39 a new cell)
     - about 460
   * - Neighbours by the new wires
     - 21
     - about 5
   * - Clock nets with a rule and the nets beside them
     - 86 over two passes
     - about 75 in one pass
   * - ``nets_rerouted``
     - 813
     - about 670

The spare-cell ECO is taken as the specification plans it (section ECO 2),
with 69 groups of 15 spares and two ties. The estimate holds while the
sites that the spares take carry no more wires over them than ECO 1's
did. The limit of 1,500 is kept up to about 1.1 neighbours a new cell,
nearly three times ECO 1's rate.

Padding does not buy much. ECO 1 left one free site either side of every
new cell, and of the neighbours that the cells moved, 154 had a wire over
the cell itself. A padding of four sites could have kept at most the 12
that passed within 0.18 um. The lever is the choice of site. A fill site
with no other net's V1, M2 or M3 shape over it leaves the router nothing
to move for the cell's pins, and the start database shows those shapes
before anything is placed.

The second routing pass should be avoided. A tie-only change needs no hold
repair, and each pass of ECO 1 moved the clock nets with a rule and the
nets beside them whatever it routed (74 in the first pass, 50 in the
second). Any fix that would follow routing should be made before the one
routing pass.

Keeping the tie nets on M2 and M3 does no harm, but their layers decide
little. The new and changed wires of ECO 1 moved 21 nets, the cells' pins
168. A tie net kept low stays over its own group, on tracks that the
pins' access takes anyway.

What was not checked
====================

The causes are assigned by distance, not from the router's own records,
and the 2 um and 5 um bounds were chosen from this data. Kept length is
measured along the same track and layer, so a segment that the router
split counts as kept. The rates come mostly from one cluster of cells in
a window of about 59 by 46 um, and the spare groups are spread over the
die, where the wires over the fill sites were not counted. The script
fails on a wire with junction, short or virtual-wire codes, which none of
these databases holds. ``eco1_rerouted.odb`` and ``final.odb`` are the
same file in this build. The comparison of sign-off's DEF files was read
once to match its figure and is not part of the script.
