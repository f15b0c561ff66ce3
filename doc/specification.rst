==========================================
Carnedd-REC reconciliation decoder
==========================================

Carnedd-REC is one reconciliation engine of a continuous-variable QKD
receiver. It takes a frame of 2,048 quadratures and the peer's syndromes for
the frame's four slices, decodes the slices in order with a layered offset
min-sum QC-LDPC decoder, and returns the corrected slice bits, four per
quadrature. The receiver carries 20 engines that are dealt frames round-robin
from a stream of 10^9 quadratures per second, so each engine must finish a
frame every 20 x 2,048 = 40,960 cycles of the 1.0 GHz core clock.

The block is hardened flat on ASAP7 as the level ``carnedd_rec``, with nine
SRAM macros and about 50,000 standard cells. Ports, registers, stream framing
and reset behaviour are given in the interface description. This document
gives the function, the micro-architecture and the derived budgets.

Function
========

Slices
------

A quadrature ``x`` is a 16-bit two's complement number with 12 fraction bits.
The 15 thresholds ``T1`` to ``T15`` (register THRESH) cut the line into 16
intervals. They must be non-decreasing; for other values the likelihoods are
unspecified. Interval ``k`` (0 to 15) is ``T(k) <= x < T(k+1)``, with
``T(0)`` at minus infinity and ``T(16)`` at plus infinity. The peer labels
its own quadrature ``y`` with the index ``k`` of its interval, and slice ``s``
(0 to 3) of a quadrature is bit ``s`` of that label, so slice 0 is the least
significant bit. Each slice of a frame is a code word of 2,048 bits; bit ``n``
of slice ``s`` belongs to quadrature ``n``.

The slices are decoded in the order 0, 1, 2, 3. The likelihoods of slice ``s``
are conditioned on the final decisions of slices 0 to ``s-1`` of the same
quadrature.

Demapper
--------

For slice ``s`` and a quadrature ``x`` whose earlier slices were decided as
the value ``B`` (bits 0 to ``s-1``), the demapper forms the max-log
likelihood ratio from interval distances and a piecewise-linear table of the
Gaussian log tail probability. All arithmetic is exact integer arithmetic.

1. Interval distance, for each interval ``k``:
   ``dist(k) = max(0, T(k) - x, x - T(k+1))``, where a missing bound gives no
   term. The result is clamped to 65,535.
2. Candidate sets: ``S(v)`` holds the intervals ``k`` with
   ``k mod 2^s = B`` and bit ``s`` of ``k`` equal to ``v``.
3. ``d(v)`` is the smallest ``dist(k)`` over ``S(v)``.
4. Table look-up: ``u = min(d(v) >> DSHIFT, 4095)``, ``i = u >> 8``,
   ``f = u mod 256``, and
   ``cost(v) = 256 * C(i) + (C(i+1) - C(i)) * f``,
   with the knots ``C(0)`` to ``C(16)`` of register LOGCDF (10-bit unsigned,
   in quarters of a likelihood LSB) and ``DSHIFT`` of register DEMAP.
5. ``raw = cost(1) - cost(0)``, in units of 1/1024 LSB.
6. Rounding to nearest, ties away from zero:
   ``L = sign(raw) * floor((|raw| + 512) / 1024)``, then saturation to the
   7-bit symmetric range -63 to +63.

Because the thresholds are non-decreasing, ``dist(k)`` falls towards the
interval that holds ``x`` from either side, so ``d(v)`` is the distance to
the nearest member of ``S(v)`` at or below that interval or the nearest at or
above it. The demapper computes it that way, from the interval index of
``x`` and two threshold look-ups for each ``v``, which gives the same result
with far less logic than the minimum over all 16 intervals.

A positive likelihood favours bit value 0. The hard decision of a likelihood
or posterior is 1 when it is negative and 0 otherwise. Software normally
loads ``C`` with the scaled negative log of the Gaussian tail probability at
distance ``i * 2^(8+DSHIFT)`` LSBs, so that ``C(0) = 0`` and ``C`` rises, but
the block accepts any values.

Code
----

Each slice uses a quasi-cyclic code with circulant size Z = 32, 64 block
columns and up to 64 block rows (layers). Slice ``s`` uses the layer count
``L(s)`` (2 to 64) and the base-matrix rows ``F(s)`` to ``F(s) + L(s) - 1``,
taken modulo 64, where ``F(s)`` is the slice's first layer. A base-matrix
row has eight slots. A valid slot holds a block column ``c`` and a shift
``h``, and row ``r`` (0 to 31) of the layer then checks code bit
``32c + ((r + h) mod 32)``. A block column may appear at most once in a
layer. Row ``r`` of layer ``i`` of slice ``s`` must have an even parity over
its code bits when the syndrome bit ``r`` of that layer (syndrome word
``i`` of slice ``s``) is 0, and an odd one when it is 1.

Decoding
--------

Posteriors are 8-bit saturating (-127 to +127), check-to-variable messages
are a sign and a 5-bit magnitude, and the offset is one LSB. A slice starts
with every posterior equal to its channel likelihood. An iteration runs the
slice's layers in order. For each row of a layer and each valid slot ``j``
of the layer:

1. ``Q(j) = sat8(P(j) - R_old(j))``, where ``R_old`` is the row's message from
   the previous iteration, and 0 in iteration 0.
2. ``m(j) = min(|Q(j)|, 31)``. The row keeps the smallest magnitude ``min1``
   and its slot ``idx`` (on equal magnitudes the lower slot number), the
   second smallest ``min2`` (equal to ``min1`` when two slots share the
   smallest), and the parity ``p``: the syndrome bit XOR the sign bits of
   every ``Q(j)``.
3. ``R_new(j)`` has the magnitude ``max(0, (j = idx ? min2 : min1) - 1)``
   and the sign bit ``p XOR sign(Q(j))``.
4. ``P_new(j) = sat8(Q(j) + R_new(j))``.

Here ``sat8`` saturates to -127 to +127, and a sign bit is 1 for a negative
number. With a single valid slot, ``min2`` stays at its start value of 31.

An iteration is clean when, in every row of every layer, the parity of the
hard decisions of the posteriors as read (before the update) equals the
syndrome bit, and no posterior write changes the hard decision of the value
that its own slot read. A decision that changes in one layer and changes
back in a later one therefore still makes the iteration unclean. A row with
no valid slot has an even parity, so it mismatches when its syndrome bit is
1. With early stop on
(CTRL), a slice ends after its first clean iteration; it always ends after
its iteration limit. A slice fails when its last iteration was not clean.
The iteration count is part of the bit-exact result.

The decisions of a slice are the hard decisions of its final posteriors.
``m_key_tuser`` is 1 on every beat of a frame in which any slice failed.

Reference model
---------------

The Python model (``model/``) implements this function bit-exactly, together
with the decoder's issue order and layer timing, so that the frame cycle
count of a code is known before the RTL runs. Its code compiler writes the
base-matrix image of a code, and its vector generator writes the test cases
in ``tests/cases/``.

Micro-architecture
==================

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Work
   * - Quadrature ingest
     - ``quad_ingest``
     - writes beats into ``u_quad_mem``, checks framing
   * - Syndrome ingest
     - ``synd_ingest``
     - writes beats into ``u_synd_mem``, checks framing
   * - Demapper
     - ``demapper``, ``demap_lane``
     - ``DEMAP_LANES`` likelihoods a cycle into the posterior store and the
       decision memory
   * - Decoder
     - ``ldpc_decoder``
     - holds the sequencer, the posterior store, the rotators and the check
       units
   * - Layer sequencer
     - ``layer_sequencer``
     - reads the base matrix, orders each layer's slots, keeps the hazard
       scoreboard, times the layers
   * - Posterior store
     - ``posterior_store``
     - two banks and the bank table
   * - Rotators
     - ``circulant_rotator``
     - forward and back rotation of 32 posteriors, five stages
   * - Check units
     - ``check_unit`` (32)
     - one row each: Q, min finder, message delay line, R and P update
   * - Frame control
     - ``frame_control``
     - frame pairs, slice order, iteration limits, early stop, drops
   * - Key output
     - ``key_output``
     - reads the decision memory and sends 256 beats
   * - Registers
     - ``axil_regs``
     - AXI4-Lite slave, configuration, status and the base-matrix window
   * - Pass-through
     - ``pass_through``
     - two flop stages on the frame bus
   * - Wrappers
     - ``sram_256x128``, ``sram_64x256``, ``sram_256x32``, ``clock_gate``
     - macros and the ICG cell

A frame is processed as follows. The quadrature beats are written to
``u_quad_mem`` in arrival order. Once the whole quadrature frame is in, the
demapper runs slice 0: for each block column it reads the quadratures and
the earlier slices' decisions, and writes 32 likelihoods (sign-extended to
8 bits) into the posterior store and their hard decisions into
``u_dec_mem``. Once the syndrome frame is in and the slice is demapped, the
decoder runs the slice's layers for up to its iteration limit. Every
posterior write also writes that block column's 32 hard decisions to
``u_dec_mem``, so the decisions are final when the slice ends. After slice 3
the key output reads ``u_dec_mem`` and sends the frame. The demapper does
not start the next frame until the key output has read the last word.

Demapping of slice 0 waits for the quadrature frame's last beat instead of
following the write pointer. This costs 256 cycles on the first frame of a
stream only, since later frames are loaded while the previous frame decodes.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Word and address
     - Users
   * - ``u_quad_mem``
     - ``fakeram_256x128``
     - beat ``b`` at address ``b``
     - ingest (write), demapper (read)
   * - ``u_post_mem0``, ``u_post_mem1``
     - ``fakeram7_64x256``
     - block column ``c`` at address ``c``, posterior ``j`` in bits
       ``8j+7:8j``
     - demapper (write), decoder (read and write)
   * - ``u_msg_mem0`` to ``u_msg_mem2``
     - ``fakeram7_64x256``
     - layer ``i`` of the slice at address ``i``, 32 rows of 24 bits
     - decoder
   * - ``u_synd_mem``
     - ``fakeram7_256x32``
     - ``64s + i`` for layer ``i`` of slice ``s``, bit ``r`` for row ``r``
     - ingest (write), decoder (read)
   * - ``u_dec_mem``
     - ``fakeram7_256x32``
     - ``64s + c``, bit ``j`` for code bit ``32c + j``
     - demapper, decoder, key output
   * - ``u_base_mem``
     - ``fakeram7_256x32``
     - ``4l + q``, slot ``2q`` in bits 15:0 and slot ``2q+1`` in bits 31:16
     - registers (window), sequencer (read)

