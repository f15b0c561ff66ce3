=====================
Hold buffers by cause
=====================

The routed database of run ``route-30cfe7b`` holds 5,973 hold buffers, all
BUFx2 and named ``holdN`` by ``repair_timing``. Two repairs in the scripts
of commit 30cfe7b put them in. The clock tree stage (``flow/cts.tcl``,
10 ps margin, placement parasitics) inserted 3,209 and the global route
stage (``flow/global_route.tcl``, 15 ps margin, global-route parasitics)
inserted 2,764, as the two stage logs report. Every buffer of the first
round is still in the final database.

Method
======

``make hold-buffers`` runs ``scripts/hold_buffers.tcl`` on ``final.odb``
with ``final.spef`` at one corner, fast by default, in mode ``func``. A
buffer that is already in ``cts.odb`` belongs to the first round. For each
buffer the worst hold path through its output names the endpoint that its
chain serves, the startpoint and the two clocks. The endpoint sets the
class, taken in this order:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoint
   * - ``sram_input``
     - an SRAM input pin
   * - ``shift``
     - a scan input (SI)
   * - ``crossing``
     - launched on one clock and captured on the other
   * - ``port``
     - launched at an input port, or a register on a port path
   * - ``other``
     - any other register input

The timer's report of each endpoint's worst path gives the rest: the
capture minus launch clock arrival less the credit for their shared clock
path (skew), the uncertainty, the library hold time, the data delay from
the launch clock pin without the hold buffers, and the delay of each
round's buffers. Each scan input is also traced back through buffers to its
neighbour in the chain, and every tenth pair without a hold buffer (714
pairs) is reported the same way. With ``HOLD_DB`` pointed at ``place.odb``
the script stops with ``hold_buffers: FAIL no hold buffer``.

Results
=======

From ``make hold-buffers`` at the fast corner (worst hold slack +2.4 ps),
times in ps:

.. code-block:: text

   class        round_1  round_2  buffers  chains  endpoints
   sram_input       136       72      208     200        198
   shift           2088     2273     4361    3179       3180
   crossing         134      194      328     310        205
   port             780       72      852     486        282
   other             71      153      224     191        185
   total           3209     2764     5973    4366       4050

   medians over each class's endpoints, ps
   class       endpoints      skew  crpr_credit uncertainty  hold_time data_unbuffered  buffer_delay    slack    logic
   sram_input        198     -10.4          0.0        8.0       50.0            54.2          12.9     20.9        1
   shift            3180       7.6         18.6        8.0        4.8            28.6          12.6     23.0        0
   crossing          205      37.2          0.0       28.0        4.6            69.6          18.2     20.2        2
   port              282      33.2          0.0        8.0        4.7            56.6          13.2     18.7        0
   other             185      11.5         18.4        8.0        4.8            33.8          11.4     21.9        1

   shift pairs   count  distance_um  same_leaf   buffers_each  reported         skew crpr_credit     data
   buffered       3213          2.2         0%           1.37      3172          7.6      18.6     28.6
   unbuffered     7147          1.7        52%           0.00       714          0.3      22.4     33.5

   core_clk at fast: mean 180.4 ps, skew 51.1 ps over 9747 registers
   SRAM clock lead at fast: 32.8 to 50.6 ps over 9 SRAMs
     port registers with a hold buffer 223, clock offset from the mean median 0.1 ps; without 541, median -7.0 ps
   axil_clk at fast: mean 172.1 ps, skew 15.0 ps over 621 registers

The same script at the slow corner (``HOLD_CORNER=slow``, worst hold slack
+19.3 ps) gives nearly the same split (shift 4,385, port 851, crossing 326,
other 214, SRAM inputs 197) and measures 75.4 ps of ``core_clk`` skew and
an SRAM lead of 52.1 to 84.7 ps.

Slack without each round
------------------------

Each round's buffer delay on an endpoint's worst path is taken off its
final slack at the fast corner. The endpoint then falls below zero (it
needed the round for hold itself), below the round's margin only, or stays
above both.

.. list-table::
   :header-rows: 1

   * - Class
     - Round 1 endpoints
     - below 0
     - below 10 ps only
     - Round 2 endpoints
     - below 0
     - below 15 ps only
   * - ``shift``
     - 1,378
     - 461
     - 662
     - 2,269
     - 32
     - 2,149
   * - ``port``
     - 248
     - 207
     - 39
     - 72
     - 6
     - 65
   * - ``crossing``
     - 85
     - 51
     - 24
     - 133
     - 22
     - 107
   * - ``sram_input``
     - 132
     - 26
     - 85
     - 74
     - 7
     - 64
   * - ``other``
     - 58
     - 9
     - 35
     - 153
     - 1
     - 150
   * - total
     - 1,901
     - 754
     - 845
     - 2,701
     - 68
     - 2,535

Causes
======

Shift paths take 73% of the buffers. A shift path is a flop's QN wired
straight to its neighbour's SI, 28.6 ps at the fast corner, and it must
cover the skew, 8 ps of uncertainty, 4.8 ps of hold time and the repair's
margin. The chains are stitched from placement before the tree is built,
so the tree's leaf clusters do not follow the chain order. None of the
3,213 neighbour pairs with a hold buffer share a leaf clock net, against
52% of the 7,147 pairs without one. Their distance is hardly different
(median 2.2 against 1.7 um). On separate leaves the capture clock is later by a
median 7.6 ps after a credit of 18.6 ps, against 0.3 ps after 22.4 ps in
the sample of unbuffered pairs, so the pairs lose about 7 ps to the leaf
boundary. That is enough to put them under the margin but seldom under
zero: in the second round 2,149 of 2,269 shift endpoints would have met
hold without their buffers and missed only the 15 ps margin.

Port paths take 852 buffers, 826 of them on paths from an input port
(``s_quad_tdata`` 539, ``s_synd_tdata`` 110, ``s_axil_wdata`` 75,
``pass_in_data`` 68). The minimum input delay is 0 ps from the register
nearest the clock mean, and the timer gives no shared-path credit between
that reference and the capturing register. The path through ``hold6064``
(``s_quad_tdata[1]`` to ``u_quad_ingest.beat_data[1]``) shows the reference
clock pin at 168.2 ps and the capture at 200.0 ps at the fast corner, 12 ps
before and 20 ps after the 180.4 ps mean. Across the class the median skew
is 33.2 ps. The port registers that needed a buffer sit later on the tree
than those that did not (median offset from the mean +0.1 against -7.0 ps
on ``core_clk``). These are true hold fixes: 207 of the 248 endpoints of
the first round would fail hold at the fast corner without them.

Crossings take 328 buffers, 304 of them from ``axil_clk`` into
``core_clk``. A crossing carries 28 ps of hold uncertainty, the 8 ps of its
clock plus the 20 ps allowed between the two clock ports, and the two trees
share no clock path, so none of their derate is credited. The median skew
on the crossing paths is 37.2 ps, although the ``axil_clk`` mean is only
8.3 ps ahead of ``core_clk`` at the fast corner.

SRAM inputs take 208 buffers, 204 of them on write data (``wd_in``). The
SRAM model asks for 50 ps of hold at both corners. The clock lead that is
set for 60 ps at the slow corner is 32.8 to 50.6 ps at the fast one, and on
the served paths, after derates and without credit, the SRAM clock leads
the launching register by a median of only 10.4 ps. The write data then
needs about 48 ps plus the margin against a median 54.2 ps. At the slow
corner none of these endpoints would fail hold or the margin without their
buffers, so the lead meets the SRAM hold there but not at the fast corner.

The other class (224 buffers) serves registers with a median of one logic
cell between them, such as the decoder's ``stage_column`` and
``stage_slot`` stages and the check units' ``q_delay`` lines, where an
inverter joins QN to D. Their median skew is 11.5 ps. Its second round, like the shift class's, was for the
margin (150 of 153 endpoints).

The second round as a whole was for the 15 ps margin at global route: 68 of
its 2,701 endpoints would fail hold at the fast corner without it, and
2,535 would pass short of the margin. The first round, at the clock tree
with 10 ps, fixed real misses at 754 of 1,901 endpoints. The 75.4 ps
``core_clk`` skew at the slow corner (51.1 ps at the fast one) spans the
whole tree, and the served paths see far less of it. Their buffers come
from the margins, the leaf boundaries between chain neighbours, and the
derates that no shared clock path credits.