Each memory has one user at a time, chosen by the frame state, so no
arbitration is needed: ingest writes a buffer only when the frame before has
finished with it, and the demapper, the decoder and the key output own
``u_dec_mem`` in turn. A base-matrix entry is ``{valid, 1'b0, column[5:0],
3'b000, shift[4:0]}`` in bits 15:0; the zero bits are stored as written and
ignored.

The message word of a row holds ``min1`` (5 bits), ``min2`` (5), ``idx``
(3), the eight message sign bits by slot number (8) and three zero bits.
Row ``r`` occupies bits ``24r+23:24r`` of the 768-bit word across the three
macros. Iteration 0 reads every message as zero by a flag, so the memory is
never cleared.

The posterior store keeps each block column in one of its two single-port
banks. A 64-bit bank table says which. In every cycle with a read, a write
goes to the other bank and the table is updated, so that one read and one
write proceed each cycle. A write in a cycle with no read goes to the bank
that does not hold the column. The demapper writes column ``c`` into bank
``c mod 2``.

The chip enable of every SRAM is forced off while ``scan_en`` is high, so
that scan shift neither reads nor writes and leaves the contents alone. The
write enable is not gated, since the macro ignores it while the chip enable
is low. The macros have a typical timing view only, so
their figures are estimates, and timing puts a 10% derate on them.

Decoder pipeline
----------------

The decoder reads one block column per cycle. A slot issued in cycle 0 goes
through these steps, and its write lands at the edge that ends cycle 13, so
the read-to-write distance is 14 cycles against the specification's bound of
15. The spare cycle is kept for the cycle budget.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - bank table look-up, posterior read address
   * - 1
     - read data, bank select, forward rotation by the slot's shift, register
   * - 2
     - ``Q = P - R_old``, saturation, sign and magnitude, register; Q enters
       the delay line
   * - 3 to 10
     - one min-finder update per slot position
   * - 11
     - ``R_new``, ``P_new = Q + R_new`` saturated, hard-decision change flag,
       register
   * - 12
     - back rotation, register
   * - 13
     - posterior and decision write

The message word of a layer is read before its first slot reaches cycle 2,
and the new word is written once the min finder has finished; the write
waits a cycle where it meets the next layer's read. The syndrome word is read
with the message word. Because ``min1``, ``min2`` and ``idx`` are complete
only after the eighth slot position, a layer occupies eight positions even
when it has fewer valid slots, and the finished row state is held for the
eight cycles in which the layer's slots leave the delay line.

Issue order and hazards
-----------------------

A column issued in cycle ``t`` may be read again from cycle ``t + 14``. A
layer has eight issue positions, 0 to 7, read in consecutive cycles from its
start, and every step of a slot is timed from its own position, so an empty
position stretches nothing. The sequencer plans each layer from the earliest
start ``d0``, eight cycles after the previous layer's start. A column of the
layer is pending if its last issue ``t`` gives ``t + 14 > d0``. The slots
whose column is not pending take the positions from 0 upwards in slot order.
The ``m`` pending ones take the last ``m`` positions, up to 7, in order of
their last issue. Positions in between stay empty in a layer with fewer than
eight valid slots. The layer starts at the smallest ``d >= d0`` at which
every pending column at position ``p`` satisfies ``d + p >= t + 14``. The
message index and signs keep the slot number, so the order changes no
result.

Writes are one per cycle, so the ``i``-th of ``m`` pending columns (counted
from 0) was issued no later than ``prev + 8 - m + i``, where ``prev`` is the
previous layer's start, and it is read at ``d + 8 - m + i``. ``d = prev + 14``
therefore always suffices: a layer takes 8 cycles when it shares no column
with the layers before, and at most 14 for any code in any stored order. The
RTL checks the layer gap (at most 15) and the read-to-write distance (at most
15) with assertions, and keeps the largest read-to-write distance in register
WRITEBACK_CYCLES.

The first layer of a slice starts in cycle 0 with an empty issue history,
after the demapper has written every column. The history is carried across
iterations, so layer 0 of an iteration follows the last layer of the one
before under the same rule. A slice ends at its last layer's start plus 21,
the edge at which the write of position 7 lands, whether or not that
position holds a slot.

Early stop and speculation
--------------------------

The clean flag of an iteration is complete when the last slot of its last
layer has left cycle 11. The first layer of the next iteration may issue
before that. When the slice ends, every slot of the next iteration still in
the pipeline is cancelled before its write, which is always possible because
the first write of the next iteration comes at least two cycles after the
flag is known. The posterior store and the decision memory then hold the
result of the clean iteration.

Frame control
-------------

Frames are processed one at a time. The quadrature buffer takes the next
frame once the demapper has finished slice 3, and the syndrome memory takes
the next frame once the decoder has finished slice 3. Frame pairs, drops and
the effect of the enable bit are given in the interface description.

Each ingest unit takes its ready from frame control's ``start_allowed``,
which frame control registers one edge after a beat has passed the ingest
unit's beat stage. After a ``tlast`` the ingest unit therefore holds ready
at 0 until no beat is left in that stage, so that a frame of one beat has
been seen by frame control before the next frame may start. The key
output restarts its frame timer on a frame start only until it has been
handed its first pair.

Cycle budget
------------

The frame cycle count is taken with every input beat offered as soon as it
can be accepted and the key output never stalled. Per slice, the demapper
takes 2,048 / ``DEMAP_LANES`` cycles plus its latency, and the decoder takes
the sum of its layer gaps over the iterations plus 21 cycles for the last
layer. With 14 cycles a layer, the worst case of any stored order, a
48-layer code at 10 iterations takes 4 x 10 x 48 x 14 = 26,880 decoder
cycles, the demapper 4 x 1,024 = 4,096 at two lanes, the slice changes
about 4 x 50 and the key output 256, about 31,400 cycles in all against the
limit of 31,000 + 8,192 / 2 = 35,096. The model gives the exact count for
each code, and the codes and their constructions are described with it.

The frame cycle count is exact. With the next frame's quadratures loaded
while a frame decodes, the cycles between two key frames' last beats are
the decoder cycles of the frame's four slices, plus 4 x 2,048 /
``DEMAP_LANES``, plus 426 cycles at two lanes, 394 at four and 378 at eight
for the slice changes, the key output and the hand-overs. Of these, 257 are
the key output's read of the decisions, since the next frame's demapping
must wait for its last word. The first frame after a core reset or after
enable is set, counted from its first quadrature beat, takes 262 cycles
more for loading at every lane count. The bench holds every frame of its
sustained runs to this count, so that the layer schedule is checked cycle
by cycle. On the densest code at 10 iterations and two lanes this gives
15,412 + 4,096 + 426 = 19,934 cycles.

``DEMAP_LANES`` may be 2, 4 or 8. Trial synthesis gave about 50,200 cells at
two lanes, 57,300 at four and 71,700 at eight, so the block is built with two
lanes, nearest to the specification's 50,000 cells.

Planned size
------------

The specification estimates about 50,000 standard cells. That estimate
counts registers and logic, and the frozen RTL at two lanes, the lowest
allowed lane count, meets it there: 10,368 registers and 38,130 logic cells
after placement, 48,498 in all, against 49,200 for the units that the
specification lists. The netlists that the flow builds carry more cells than
that, so the planned size of the block is corrected to about 61,000 cells
after flat synthesis and about 68,000 routed, without fill, tap and decap
cells. The lane count stays at two, and no function is removed or added to
meet a count.

The table gives the cells by estimate line, from the flat synthesis, the
placed database and the routed database of run ``route-126d9fc``, counted
by ``make unit-cells``. Cells without an RTL name are counted with the unit
of the registers, memories or ports that their outputs reach first.

.. list-table::
   :header-rows: 1

   * - Estimate line
     - Estimate
     - Synthesized
     - Placed
     - Routed
   * - check units with their message delay
     - 22,000
     - 25,062
     - 24,404
     - 27,938
   * - rotators
     - 4,000
     - 7,398
     - 6,876
     - 7,225
   * - demapper
     - 12,000
     - 13,729
     - 13,098
     - 14,529
   * - control, registers and AXI4-Lite
     - 10,000
     - 13,709
     - 13,751
     - 15,844
   * - pass-through
     - 1,200
     - 1,028
     - 1,789
     - 2,451
   * - total
     - 49,200
     - 60,926
     - 59,918
     - 67,987

The difference comes from cells that the estimate leaves out:

* Inverters after the registers. The kit's flops and their scan twins have
  only an inverted output, so most registers drive an inverter (about
  8,200 in the routed database).
* Hold buffers, 6,495 in the routed database, most of them on shift paths
  into scan inputs. They are counted by cause in the run records.
* The clock tree, 1,569 buffers with the SRAM branches and the delays of
  early port registers, and 6 clock gates.
* Port, fanout and slew buffers of placement repair, and 98 tie cells,
  most of them on the message memories' unused data bits.
* The rotators. The kit's LVT and SLVT libraries hold no multiplexer, so
  each bit of a 2:1 multiplexer takes two cells (for example AND2 and AO21
  with a shared inverted select), and the two rotators take 7,225 cells
  against the 4,000 estimated.

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz. ``axil_clk`` runs at 500 MHz, divided by two
from the core clock at chip level with rising edges aligned. The two clocks
are synchronous, so signals cross between them with no synchroniser and are
timed by static timing analysis over 1 ns. Commands cross as held levels or
toggles, and both ends of each toggle pair return to idle when either reset
is asserted. The chip must keep the skew between the two clock ports within
20 ps, which the constraints add to the uncertainty of every crossing path.

Clock gates (``clock_gate``, the kit's ICG cell) gate the decoder datapath,
the demapper and the register write groups. Each gate's enable is ORed with
its domain's reset, and the valid bits of every pipeline are on ungated
clocks, so a synchronous reset reaches every flop that needs one. The
pass-through flops have no reset and no enable.

The SRAM clock pins are taken off the tree while it is built. Each then
gets a branch of its own, a small buffer at a tap on the ungated tree and a
larger one beside the pin, with the tap chosen so that the pin leads the
register mean by about 60 ps at SS. The SRAMs' 50 ps input hold is then met
at SS without delay buffers, and the read paths gain the same time. The
lead shrinks to 33 to 51 ps at FF, so write-data paths there still take
hold buffers. Registers on
port paths are held within 30 ps of their clock's mean arrival, and
``axil_clk`` is delayed at its root to the ``core_clk`` mean for the
crossings.

Scan
----

Every flop is a scan flop (SDFH, no asynchronous reset). There are eight
chains, each within one clock domain: chains 0 to 6 on ``core_clk`` and
chain 7 on ``axil_clk``. The chains of a domain are balanced to within one
flop, and their ports are on the south edge. ``scan_en`` drives the test
enable of every clock gate and forces the SRAM chip enables off.

The chains are cut from placement, before the clock tree exists. Each
domain's flops are split by position into vertical stripes, one chain to a
stripe, which fixes each chain's flops, its balance and its ports. Once the
tree is built, each chain is ordered again within its own flops, so that
shift neighbours share a clock leaf wherever they can.

A shift path runs from one flop's QN straight to the next flop's SI. It
meets hold when the data delay from the launch clock pin covers the capture
clock's lateness, the uncertainty (8 ps) and the SI hold time (about 5 ps).
The timing derate of 5% applies only to the part of the two clock paths
that is not shared. On one leaf net the paths share everything but that
net's own wire. In release 1.0, whose chains ignored the tree, the shift
paths at FF had a median data delay of 33.5 ps, and the pairs on one leaf
a median skew of 0.3 ps. None of those needed a hold buffer, while 3,213 of
the 6,640 or so pairs that spanned two leaves did, mostly for the margin.

So each chain walks the clock tree depth first, from its scan input, and
takes every leaf's flops in one run, nearest first. Where a net of the tree
feeds several branches that hold flops of the chain, the walk takes next
the branch whose nearest flop is closest to the last flop placed. A branch
whose mean arrival at FF is later than the last leaf's costs 3 um of wire
for every ps, so that a branch clocked 5 ps later loses to one up to 15 um
farther. Consecutive leaves therefore
part low in the tree, with little unshared clock path and a capture clock
that rarely comes after the launch clock. Shift runs at 100 MHz, so the
setup time that a later launch takes from a shift path is of no concern.
The tree has about 1,340 leaves of eight flops on average, and about 1,550
of the 10,360 shift paths cross from one leaf to another.

Both ends of a chain are registers on port paths, the first behind
``scan_in`` and the last ahead of ``scan_out``, so they must stay within
30 ps of their clock's mean once routed. The walk places its ends without
regard to that, and in run ``route-aaf8137`` it ended chains 5 and 6 on
flops 27.7 ps after the ``core_clk`` mean at SS by the clock tree estimate,
which were 42.0 ps after it routed. The clock tree stage therefore puts at
each end a flop whose leaf arrives within a bound of its clock's mean at
SS and at FF, by the stage's own estimate. An end outside the bound trades
places with the chain's in-bound flop whose move costs least, costed as
the walk costs a hop (wire added, and 3 um for each ps by which a new shift
neighbour captures later than it launches).

The bound is the 30 ps limit less the largest change of any port
register's offset from the clock tree estimate to the routed extraction,
and 1 ps more because that change was measured on one run. In run
``route-aaf8137`` the offsets of the 765 ``core_clk`` port registers
changed by -12.9 to +14.4 ps at SS and -8.9 to +11.8 ps at FF, and those
of the 581 ``axil_clk`` ones by at most 4.8 ps (``make chain-ends``).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Port register limit
     - 30 ps
   * - Largest change, clock tree estimate to routed (``core_clk``, SS)
     - 14.4 ps
   * - Allowance for one run
     - 1 ps
   * - Chain end bound, SS and FF (``SCAN_END_BOUND``)
     - 14 ps

The listing of the final order (``scan_chains_cts.txt`` in the flow's build
folder) drives the scan shift simulation.

ECO 1 puts its 64 flops on the core clock's chains and keeps them balanced
to within one flop, with four chains of 1,402 flops and three of 1,401,
and keeps every chain's ends (section ECO 1). A shift of the core domain
then takes 1,402 cycles, 9 more than before. Its listing is
``scan_chains.txt`` in the ECO's build folder.

Hold margins
------------

Three stages repair hold. The clock tree stage works on placement
estimates, the global route stage on global-route parasitics, and the ECO
stage on its own extraction of the routed database, after which it routes
again. Each margin comes from the hold slack that an endpoint loses between
the stage's parasitics and the routed extraction. The loss was measured at
FF, TT and SS on the register-launched paths whose estimated slack was
under 50 ps, comparing only endpoints whose worst path kept its cells
(``make hold-margins``). The figures are those of release 1.1 (run
``route-aaf8137``), whose chains were ordered from the clock tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Loss, 1st percentile
     - Worst loss
     - Margin
   * - Clock tree (``CTS_HOLD_MARGIN``)
     - placement estimate
     - 6.2 ps at TT
     - 26.5 ps at FF
     - 7 ps
   * - Global route (``GRT_HOLD_MARGIN``)
     - global-route estimate
     - 6.9 ps at FF and TT
     - 28.6 ps at FF
     - 7 ps
   * - ECO (``ECO_HOLD_MARGIN``)
     - extraction before routing again
     - 1.5 ps at FF and TT
     - 3.1 ps at FF (under 30 ps)
     - 11 ps

The clock tree and global route stages are followed by further repair, so
each covers the 1st-percentile loss at its worst corner, rounded up, and
leaves the rest to the ECO stage. The ECO stage repairs last, so its margin
is the 6 ps that flat chip timing needs plus the worst loss that routing
again took from an endpoint under 30 ps, and 1 ps more because that loss
rests on one run: 10.1 ps, rounded up to 11 ps. No endpoint under 50 ps
lost more than 8.3 ps in that step, so one that starts above 30 ps keeps
well over 6 ps.

Release 1.1 kept 10, 12 and 10 ps, the first two from release 1.0's larger
losses. With 7, 7 and 11 ps the clock tree and global route stages add
fewer buffers and the ECO stage more, since it now repairs what the earlier
stages leave between 7 and 11 ps. In release 1.2 (run ``route-299b8dc``)
the three stages added 987, 34 and 516 hold buffers, 1,537 in all against
1,629 in release 1.1 (1,278, 242 and 109).

Floorplan
=========

The core is a 4:3 rectangle sized for 53% utilization by standard cells,
with scan, and macros. The floorplan stage derives it from the synthesized
netlist: 7,788 um2 of standard cells, 756 um2 more for the scan twins of
10,368 flops and 10,238 um2 of macros give 18,782 um2, and at 53% a core of
35,440 um2, or 217.5 x 163.1 um after rounding to rows and sites (run
``place-2-lanes``). A 2.16 um margin makes the die 221.8 x 167.4 um.

The RTL was frozen at commit d7df7ed, and the outline with it. The frozen
netlist gives 7,772 um2 of standard cells, 756 um2 for scan and 10,238 um2
of macros, so the core is 217.458 x 163.080 um (35,463 um2) at 52.92% and
the die 221.778 x 167.400 um (37,126 um2). The flow settings hold these
sizes, and any later change is made as an ECO.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Pins face
   * - ``u_msg_mem0`` to ``u_msg_mem2``
     - west edge, stacked
     - east
   * - ``u_post_mem0``, ``u_post_mem1``
     - east edge, stacked about mid-height
     - west
   * - ``u_quad_mem``
     - north edge, west of centre
     - east, towards the demapper
   * - ``u_synd_mem``
     - north edge, near ``s_synd_*``
     - the check units
   * - ``u_dec_mem``, ``u_base_mem``
     - south edge, near the key output and the sequencer
     - the logic

The posterior banks and the rotators form the tightest loop, so the rotators
sit against the banks' pin bands and the check units between the rotators
and the message memories, whose traffic is once per layer. The demapper sits
in the north between the quadrature buffer and the posterior banks, and
control, registers and key output in the south. The stream inputs are on the
north edge, and the key output, AXI4-Lite, clocks, resets and scan on the
south. The pass-through pins are spread over the full height of the west and
east edges on M6, in the same order on both edges. Signals use M1 to M7, and
M8 and M9 carry power only, with the supply pins on M9. The grid has rails
on M1 and M2, straps on M5 and M6 every 10.8 um and on M7 every 21.6 um,
and an M8 and M9 mesh at 21.6 um, each layer joined to the next. Over each
SRAM, M5 straps every 2.16 um pick up its M4 supply stripes.

ECO 1 (release 1.3)
===================

ECO 1 adds the four slice failure counters of the interface description
(registers SLICE_FAILED01 and SLICE_FAILED23, and version 2 in ID) to the
routed database of release 1.2, run ``route-299b8dc``. The RTL, the
testbench and the scripts of release 1.2 stay as they are, so that ``make``
still rebuilds its database. The RTL, model, case and testbench changes are
the patch ``eco/eco1.patch``, which ``make eco1-src`` applies to a copy of
the design, and the ECO stage is a script on the base's final database.

Function
--------

In the patched RTL the key output keeps the counters beside FRAMES and
FAILED. Counter ``s`` steps at the same ``core_clk`` edge as FRAMES when
bit ``s`` of the frame's failed slices is 1, so a read reaches the counters
exactly when it reaches FRAMES and FAILED. Each register word comes from
one edge, so its two counters never tear, but the two words and FRAMES are
separate reads. The frame control updates those bits when a key frame starts,
and the next key frame can only start once the key output is idle, which
is after that edge, so the bits belong to the frame that ends. The
register slave maps words 9 and 10 to the counters and reads version 2 at
word 0.

Gate-level change
-----------------

The patched RTL is synthesized with the base's settings
(``make eco1-synth``). Its registers are the base's, under the same names,
plus the 64 counter bits. Compared register by register with the base,
the next-state functions that change are those of the counters, of
``s_axil_rdata[31:0]`` and of ``s_axil_rresp[1]``. A write of 0x024 or
0x028 got SLVERR before the change and still does, so no register on the
write path changes.

The change is therefore written in two parts. The counters and the read
data are a small module, ``eco/eco1_patch.v``, in terms of the base's
register outputs and the present D nets of the 32 read-data registers. The
counters clear on the QN of ``core_ready``, which is the core reset of the
key output, and step on ``u_key_output.frame_ended``, which steps FRAMES,
and on the QN of ``u_frame_control.failed_slices``. In the READ state of
the slave, word 9 or 10 loads a counter pair in place of the 0 that the
base loads for an unmapped word, and word 0 loads version 2. Synthesis
recodes the slave's state machine one-hot, with IDLE, WRITE_RESPONSE,
READ, WRITE, READ_RESPONSE and WINDOW in bits 0 to 5, so READ is
``state[2]``. The base's flops have only QN, so the patch takes each
register output inverted. ``s_axil_rdata`` has no reset, so the module
needs no reset of the AXI domain. Yosys maps the module on its own to the
base's LVT cells at SS (353 cells, 64 of them flops), and the layout stage
puts the base's scan flop, SDFHx1, in place of each DFFHQNx1. The flops
take the names that synthesis of the patched RTL gives the counter bits,
so that equivalence pairs them with their registers.

The next state of ``s_axil_rresp[1]`` cannot be written that way. The
equivalence check compares next-state functions over every state of the
registers, and in the states that the one-hot machine never reaches (READ
and WINDOW both set, for example) an override of the base's function
differs from the patched RTL's (run record ECO 1, section Equivalence). Its
whole fan-in cone, 63 cells from the response register, the state and
address registers, the window handshake and ``axil_rst_n``, is therefore
copied from the synthesized patched RTL (``eco/cone_cells.py``), and the
cells of the base's cone that are left without load (4) are taken out.
Equivalence of the final netlist against the resynthesized patched RTL is
the sign-off check that proves both parts.

Placement, clock and scan
-------------------------

Each new cell starts at the mean position of the placed cells that it
connects to, and the mean is taken again over its new neighbours until the
positions settle. Fill and decap cells are taken out of a window 6 um round
the new cells, every other cell is locked, and legalization places the new
cells with one free site on either side, so that the pins of the cells
beside them keep their access. Fill and decap cells that overlap no new
cell are put back with their names and places, and the gaps get new fill.
The sign-off command's frozen placement counts neither fill nor decap
cells, so no start cell that it judges moves or goes, and the new fill is
not among the added cells.

Each new flop joins the nearest leaf of the core clock's register tree
that has no clock gate between it and ``core_clk``, at most four new flops
to a leaf, so that the leaf's slew and the arrival at its other flops stay
close to the base's. A leaf that clocks a chain end or a port register is
not used, because the arrival at those flops is held to the bounds of the
Scan section and of the port budgets.

The new flops go on the core clock's chains 0 to 6 so that those chains
stay balanced to within one flop. The base's chains hold 1,392 flops
(chains 0, 1, 3 and 5) and 1,393 (chains 2, 4 and 6), 9,747 in all, and
with the 64 new flops the longer chains first take the larger length: four
chains of 1,402 flops (0, 2, 4 and 6) and three of 1,401. Chain 0 therefore
takes 10 new flops and the others 9. The flops are dealt out in order of
their distance to the nearest hop of each chain, nearest first, each to a
chain that still has room. Each chain takes its share as one run, cut in
at the hop of the chain whose midpoint lies nearest the run's flops, in
nearest-neighbour order from the launching flop. Both ends of every chain therefore stay as they are, and the chain
end bound of the Scan section holds as in the base. The stage writes the
new listing (``scan_chains.txt`` in the ECO's build folder), and each new
flop takes its scan enable from the flop that launches into its run.

Routing and repair
------------------

Only the changed nets are routed. Incremental global routing starts before
the edits, every net whose pins, masters or places changed loses its wires
and gets new guides, and detailed routing then routes those nets and keeps
the others. The two earlier attempts in run record ECO stage routing only
the changed nets stopped at a pin without access (DRT-1231) on a net that
was not touched, beside a new cell. Here the free site on either side of a
new cell leaves its neighbours' access, and where the router still stops
at such a pin, the stage destroys the wires of that pin's net too and runs
the router again, up to three times.

Setup and hold are then judged on the ECO's own extraction of the routed
database. Hold is repaired at the base's ECO margin of 11 ps (section Hold
margins) on the endpoints of the change, with a delay buffer beside each
endpoint under the margin as in the base's ECO stage. The endpoints of the
change are the pins that a changed net loads, including the nets that the
router took back after DRT-1231, and the data and scan inputs of every
flop whose clock leaf changed, since its capture clock moved. The buffers
are placed as above and their nets routed in a second incremental pass.
Every other endpoint keeps the slack that the base's ECO stage left it,
apart from the small changes that the router makes to wires beside the
changed nets, so any endpoint then left under the 6 ps that flat chip
timing needs is repaired too. The final extraction and the sign-off
timing of every endpoint judge the result.

ECO 2 (release 1.4)
===================

ECO 2 adds spare cells to the final database of ECO 1, so that a later
change of the function can be made in the metal layers alone. It changes
no function, so its design and testbench are ECO 1's patched copy, and its
netlist is compared with ECO 1's resynthesized patched RTL. The base's and
ECO 1's RTL, testbench and scripts stay as they are, and the ECO is a
stage (``make eco2``) on ECO 1's final database.

Spare group
-----------

A group is placed together and holds the cells that one small change
needs. Its mix comes from the 432 cells that ECO 1 placed, which are
listed below by kind. ECO 1's counters and read multiplexer took one flop
and about five gates per register bit, mostly two- and three-input
NAND, AND-OR and OR-AND forms, with inverters for the polarity of the
SDFHx1 flops, whose only output is QN.

.. list-table:: Cells placed by ECO 1 (run ``eco1-5d376f1``)
   :header-rows: 1

   * - Kind
     - Cells
   * - SDFHx1 flops
     - 64
   * - NAND2, NAND3, NOR2
     - 75
   * - AND2 to AND5, OR2 to OR5
     - 126
   * - AOI21, OAI21, AO21, AO22, AO221
     - 76
   * - OA21, OA211
     - 46
   * - XOR2
     - 1
   * - INV
     - 18
   * - BUF (hold, fanout and port)
     - 26

A later change is expected in the logic that is likeliest to change: the
register slave, the frame and decoder control, the key output and the
layer sequencer. One register bit in the slave needs a flop, a write
enable and a term of the read multiplexer, and one bit of a counter like
ECO 1's needs a flop and an incrementer bit. The group therefore holds two
flops and thirteen gates, every gate at the smallest drive that the flow
allows (the ``x1`` sizes, since the ``xp`` sizes are excluded from
synthesis and repair).

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - SDFHx1
     - 2
     - register bits, the design's own scan flop
   * - NAND2x1
     - 3
     - AND and OR terms with an inverter, enables
   * - NOR2x1
     - 2
     - OR terms, decodes
   * - NAND3x1
     - 1
     - three-input terms, address decodes
   * - AOI21x1, OAI21x1
     - 1 each
     - the AND-OR and OR-AND forms of ECO 1's patch
   * - AOI22x1
     - 1
     - a two-way multiplexer term of the read data
   * - XOR2x1
     - 1
     - an incrementer or comparator bit
   * - INVx1
     - 2
     - polarity, since SDFHx1 has only QN
   * - BUFx2
     - 1
     - a hold or drive buffer, the master of the ECO hold repair
   * - TIELOx1
     - 2
     - ties, one for the flops' inputs and one for the gates'

A group of 15 spares and 2 ties covers one register bit with room left,
or two counter bits. The 69 groups of the grid below hold 1,035 spares and
138 ties, 1,173 cells in all.

Grid and reach
--------------

The reach is the longest wire from a spare to the cell that it serves,
and distances are Manhattan, between cell centres. It is set by the delay
that such a wire adds to the smallest spares, the ``x1`` gates, at SS. The
table comes from the Liberty tables at SS, each gate driven by a flop of
its own and driving the wire as a lumped load (0.173 fF and 32 ohm per
um) and one flop input, plus the wire's own distributed delay, which grows
as the square of its length (``make eco2-derivation``). At 28 um the wire
adds 26 to 29 ps to every ``x1`` gate, and each further 10 um adds about
10 ps and 18 ps of slew.

.. list-table:: Spare gates at SS, worst edge, without a wire and with 28 um
   :header-rows: 1

   * - Gate
     - Delay (ps)
     - Delay at 28 um (ps)
     - Slew at 28 um (ps)
   * - INVx1
     - 11.3
     - 39.6
     - 66
   * - NOR2x1
     - 13.2
     - 40.5
     - 67
   * - AOI21x1
     - 13.1
     - 40.7
     - 69
   * - OAI21x1
     - 16.1
     - 42.9
     - 72
   * - AOI22x1
     - 18.1
     - 44.6
     - 75
   * - NAND2x1
     - 17.3
     - 45.1
     - 73
   * - NAND3x1
     - 16.9
     - 45.7
     - 80
   * - XOR2x1
     - 24.6
     - 51.1
     - 72
   * - BUFx2
     - 20.9
     - 36.5
     - 36

The reach is 28 um, where the wire adds about 28 ps. The changed logic can
take it: at SS, the setup slack of the data inputs of the flops in the
register slave, the frame control, the key output and the sequencer has a
tenth percentile of 179 ps (sequencer) to 460 ps (register slave), on
ECO 1's database. A change that routes a wire of the reach to a spare,
passes the slowest spare (XOR2x1) and routes a wire of the reach back
costs about 80 ps, well inside that. The endpoints with the least slack
(49 ps in the frame control) cannot take such a change at the full reach.
A change there needs a group nearer than the reach, which the weighting
below makes likelier but does not promise.

Groups are placed on a checkerboard grid whose points lie every 20 um
from the core's lower left corner, where the row and column numbers add
up to an even number. The Manhattan distance from any point of the core
to the nearest grid point is then at most the pitch, 20 um, and the 8 um
left of the reach takes the spread of a group's cells round its point. A
point with no start standard cell within 20 um (over an SRAM or outside
the rows) gets no group, and a point beyond the core moves onto its edge.
The grid is weighted to the logic that is likeliest to change: a point of
the other colour gets a group where at least 8 flops of the register
slave, the frame control, the key output and the sequencer lie within
20 um. Of the 69 groups, 55 are on the grid and 14 are the weighting.

The cells of a group go into the free sites nearest the grid point, where
fill and decap cells stand, with one free site left to either side so
that the pins of the cells beside them keep their access. The ties go
first, nearest the point, then the flops and the gates by width. A point
over an SRAM's halo looks up to 32 um away for free sites. No spare goes
within 1 um of a port register or a chain end (1,350 cells). ECO 1's
router moved the wires of 173 nets within 2 um of its new cells, most of
them for pin access (run record Nets rerouted by ECO 1), and the port
budgets and the chain-end bound leave these cells little margin for such
moves. Every start
cell stays locked, the fill and decap cells under the spares are taken out
(listed in ``reports/fill_removed.txt`` of the ECO's build folder), and
the gaps are filled again.

The grid gives the cover only where each group stays within 8 um of its
point, which a group at an SRAM's halo need not. ``make spare-reach``
therefore checks the placed database itself, and a failure is a fault of
the placement, which is mended in the grid and never waived. A group is complete
when it holds the masters and ties above, every spare input is on a tie
net of its own group, no spare output is loaded and every member is
``dont_touch``. Every start standard cell (fill, decap and taps aside)
must lie within the reach of a complete group, the distance being taken
from the cell's centre to the centre of the group's farthest member.

Routing
-------

Only the tie nets are routed. Incremental global routing starts before
the edits and gives guides to the 138 new nets, which have no wires, and
detailed routing routes them and keeps every other net's wires. As in
ECO 1, where the router stops at a pin without access (DRT-1231), that
pin's net loses its wires and the router runs again, up to three times.
The stage makes no timing repair and has one routing pass. In ECO 1 the
second pass, after the hold repair, moved 54 nets that the repair had not
touched, most of them clock nets with a non-default rule, which the router
takes up again on every pass (run record Nets rerouted by ECO 1). A
placement that would need a repair is mended in the placement.

Ties and spare flops
--------------------

Every input of a spare is tied low: the flops' pins CLK, D, SE and SI to
the first tie of the group, and the gates' inputs to the second. Outputs
are left open. A tie cell keeps gate inputs off the supply rails, and one
tie for the flops and one for the gates keeps each tie net short (8 and
28 pins within a few microns). Spares, ties and tie nets are marked
``dont_touch``, so that no later repair sizes, moves or removes them.
The database refuses to connect or disconnect a pin of such a cell or net
(ODB-0369, ODB-0370, ODB-0372), so a later change clears the mark on the
cells and nets that it uses, and sets it again on the rest of the group.

The spare flops join neither a scan chain nor the clock tree, because both
are frozen by the ECO and a clocked spare flop would draw clock power for
nothing. A later change that uses a spare flop therefore pays for it:

* Its clock pin is cut from the tie and joined to the nearest leaf net of
  the register tree within the reach that has no clock gate between it
  and the clock port, at most four new flops to a leaf, as in ECO 1. Each
  flop adds its pin and up to 28 um of wire (about 5 fF) to the leaf,
  which moves the arrival at that leaf's other flops and gives the new
  flop the leaf's arrival plus the wire's delay. A leaf that clocks a
  chain end is not used. In the core clock's domain a leaf without port
  registers is nearly always within reach, but in the AXI clock's domain
  nearly every flop is a port register, so a change in the register slave
  takes a leaf with port registers, and ``check-targets`` must then hold
  every port register of that leaf, and the new flop if it is one, within
  30 ps of the clock mean. The flop's hold is judged against the flop that
  launches into it, and the group's BUFx2 is there for one hold buffer.
* Off the chains the flop is not tested for stuck-at faults, and the
  logic that only it observes loses coverage. The flop can be stitched
  into a chain in metal: its SI is cut from the tie and joined to the QN
  of a flop of the same leaf, the next flop's SI is moved to its QN, and
  SE is joined to that chain's scan enable. SDFHx1 inverts, so the chain
  listing changes its inversion after the new flop, and the chain gains
  one flop against the balance of the Scan section.
* A flop whose clock pin stays on its tie holds an unknown state. The
  equivalence check takes a flop with a constant clock as clocked, so it
  does not see a live flop that reads such a spare. A later change must
  therefore show, in its timing report, that every spare flop that it
  uses is clocked.

The spares serve small changes inside the present registers and logic: a
bit of an existing register word, a term of a decode or an enable, a
polarity or a hold buffer. One register bit of the slave, with its write
enable and its read term, takes one group. A new register word does not
fit, because the response logic of the slave must change with it, which
ECO 1 could only make equivalent by copying the whole 63-cell cone from
the synthesized RTL. A 16-bit counter like ECO 1's takes 16 flops and
about 100 gates of the group's kinds, 8 to 12 groups, where only two to
four lie within the reach of any point. Both stay all-layer ECOs.

Threshold voltage
-----------------

The spares are LVT, like most of the design's cells. The Vt is set by the
implant layers, which a metal-only change cannot touch, so the choice is
final. At TT, the corner of the power target, an LVT group leaks about
19 nW as the Liberty's average over its input states, 1.3 uW for all 69
groups, where an SLVT group leaks about ten times as much. Either is small against the
power target, but SLVT spares would only pay off for a change on a path
with less slack than the gates of the group take at LVT, and the changed
logic has hundreds of picoseconds (above). The flops stay LVT in any case,
since the design's scan flop is LVT.

Later metal-only changes
------------------------

A later change after tape-out keeps every cell of the ECO 2 database where
it is, fill included, and changes only wires and vias of the lower layers,
so that only their masks are cut again. The changeable layers are V1, M2,
V2, M3, V3 and M4. The held layers are M1, which carries the cells' pins
and the rails, and V4 to V8 and M5 to M9, which carry the upper signal
wires, the straps and the mesh. Section ECO 3 gives the method.

A tie is cut by disconnecting the spare's input from its tie net and
connecting it to the new net. The tie net keeps its other pins and their
wires, and only its branch to the freed pin is cut back, on the changeable
layers. The spare's output is joined to its loads the same way. A tie whose
pins are all taken stays in place with its output open. Destroying the
wires of every net whose pins changed and routing those nets again by
incremental global and detailed routing, as ECO 1 does, lets the router
move wires on every layer, those of untouched neighbours included. Section
ECO 3 replaces that method with one that routes only the new branches, on
M2 to M4, and keeps every other wire.

The sign-off configuration of such a change reads:

.. code-block:: toml

   [frozen]
   start = "build/eco2/final.odb"
   keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
   layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
   except = ["eco2_spare_12_0"]
   reason = "the spare flop eco2_spare_12_0 becomes a sink of the register tree"

``base_layers`` holds the same cells in the same places, fill included, so
the change is metal-only. ``layers`` holds the wires, vias and fill of the
layers that it lists, so it lists the held layers. A list of the signal
layers (M2 to M7 and V1 to V7) would fail on any change of wiring.
``netlist`` and ``logic`` cannot be kept by a change of function, and
``except`` names only a spare flop that joins the clock tree. The tie nets
are routed on M2 and above like every signal net, and a tie net's wires on
M5 and M6 stay when its tie is cut.

ECO 2's own sign-off configuration keeps ``ports``, ``pins``,
``pin_order``, ``outline``, ``placement``, ``clock_tree``, ``netlist`` and
``logic`` against ECO 1's final database, with ``except`` naming only the
spares and ties. The frozen check counts neither fill nor decap cells.

ECO 3 (release 1.5)
===================

ECO 3 changes the register slave as the interface description gives
(sections Registers and Access rules). A SLICE write that would leave an
iteration limit of 0 or a layer count outside 2 to 64 is refused with
SLVERR, STATUS bit 3 (``cfg_refused``) shows that the last SLICE write
that the access rules accepted was refused for its value, and ID reads
version 3. The change is built from the spares of ECO 2 in the metal
layers alone. No cell is added, removed, resized or moved, fill included,
and only the masks of V1, M2, V2, M3, V3 and M4 change, unless a new VIA12
reaches past its pin on M1 (Metal-only method). The RTL, model,
testbench and proof changes are the patch ``eco/eco3.patch`` on ECO 1's
patched copy (``make eco3-src``). The base's, ECO 1's and ECO 2's RTL,
testbench and scripts stay as they are, and the ECO is a stage
(``make eco3``) on ECO 2's final database.

Outcomes
--------

The slave captures a write's address, data and strobes, and the refusal of
the access rules (CTRL.enable 1 or STATUS.core_ready 0), at the edge at
which AW and W are accepted. The write is judged in the WRITE state, in the
next cycle. The edge that ends the WRITE state sets ``bresp`` and
``bvalid``, writes the SLICE register through the slice clock gate and
gives ``cfg_refused`` its new value, so ``bvalid`` is high from the cycle
after the WRITE state. A write to words 16 to 19 that the access rules
accept is refused for its value when ``wstrb[2]`` is 1 and the limit field
(``wdata[20:16]``) is 0, or when ``wstrb[1]`` is 1 and the count field
(``wdata[14:8]``) is below 2 or above 64. The AXI reset of ``cfg_refused``
is synchronous and wins over every write. A core reset alone does not reach
it.

In the tables below, edge A is the ``axil_clk`` edge at which the write is
accepted and edge D the next one, which ends the WRITE state.

.. list-table:: Outcome of a SLICE write
   :header-rows: 1

   * - Write
     - Response
     - SLICE register at D
     - ``cfg_refused`` from D
   * - Accepted by the access rules, every written field in range
     - OKAY
     - written bytes updated
     - 0
   * - Accepted by the access rules, neither ``wstrb[1]`` nor ``wstrb[2]``
       set (``wstrb`` 0 included), so no field is judged
     - OKAY
     - written bytes updated
     - 0
   * - Accepted by the access rules, a written limit of 0 or a written
       count outside 2 to 64
     - SLVERR
     - unchanged
     - 1
   * - Refused by the access rules at A
     - SLVERR
     - unchanged
     - unchanged, whatever the value

.. list-table:: Where a SLICE write meets a read or a reset
   :header-rows: 1

   * - Case
     - Outcome
   * - A STATUS read and a SLICE write both waiting as the slave falls idle
     - The write is served first. The read is accepted only after the
       write's response has been taken, and returns ``cfg_refused`` as the
       write left it at D.
   * - A STATUS read accepted before the write
     - The read is served first and returns the value from before the
       write.
   * - A STATUS read accepted after A
     - The slave serves one access at a time, so the read is accepted after
       the write's response and returns the value from D.
   * - A write refused for its value, then an accepted SLICE write
     - ``cfg_refused`` is 1 from the first write's D and 0 from the
       second's. A STATUS read between the two returns 1.
   * - Any other access, read or write
     - ``cfg_refused`` is unchanged.
   * - ``axil_rst_n`` sampled low at A
     - The ready outputs are already 0 at A, so no write is accepted there.
       ``cfg_refused`` is 0 from A.
   * - ``axil_rst_n`` sampled low at D
     - The reset wins. The write has no effect and gets no response, the
       slave is idle, the SLICE registers hold their reset values and
       ``cfg_refused`` is 0, whatever the write.
   * - ``axil_rst_n`` sampled low at an edge after D, with the response
       pending
     - ``bvalid`` is low while ``axil_rst_n`` is low, so the response can
       be lost. The SLICE registers return to their reset values and
       ``cfg_refused`` to 0, whatever D left.
   * - A write accepted after an AXI reset
     - Judged like any other, from ``cfg_refused`` 0.
   * - STATUS.core_ready 0 at A
     - Refused with SLVERR by the access rules and not judged for its
       value. ``cfg_refused`` is unchanged.
   * - ``core_rst_n`` asserted after A
     - The write is judged with STATUS.core_ready as captured at A, so the
       table above applies at D. ``cfg_refused`` then keeps its value
       through the core reset.
   * - A core reset with no write
     - ``cfg_refused`` is unchanged. A STATUS read returns it with
       core_ready 0, since STATUS is not refused for core_ready.
   * - Both resets together
     - As an AXI reset.

Netlist change
--------------

In ECO 2's netlist the enable of the slice clock gate
(``u_axil_regs.u_slice_gate.enable``) is NAND2 ``_103324_`` of ``net5737``,
which is ``axil_rst_n`` buffered, and ``_053556_``, the output of OR5
``_103323_``. ``_053556_`` is low exactly for a SLICE write in the WRITE
state that the access rules accept. With W for that term, the enable is
``axil_rst | W``. W already holds the decode of words 16 to 19 and the
refusal of the access rules, so the change needs no address decode of its
own. It builds the value test V (the patched RTL's ``value_bad`` without
its word decode) from the inverted field and strobe bits, and the refusal
R = ``axil_rst_n & W & V``. The refusal reaches the response only where
``state[3]`` and ``state[5]`` are not both set. The two bits are never set
together, but equivalence compares every combination of register values,
and where both are set the resynthesized netlist keeps the base's
response.

.. list-table:: Functions changed
   :header-rows: 1

   * - Signal
     - ECO 2
     - ECO 3
   * - Slice clock gate enable
     - ``axil_rst | W``
     - ``axil_rst | (W & !V)``
   * - ``s_axil_bresp[1]`` next state
     - D0 (net ``_014439_``)
     - ``D0 | (R & !(state[3] & state[5]))``
   * - ``cfg_refused`` next state
     - none
     - ``(cfg_refused & !enable) | R``
   * - B input of ``eco1_cell_100`` (read data bit 3)
     - ``eco1_net_211``
     - ``eco1_net_211 & !(STATUS read & cfg_refused)``
   * - B input of ``eco1_cell_85`` (read data bit 8)
     - ``eco1_net_191``
     - ``eco1_net_191 & !(ID read)``

An AXI reset raises the enable and holds R at 0, so ``cfg_refused`` loads
0. An accepted SLICE write raises the enable with R at 0 and loads 0, a
write refused for its value holds the enable low and loads 1, and in every
other cycle the enable is low and R is 0, so the flop keeps its value.
Bit 8 of the read data carries the version change from 2 to 3. Bit 3 was
0 for every STATUS read before ECO 3.

``eco1_cell_100`` and ``eco1_cell_85`` are AOI21 cells, Y = !(A1 & A2 | B).
A B term that is held low therefore sets the bit when A1 & A2 is 0. The new
B term of bit 3 is low in a STATUS read with ``cfg_refused`` 1, and that of
bit 8 in an ID read.

.. list-table:: ECO 2 nets tapped
   :header-rows: 1

   * - Net
     - Signal
     - Change
   * - ``_004892_`` to ``_004898_``
     - QN of ``write_data[8]`` to ``write_data[14]``, the count field
       inverted
     - read by the value test
   * - ``_004900_`` to ``_004904_``
     - QN of ``write_data[16]`` to ``write_data[20]``, the limit field
       inverted
     - read by the value test
   * - ``_004916_``, ``_004917_``
     - QN of ``write_strobe[1]`` and ``write_strobe[2]``
     - read by the value test
   * - ``_053556_``
     - W inverted, output of ``_103323_``
     - read, and moved off ``_103324_/B``
   * - ``net5737``
     - ``axil_rst_n`` buffered
     - read
   * - ``u_axil_regs.u_slice_gate.enable``
     - slice clock gate enable, output of ``_103324_``
     - read
   * - ``_014439_``
     - D0, the former D of ``s_axil_bresp[1]``
     - read, and moved off the flop's D
   * - ``_009007_``, ``_001344_``
     - QN of ``state[3]`` and ``state[5]``
     - read by the response's gate
   * - ``eco1_net_92``, ``eco1_net_87``, ``eco1_net_86``, ``_000008_``
     - ECO 1's read decodes (READ state with ``word[9:4]`` 0 and
       ``word[2]`` 0, ``word[1]``, ``word[0]``) and the QN of ``word[3]``
     - read by the STATUS decode
   * - ``eco1_net_183``
     - ECO 1's ID read decode (READ state with ``word`` 0)
     - read
   * - ``eco1_net_211``, ``eco1_net_191``
     - B inputs of ECO 1's read data cells ``eco1_cell_100`` (bit 3) and
       ``eco1_cell_85`` (bit 8)
     - read, and moved off those pins
   * - ``clknet_4_2__leaf_axil_clk_regs``
     - ``axil_clk`` leaf
     - one new sink, the spare flop
   * - ``net5975``
     - scan enable of ``s_axil_bresp[1]`` and ``rvalid_held``
     - one new sink, the spare flop
   * - ``_001859_``
     - QN of ``s_axil_bresp[1]``
     - moved from ``rvalid_held/SI`` to the spare flop's SI

The pins of five ECO 2 cells move to new nets: ``_103324_/B``,
``s_axil_bresp[1]/D``, ``rvalid_held/SI``, ``eco1_cell_100/B`` and
``eco1_cell_85/B``. The change is the table ``eco/eco3_change.tcl``, one
pin and one net to a line.

The terms are listed below by group. Distances are Manhattan, between cell
centres, from the placement of ECO 2's final database, and go to the cell
that drives each ECO 2 net that a term reads and to each ECO 2 cell that
it drives. In the table, c is the count field ``write_data[14:8]`` and l
the limit field ``write_data[20:16]``, and a spare is named by its group
and index (7_7 for ``eco2_spare_7_7``).

.. list-table:: Terms by group
   :header-rows: 1

   * - Spare
     - Output and function
     - ECO 2 cells (um)
     - Spares (um)
   * - 7_7, NAND2x1
     - ``eco3_count_middle`` = c[4] | c[5]
     - ``write_data[12]`` 7.8, ``write_data[13]`` 11.2
     - 7_10 3.1
   * - 7_10, NOR2x1
     - ``eco3_count_small`` = (c[5:1] == 0)
     - none
     - 8_3 25.4, 7_7 3.1, 7_2 0.6
   * - 7_2, XOR2x1
     - ``eco3_count_parity`` = !c[6] ^ ``eco3_count_small``
     - ``write_data[14]`` 9.8
     - 7_10 0.6, 7_6 3.9
   * - 7_6, OAI21x1
     - ``eco3_count_bad`` = (c < 2) | (c > 64)
     - ``write_data[14]`` 9.7, ``write_data[8]`` 15.4
     - 7_2 3.9, 7_4 1.2
   * - 7_13, INVx1
     - ``eco3_strobe_limit`` = ``write_strobe[2]``
     - ``write_strobe[2]`` 8.5
     - 7_4 1.9
   * - 7_14, INVx1
     - ``eco3_strobe_count`` = ``write_strobe[1]``
     - ``write_strobe[1]`` 12.9
     - 7_4 1.3
   * - 7_4, AOI22x1
     - ``eco3_value_ok`` = !V
     - none
     - 7_13 1.9, 8_11 26.3, 7_14 1.3, 7_6 1.2, 24_9 36.7
   * - 8_3, NAND3x1
     - ``eco3_count_low`` = c[1] | c[2] | c[3]
     - ``write_data[9]`` 16.8, ``write_data[10]`` 16.1,
       ``write_data[11]`` 14.6
     - 7_10 25.4
   * - 8_7, NAND2x1
     - ``eco3_limit_low`` = l[0] | l[1]
     - ``write_data[16]`` 15.4, ``write_data[17]`` 13.1
     - 8_10 1.3
   * - 8_8, NAND2x1
     - ``eco3_limit_high`` = l[2] | l[3]
     - ``write_data[18]`` 10.8, ``write_data[19]`` 17.3
     - 8_10 0.9
   * - 8_10, NOR2x1
     - ``eco3_limit_low_zero`` = (l[3:0] == 0)
     - none
     - 8_7 1.3, 8_8 0.9, 8_13 2.6
   * - 8_13, INVx1
     - ``eco3_limit_low_zero_n`` = (l[3:0] != 0)
     - none
     - 8_10 2.6, 8_11 3.1
   * - 8_14, INVx1
     - ``eco3_limit_top`` = l[4]
     - ``write_data[20]`` 19.0
     - 8_11 3.2
   * - 8_11, NOR2x1
     - ``eco3_limit_zero`` = (l == 0)
     - none
     - 8_13 3.1, 8_14 3.2, 7_4 26.3
   * - 16_13, INVx1
     - ``eco3_bresp_next_n`` = !D0
     - ``_100640_`` 4.5
     - 17_6 21.5
   * - 16_11, NOR2x1
     - ``eco3_state_pair`` = ``state[3]`` & ``state[5]``
     - ``state[3]`` 6.0, ``state[5]`` 8.8
     - 17_6 23.5
   * - 17_6, OAI21x1
     - ``eco3_bresp_next`` = D0 | (R & !(``state[3]`` & ``state[5]``)),
       to ``s_axil_bresp[1]/D``
     - ``s_axil_bresp[1]`` 20.4
     - 24_3 38.4, 16_11 23.5, 16_13 21.5
   * - 16_0, SDFHx1
     - ``cfg_refused``, QN ``eco3_cfg_refused_n``
     - leaf buffer 4.1, ``s_axil_bresp[1]`` 3.4, ``rvalid_held`` 4.4,
       scan enable buffer 16.2
     - 16_6 1.8, 16_14 2.2
   * - 16_6, OAI21x1
     - ``eco3_cfg_refused_next`` = (``cfg_refused`` & !enable) | R
     - ``_103324_`` 26.3
     - 16_0 1.8, 24_3 21.0
   * - 16_14, INVx1
     - ``eco3_cfg_refused``
     - none
     - 16_0 2.2, 16_5 3.9
   * - 16_5, AOI21x1
     - ``eco3_rdata3_term`` = ``eco1_net_211`` & !(STATUS read &
       ``cfg_refused``), to ``eco1_cell_100/B``
     - ``eco1_cell_100`` 14.9
     - 6_10 30.8, 16_14 3.9, 15_13 14.0
   * - 16_10, NOR2x1
     - ``eco3_rdata8_term`` = ``eco1_net_191`` & !(ID read), to
       ``eco1_cell_85/B``
     - ``eco1_cell_78`` 16.8, ``eco1_cell_85`` 13.3
     - 15_14 14.2
   * - 24_13, INVx1
     - ``eco3_slice_write`` = W
     - ``_103323_`` 14.7
     - 24_9 1.3, 24_3 1.3
   * - 24_9, NAND2x1
     - ``eco3_slice_hold`` = !(W & !V), to ``_103324_/B``
     - ``_103324_`` 14.6
     - 24_13 1.3, 7_4 36.7, 24_3 2.6
   * - 24_3, NAND3x1
     - ``eco3_refused_n`` = !R
     - ``place5738`` (``net5737``) 11.4
     - 24_13 1.3, 24_9 2.6, 16_6 21.0, 17_6 38.4
   * - 6_3, NAND3x1
     - ``eco3_status_word_n`` = !(``eco1_net_92`` & !``word[3]`` &
       ``eco1_net_87``)
     - ``eco1_cell_8`` 20.0, ``word[3]`` 11.1, ``eco1_cell_3`` 14.4
     - 6_10 2.3
   * - 6_10, NOR2x1
     - ``eco3_status_read`` = STATUS read (READ state with ``word`` 2)
     - ``eco1_cell_2`` 12.9
     - 6_3 2.3, 16_5 30.8
   * - 15_13, INVx1
     - ``eco3_rdata3_term_n`` = !``eco1_net_211``
     - ``eco1_cell_99`` 6.5
     - 16_5 14.0
   * - 15_14, INVx1
     - ``eco3_rdata8_term_n`` = !``eco1_net_191``
     - ``eco1_cell_84`` 10.6
     - 16_10 14.2

Groups 7 and 8 lie west and east of the data and strobe registers, group
16 beside the response registers and group 17 about 20 um east of it,
group 24 beside the slice clock gate's NAND2, and groups 6 and 15 beside
ECO 1's read decodes and read data cells. The response's OAI21 is taken
from group 17, because 16_6, the OAI21 of group 16, gives the next state
of ``cfg_refused``.

The NAND3s of groups 7 and 16 (7_3 and 16_3) are left unused. The M2
trunk of each one's tie net, which stays for the tie's other spares, runs
over its input pins, so the router's new access on such a pin shorts the
trunk to the new net. The stage's routing showed the short at 7_3 in the
first development run, and at 16_3 in rounds 1 and 2 of the release
clone's run, with 5 violations in each round (run record ECO 3). The count's
three-input OR is therefore 8_3, and the limit's zero test is built in
group 8 from two NAND2s (8_7, 8_8), two NOR2s (8_10, 8_11) and two INVs
(8_13, 8_14).

Every spare lies within the reach of 28 um (section ECO 2) of the ECO 2
cells that it taps or drives, the farthest being ``_103324_`` at 26.3 um
from 16_6. Three new nets run longer than the reach between groups:
``eco3_refused_n`` (38.4 um, group 24 to group 17), ``eco3_value_ok``
(36.7 um, group 7 to group 24) and ``eco3_status_read`` (30.8 um, group 6
to group 16). A tapped net is joined at its tap (Metal-only method, step
3), which can lie nearer than its driver (the scan enable at 3.4 um, on
``s_axil_bresp[1]/SE``).

The change takes 29 spares from seven groups, 28 gates and one flop:
nine INVx1, six NOR2x1, four NAND2x1, three each of NAND3x1 and OAI21x1,
one each of AOI21x1, AOI22x1 and XOR2x1, and one SDFHx1. No BUFx2 is
used. ECO 3's resynthesized patched RTL (``make eco3-synth``) has 61,038
cells and 10,433 flops, 633 cells fewer than ECO 1's resynthesized netlist
and one flop more, which is ``cfg_refused``. The difference in cells is
ABC's variance over the whole netlist and hides the few gates of the
change, so the resynthesis gives no gate count of its own to set against
the 28.
Equivalence of the final netlist against ECO 3's resynthesized netlist is
the sign-off check of the change.

Spare flop
----------

``cfg_refused`` is the spare flop ``eco2_spare_16_0``. Its clock pin joins
``clknet_4_2__leaf_axil_clk_regs``, the leaf of the ``axil_clk`` register
tree driven by ``clkbuf_4_2__f_axil_clk_regs``, 4.1 um away. The path from
the ``axil_clk`` port to the leaf holds the root delay buffers and the tree
buffers and no clock gate. The leaf clocks 12 flops of the register slave
(``bvalid_held``, ``request_data[21]``, ``request_data[22]``,
``request_data[27]`` to ``request_data[31]``, ``rvalid_held``,
``s_axil_bresp[1]``, ``s_axil_rresp[1]`` and ``state[3]``), none of them a
chain end, and the spare flop is its only new sink. The leaf therefore
meets the rule of section ECO 2, which allows at most four new sinks.

Five of the leaf's flops are port registers (``bvalid_held``,
``rvalid_held``, ``s_axil_bresp[1]``, ``s_axil_rresp[1]`` and
``state[3]``). The spare flop is one too, because ``axil_rst_n`` reaches
its D through ``net5737``. ``check-targets`` must hold each of the six
within 30 ps of the ``axil_clk`` mean at SS and at FF. The arrival at the
spare flop and the offsets of the leaf's port registers are given in the
run record ECO 3.

The flop is stitched into chain 7 in metal, between ``s_axil_bresp[1]``
and ``rvalid_held``, which share its leaf. Its SI takes ``_001859_``, the
QN of ``s_axil_bresp[1]``, 3.4 um away, its QN drives the SI of
``rvalid_held``, and its SE joins ``net5975``, the scan enable of both. Both
shift paths of the flop stay on one leaf, where the launch and capture
clocks share everything but the leaf's wire (section Scan). The hold of
the SI path against ``s_axil_bresp[1]``, which launches into it, is read
in the stage's report (Timing, below).

``eco/eco3_chains.py`` writes the listing (``scan_chains.txt`` in ECO 3's
build folder) from ECO 2's. Places count from 0 at the flop that
``scan_in[7]`` feeds. The spare flop takes place 123 of chain 7, and
``rvalid_held`` and the 497 flops after it each move one place on. Chain 7
then holds 622 flops. SDFHx1 inverts, so the inversion of each of those 498
flops flips, and the chain no longer inverts from ``scan_in[7]`` to
``scan_out[7]``, since its length is even. Chain 7 is the only chain of
``axil_clk``, so its domain stays balanced. The core clock's chains keep
1,402 flops (chains 0, 2, 4 and 6) and 1,401 (chains 1, 3 and 5), and every
chain keeps both of its ends. The scan shift simulation runs on the new
listing. Every other spare flop keeps its clock pin on its tie, and the
stage's timing report must show ``eco2_spare_16_0`` clocked.

Timing
------

Every new path must meet setup at SS and hold at FF and every other
corner, in both modes, with the uncertainty of the sign-off configuration.
Its hold slack must be at least 6 ps, which flat chip timing needs (section
Hold margins), and the whole design must keep at least 10 ps of setup
slack at SS. No cell is added or resized to meet them. A hold miss may
take the BUFx2 of a group within reach as a delay buffer, and a setup miss
is mended in the choice of spares.

.. list-table:: New paths
   :header-rows: 1

   * - From
     - Through
     - To
   * - ``write_data`` and ``write_strobe`` registers
     - the value test (groups 7 and 8), ``eco3_value_ok``
     - slice clock gate enable, ``cfg_refused``, ``s_axil_bresp[1]``
   * - state, word and refusal registers, ``axil_rst_n``
     - ``_103323_``, ``net5737``, group 24, ``eco3_refused_n``
     - slice clock gate enable, ``cfg_refused``, ``s_axil_bresp[1]``
   * - ``state[3]``, ``state[5]`` and the logic of D0 (``_100640_``)
     - 16_11 or 16_13, and 17_6
     - ``s_axil_bresp[1]``
   * - ``cfg_refused``
     - 16_6, or 16_14 and 16_5
     - ``cfg_refused``, ``s_axil_rdata[3]``
   * - word registers
     - ECO 1's read decodes, groups 6 and 16
     - ``s_axil_rdata[3]``, ``s_axil_rdata[8]``
   * - ECO 1's read data terms (``eco1_net_211``, ``eco1_net_191``)
     - 15_13 and 16_5, 15_14 and 16_10
     - ``s_axil_rdata[3]``, ``s_axil_rdata[8]``
   * - ``s_axil_bresp[1]`` (scan)
     - ``_001859_``
     - SI of ``cfg_refused``
   * - ``cfg_refused`` (scan)
     - ``eco3_cfg_refused_n``
     - SI of ``rvalid_held``

The final step of the stage (``eco/eco3_final.tcl``) extracts the database
and writes ``reports/new_paths.rpt`` in ECO 3's build folder: setup at SS
and hold at FF of the worst paths through the ``eco3_*`` nets, and the
paths into the spare flop with the clock expanded. The setup and hold
slack of every new path at SS and FF are read there and in sign-off's
timing, which also judges every path through the 30 tapped nets. Each of
them gains one pin, and ``_004898_`` two (7_2 and 7_6).

The spare flop's clock pin loads ``clknet_4_2__leaf_axil_clk_regs``, so the
capture clock of the leaf's 12 other flops moves, and the paths into them
change although none of them is in the table above. Their setup and hold
slack are read in sign-off's timing. The figures of the new paths, of those
12 endpoints and of the tapped nets are given in the run record ECO 3.

Metal-only method
-----------------

The held layers are M1, V4, M5, V5, M6, V6, M7, V7, M8, V8 and M9, with
everything below M1 (the cells, fill and decap). The changeable layers are
V1, M2, V2, M3, V3 and M4, and every new wire is routed on M2 to M4. Only
the nets whose pins change get new wires, and the wires of every other net
are never rewritten. The change is made in the five steps below, each of
which fails on the faults named, and the chain listing, the final views
and the GDS follow.

1. The netlist session (``eco/eco3.tcl``) reads ECO 2's final database
   and clears ``dont_touch`` on the 29 spares used and on their tie nets,
   because the database refuses to connect or disconnect a pin of a marked
   cell or net (section ECO 2). It then connects the pins of
   ``eco/eco3_change.tcl``, and only after that sets ``dont_touch`` again
   on every spare not used, every tie and every tie net. The used spares
   stay unmarked. It writes the database, its DEF and the list of changed
   nets with the pins that each lost and gained, and touches no wire.
   Thirteen nets lose pins (eight tie nets and ``_053556_``, ``_001859_``,
   ``_014439_``, ``eco1_net_211`` and ``eco1_net_191``), and 30 ECO 2 nets
   and the 29 new ``eco3_*`` nets gain pins.
2. The prune (``eco/eco3_wires.py prune``) works on the DEF text, with the
   M1 and M2 shapes of the changed nets' pins, which
   ``eco/eco3_session.py pins`` reads from the DEF. The database's DEF
   writer puts every via in a statement of its own, so each routing
   statement is one segment, one via or one patch, and a via is held or
   changeable by its cut (VIA45 is held). The statements of each net that
   lost pins form a graph of touching wires and vias. A VIA12 on no kept
   pin goes, and then every statement on a changeable layer with at most
   one neighbour left and no kept pin goes, until none is left. A patch
   goes with the wire or via that it sits on. A VIA12 on a removed pin
   whose M1 shape (18 by 22 nm) reaches past that pin leaves the net but
   stays where it is, because removing it would change the M1 mask. It
   goes, with an M2 patch, to the net that takes over the pin. A statement
   on a held layer is never cut, and the step fails if one would have to
   be, or if any statement left still touches a removed pin. Kept
   statements stay exactly as written.
3. The scratch session (``eco/eco3_session.py route``) reads the pruned
   DEF. The routed nets are those that gained pins. A new net is routed to
   all its pins, and a VIA12 that the prune gave it is its first wire. An
   existing net keeps in the scratch session only one old pin, the tap,
   which is its kept pin nearest the middle of the new pins. A removed pin
   has left the net in step 1 and is never a tap. The net's kept wires are
   copied into the special wires of a net of their own (the net's name
   with ``__kept``), so every routed net, that net included, takes them as
   obstacles, and the router builds only the new branch. The shapes within
   60 nm of the tap pin are left out, so that the branch can reach the tap.
   Every net that is not routed becomes special, with each shape of its
   wire copied as drawn (the database's own boxes, non-default widths and
   patches included), so the router takes them as obstacles too. The
   scratch die is cut to the changed pins and 15 um round them. Global and
   detailed routing run on M2 to M4 alone, with via-in-pin access on M1, in
   the rounds given below.
4. The splice (``eco/eco3_wires.py splice``) gives each changed net its
   kept statements from the pruned DEF and its new statements from the
   scratch session, and adds back a VIA12 from the prune that the router
   left out. It fails if a new statement lies on a held layer, a via being
   judged by its cut and its upper layer.
5. The wires are applied (``eco/eco3_session.py apply``) in the netlist
   session's database. Each changed net's wire is written anew from its
   statements, with its non-default rule, and no other net is touched.

OpenROAD's detailed router moves the wires of neighbouring nets and clock
trunks whatever their wire type or ``dont_touch``, and it crashed in a
session that opened the database, rather than the DEF, and made nets
special (the notes of ``signoff help closing``, section ECOs). The scratch
session therefore starts from the DEF, and only the changed nets' wiring
returns to the database. Since every other net, and the kept wires of
every routed net, are special there, the router cannot move a neighbour,
and since the apply step writes only the changed nets, every unchanged net
keeps its wires exactly.

A tie is cut by disconnecting the spare's input from the tie net and
connecting it to the new net. The prune then cuts the tie net's branch to
the freed pin back on V1 to M4 only, so the tie keeps its other spares and
their wires, those on M5 and M6 included (``eco2_tie_6_1_net`` and
``eco2_tie_15_1_net`` have such wires).

A tapped net keeps its existing wires. A net that only gains pins is never
pruned, and its new branch starts from a pin, so its old statements are
written back as they stood, on M5 and M6 too. Of the 38 ECO 2 nets that
the change touches, 16 have wires on M5 or M6 (``_004898_`` and the slice
clock gate's enable, for example). A net that also loses a pin (``_053556_``,
``_001859_``, ``_014439_``, ``eco1_net_211`` and ``eco1_net_191``) is
pruned first on the changeable layers, as a tie net is, and then tapped
the same way.

The router's via-in-pin setting on M1 places a new VIA12 so that its M1
shape lies within the pin, but the rule does not hold at a cell's side
boundary, and a via whose M1 shape reaches past its pin changes the M1
mask. The routing therefore runs in up to three rounds, each from the
pruned DEF. After each round, every new VIA12 whose M1 shape reaches past
its pin, and every new via within 60 nm of a violation that the router
left, is closed to its cut in the later rounds by an obstruction (18 by
18 nm at the via's centre). The rounds stop at the first one with no
violation, which the stage takes, and its vias past their pins are listed
in ``reports/vias_past_pins.rpt`` of its build folder. The stage fails if
every round left a violation. The router's pin access does not see the
obstructions, so a closed point can still be taken, which the next round
then reports as a cut short.

The GDS is then written from the final DEF, and a layer-by-layer XOR in
KLayout of ECO 2's and ECO 3's GDS (``make eco3-masks``) lists the masks
that must be cut again. It must name only V1, M2, V2, M3, V3 and M4, and
``make eco3-masks-bad``, which adds one M5 shape to a copy of ECO 3's GDS,
must see it fail. A via of ``reports/vias_past_pins.rpt`` shows as an M1
difference, so the check fails unless that report is empty. The list is a
hand-off item of the integration notes.

Two faults of this method stand, which sign-off's LVS found on the first
layout built with it (run record ECO 3, Sign-off). A VIA12 that the prune
keeps for a pin's new net still touches the tie net where the tie's M2
trunk runs through the via point, which shorts the new net to the tie. A
tapped net's new branch starts from a pin of the net, and sign-off's
tracing and the extraction do not join it to the old wires through the
cell's pin, so the net is open for them. The next change must end each
new branch on its net's own old metal, and cut a tie's trunk away from a
kept via or give the via up.

Frozen table
------------

ECO 3's sign-off configuration holds the layout to ECO 2's final database:

.. code-block:: toml

   [frozen]
   start = "build/eco2/final.odb"
   keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
   layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
   except = ["eco2_spare_16_0"]
   reason = "the spare flop eco2_spare_16_0 becomes cfg_refused and joins the axil_clk register tree at leaf clknet_4_2__leaf_axil_clk_regs"

``base_layers`` holds every cell in its place, fill included, and
``layers`` the wires, vias and fill of the held layers, so the check fails
on any change of a cell or of a held layer. ``netlist`` and ``logic``
cannot be kept by a change of function. ``except`` names only the spare
flop, because a new sink of the clock tree is a change of ``clock_tree``.

The item ``layer/M1`` is expected to fail. Sign-off counts every new or
removed VIA12 as a change of M1, although its cut lies on V1, which is
not held. A development run listed 36 such changes, for example
``_004892_ (VIA12 new at 161.613 7.713)``. The output of every spare gate
needs a new VIA12 on its M1 pin, so no metal-only change that uses a spare
gate can keep ``layer/M1`` on ASAP7. The M1 mask itself changes only where
a VIA12's M1 shape reaches past its pin, which the stage lists and the
mask XOR shows (Metal-only method). M1 stays in ``layers`` as a held
layer, and the item stands on the pending list with its figures from the
run record ECO 3.

ECO 4 (release 1.6)
===================

ECO 4 mends the frame pairing after a frame of one beat and the first
FRAME_CYCLES after a core reset, so that the block does what the interface
description gives (sections Frame pairs, Enable and Registers). Both
ingest units hold ready at 0 for a second cycle after every ``tlast``, and
the key output no longer restarts its timer once a pair has been handed
over (Frame control). Every register, every port, the frame cycle count
and the write-back bound are unchanged, and ID still reads version 3,
since release 1.5 was not signed off and release 1.6 is the first
release with ECO 3's function.

The RTL and testbench changes are the patch ``eco/eco4.patch`` on ECO 3's
patched copy (``make eco4-src``). The layout is a new run of the whole
flow on that copy (``make eco4-gds``, build folder ``build/eco4``), with
the base's floorplan, constraints and scripts. It holds none of ECO 2's
spare cells, and ECO 1 to ECO 3's stages, which start from earlier
databases, are not part of it.