After the change: run route-126d9fc
===================================

The cause that the scripts could remove at once was the 15 ps margin at
global route, whose round was almost all margin. Global route now keeps
5 ps, and judged there, on the same clock tree, its round fell from 2,764
buffers to 9. The hold margin that the block must keep moved to the ECO
stage, which repairs on the extracted routing with 15 ps, because routing
every net again takes up to 4.7 ps from its estimate and the block keeps
6 ps for flat chip timing. ``make hold-buffers`` on the final database of
``route-126d9fc`` (``HOLD_MARGINS`` 10, 5 and 15 ps for the clock tree,
global route and ECO rounds; worst hold slack +9.1 ps at the fast corner):

.. code-block:: text

   class        round_1  round_2  round_3  buffers  chains  endpoints
   sram_input       135        0       98      233     221        193
   shift           2064        9     2631     4704    3476       3489
   crossing         134        0      183      317     300        233
   port             781        0      147      928     577        299
   other             95        0      218      313     293        268
   total           3209        9     3277     6495    4867       4482

.. list-table::
   :header-rows: 1

   * - Class
     - ``route-30cfe7b``
     - ``route-126d9fc``
   * - SRAM inputs
     - 208
     - 233
   * - shift paths into SI
     - 4,361
     - 4,704
   * - crossings between the clocks
     - 328
     - 317
   * - port registers
     - 852
     - 928
   * - other
     - 224
     - 313
   * - total
     - 5,973
     - 6,495

The count rose by 522, and the hold kept rose with it: from +2.4 ps at FF,
under the 6 ps that flat chip timing needs, to +9.1 ps. Of the 3,195
endpoints that the ECO round served, 41 would fail hold at the fast corner
without their buffers and the rest are margin. The shift class keeps its
cause: none of the 3,482 buffered chain neighbours share a leaf clock net,
against 54% of the 6,878 unbuffered ones. Ordering each chain by the
clock tree's leaves would remove most of that class. It was not done for
this release: the chains are stitched from placement before the tree is
built, so it needs a second stitching after the tree, with a new chain
file for the scan shift simulation and the floorplan check.

Hold at every corner and mode: runs route-dc0d165 and eco1-5d376f1
==================================================================

``make hold-buffers`` now reads the worst hold first at the three corners
that sign-off times (SS, FF and TT) in both modes, ``func`` and
``scan_shift``, each in an OpenROAD session of its own, and only then
classifies the buffers at the fast corner in mode ``func``. Every reading
takes ``final.spef``. ASAP7 has one set of extraction rules, and the three
extractions of sign-off's ECO 1 run differ from ``final.spef`` only in
their date line. A corner can be given its own file (``HOLD_SPEF_SLOW``,
``HOLD_SPEF_FAST``, ``HOLD_SPEF_TYPICAL``). The check fails when a reading
is missing, when a loaded net of any reading has no parasitics, or when the
line of the worst hold is absent.

On ECO 1 the former reading gave +5.9 ps at FF, where sign-off gives
+9.5 ps. The SDC counts the port delays from the register nearest the mean
clock arrival, which ``at_mean_arrival`` picks while the SDC is read. The
script read the SDC before the SPEF, so the register was picked on a clock
tree without wire parasitics (``u_decoder.g_row[19].u_check.final_min2[0]``
for ``core_clk``, where sign-off picks
``u_decoder.g_row[29].u_check.q_delay[7][0]``). The worst path was then the
port path from ``s_quad_tdata[87]`` into ``u_quad_ingest.beat_data[87]`` at
+5.9 ps, which sign-off puts at +10.3 ps. The readings now take the SPEF
before the SDC and again after it, for the SDC's port loads. On the base
the worst path is an SRAM input, so the former reading was already right
there (+7.6 ps).

Mode ``scan_shift`` showed a second difference. The kit's ICG views give
one of their two CLK to GCLK fall arcs the condition
``(ENA) + (!ENA * SE)``. With ``scan_en`` at 1 that condition is true, and
the timer of the installed OpenROAD then disables the unconditional
CLK to GCLK arc, which is the only one with a rise table. No rising clock
edge passes the six clock gates, so that on ECO 1 only 5,807 of 22,690
hold endpoints were timed, the mean arrival was taken over 2,345 of 10,432
registers, and FF gave +5.6 ps on another port reference. Sign-off reads
copies of the SEQ views without that condition. The check writes the same
copies into its output folder (they equal sign-off's apart from white
space) and fails unless the condition is found on every clock gate of
every view.

From ``make hold-buffers`` on ECO 1:

.. code-block:: text

   corner   mode         slack_ps  endpoints  unannotated  worst_endpoint
   slow     func            29.79      22699            0  u_pass_through.west_data[130]$_DFF_P_/D
   slow     scan_shift      29.79      22690            0  u_pass_through.west_data[130]$_DFF_P_/D
   fast     func             9.53      22699            0  u_msg_mem1.u_ram/wd_in[244]
   fast     scan_shift       9.53      22690            0  u_msg_mem1.u_ram/wd_in[244]
   typical  func            17.15      22699            0  u_demapper.next_decided[50]$_DFFE_PP_/SI
   typical  scan_shift      17.15      22690            0  u_demapper.next_decided[50]$_DFFE_PP_/SI
   hold_buffers: worst hold slack 9.53 ps at fast func, u_msg_mem1.u_ram/wd_in[244]

.. list-table:: Worst hold slack in ps, the check against sign-off's report
   :header-rows: 1

   * - Corner
     - Mode
     - ``route-dc0d165``
     - sign-off
     - ``eco1-5d376f1``
     - sign-off
   * - SS
     - ``func``
     - +30.07
     - +30.072
     - +29.79
     - +29.787
   * - SS
     - ``scan_shift``
     - +30.07
     - +30.072
     - +29.79
     - +29.787
   * - FF
     - ``func``
     - +7.60
     - +7.602
     - +9.53
     - +9.532
   * - FF
     - ``scan_shift``
     - +7.60
     - +7.602
     - +9.53
     - +9.532
   * - TT
     - ``func``
     - +17.54
     - +17.538
     - +17.15
     - +17.153
   * - TT
     - ``scan_shift``
     - +17.54
     - +17.538
     - +17.15
     - +17.153

The two agree to the last digit that sign-off writes, on the same worst
endpoint at every corner. The timed hold endpoints agree as well: 22,571 in
``func`` and 22,562 in ``scan_shift`` on the base, 22,699 and 22,690 on
ECO 1. The buffer counts and classes are as before, and so are the three
targets (ECO 1: 145 on scan inputs, 1,541 in all, 63,463 cells). The slack
figures moved in the port class, whose paths now count from sign-off's
reference registers, and by one endpoint in the third shift round. On
ECO 1 the port class's median slack rose from 12.7 to 16.9 ps, and its
first-round endpoints that would fail without their buffers fell from 187
to 168. The standard-cell target is now the make
variable ``HOLD_CELL_LIMIT`` (64,000 by default).

``make hold-buffers-bad`` stops each run after the readings. A missing
SPEF for the slow corner and a SPEF for the typical corner cut after its
first 20,000 nets are both rejected, while the readings pass on
``final.spef``:

.. code-block:: text

   rejected as expected: missing
   hold_buffers: FAIL HOLD_SPEF_SLOW: .../bad-inputs/none.spef: no such file
   rejected as expected: partial
   FAIL parasitics_typical_func 45367 loaded nets without parasitics
   FAIL parasitics_typical_scan_shift 45367 loaded nets without parasitics

The readings take about 1.5 minutes (five sessions on one thread each, then
the fast ``func`` one), and the whole check 5.5 minutes on eight threads
(328 s on ECO 1, 333 s on the base).

Not checked
===========

The slack without a round is an estimate. It keeps the final extraction,
while the repairs worked on placement and global-route parasitics, and it
ignores the load that a buffer puts on its driver. The SRAM figures rest
on the kit's typical-only SRAM model and are estimates. The buffers are
classified in mode ``func`` at one corner only, in which the timer still
checks hold at the scan inputs. The readings at every corner and mode give
the worst slack alone. They read the port settings of the sign-off
configurations through the SDC, since those entries are limits that the SDC
is held to, not delays that sign-off applies. They leave out the RVT views,
which sign-off also reads, because the layouts hold no RVT cell. Pairs
without a hold buffer were reported on a one-in-ten sample.
