=====================================
Carnedd-REC interface
=====================================

This document gives what is seen at the ports and registers of
``carnedd_rec``, fully enough to verify the block from. Function and
micro-architecture are in the specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - core reset, active low, synchronous
   * - ``axil_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``core_clk`` divided by two, rising edges aligned
   * - ``axil_rst_n``
     - in
     - 1
     - ``axil_clk``
     - AXI4-Lite reset, active low, synchronous
   * - ``s_quad_tdata``
     - in
     - 128
     - ``core_clk``
     - eight quadratures, quadrature ``j`` of the beat in bits ``16j+15:16j``
   * - ``s_quad_tvalid``, ``s_quad_tlast``
     - in
     - 1
     - ``core_clk``
     - AXI4-Stream valid and last
   * - ``s_quad_tready``
     - out
     - 1
     - ``core_clk``
     - AXI4-Stream ready
   * - ``s_synd_tdata``
     - in
     - 32
     - ``core_clk``
     - syndrome bits of one layer, bit ``r`` for row ``r``
   * - ``s_synd_tvalid``, ``s_synd_tlast``
     - in
     - 1
     - ``core_clk``
     - AXI4-Stream valid and last
   * - ``s_synd_tready``
     - out
     - 1
     - ``core_clk``
     - AXI4-Stream ready
   * - ``m_key_tdata``
     - out
     - 32
     - ``core_clk``
     - slice bits of eight quadratures, slice ``s`` of quadrature ``j`` in
       bit ``4j+s``
   * - ``m_key_tvalid``, ``m_key_tlast``, ``m_key_tuser``
     - out
     - 1
     - ``core_clk``
     - AXI4-Stream valid, last and frame failed
   * - ``m_key_tready``
     - in
     - 1
     - ``core_clk``
     - AXI4-Stream ready
   * - ``s_axil_*``
     - 
     - 
     - ``axil_clk``
     - AXI4-Lite slave, 12-bit addresses, 32-bit data (AW, W, B, AR, R
       channels, no PROT)
   * - ``pass_in_data``, ``pass_in_valid``
     - in
     - 256, 1
     - ``core_clk``
     - frame bus from the DSP
   * - ``pass_out_data``, ``pass_out_valid``
     - out
     - 256, 1
     - ``core_clk``
     - frame bus to the next engine, two cycles later
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - chain clock
     - scan chains 0 to 6 on ``core_clk``, chain 7 on ``axil_clk``

``scan_out`` is 0 in the RTL; the chains are stitched in the layout.

Port timing
-----------

Budgets are the outside delay in the functional mode, counted from the mean
clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``s_quad_*``
     - ``core_clk``
     - 450
     - 450
   * - ``s_synd_*``
     - ``core_clk``
     - 400
     - 400
   * - ``m_key_*``
     - ``core_clk``
     - 400
     - 400
   * - ``pass_in_*``
     - ``core_clk``
     - 500
     -
   * - ``pass_out_*``
     - ``core_clk``
     -
     - 500
   * - ``s_axil_*``
     - ``axil_clk``
     - 900
     - 900
   * - ``core_rst_n``
     - ``core_clk``
     - 500
     -
   * - ``axil_rst_n``
     - ``axil_clk``
     - 900
     -
   * - ``scan_in``, ``scan_out``
     - chain clock
     - 200 (``core_clk``), 400 (``axil_clk``)
     - 200 (``core_clk``), 400 (``axil_clk``)

In the scan shift mode both clocks run at 100 MHz, ``scan_en`` is 1, and
every input and output, the scan ports included, has 2,000 ps on its chain's
clock.

The skew between the ``core_clk`` and ``axil_clk`` ports must stay within
20 ps at the chip level, because the block's crossing paths are timed with
that allowance and chip timing against the block's Liberty view does not
check them again.

Streams
=======

All three streams follow AXI4-Stream: a beat transfers when valid and ready
are both 1 at a rising edge of ``core_clk``, and a master holds valid, data,
last and user until the transfer. ``s_quad_tready`` and ``s_synd_tready`` may
be 0 at any time. Every handshake output is driven from a flop, so the
effect of a reset shows one cycle after it is first sampled, as the Resets
section gives.

Quadrature frame
   256 beats, ``tlast`` on beat 256. Beat ``b`` carries quadratures ``8b``
   to ``8b+7``.

Syndrome frame
   ``L(0) + L(1) + L(2) + L(3)`` beats, ``tlast`` on the last, where
   ``L(s)`` is the layer count of register SLICE ``s``. The beats carry slice
   0's layers in order, then slice 1's, and so on.

Key frame
   256 beats, ``tlast`` on beat 256, ``tuser`` equal on every beat of the
   frame. Beat ``b`` carries the four slice bits of quadratures ``8b`` to
   ``8b+7``.

Frame pairs
-----------

The ``n``-th quadrature frame and the ``n``-th syndrome frame started after a
core reset form pair ``n``, and a frame has started once its first beat has
transferred. A pair is decoded when both its frames are well formed, and
gives one key frame. A frame is malformed when its ``tlast`` is on another
beat than the one above. A malformed frame ends at its ``tlast``: beats past
the expected last one are taken and discarded up to ``tlast``. A pair with a
malformed frame is dropped, and the other frame of that pair is still taken
in full and discarded.

Key frames leave in pair order. Register DROPPED counts dropped pairs. A
long frame is found malformed at its expected last beat, when ``tlast`` is
missing there, and a short one at its early ``tlast``. After every ``tlast``
a stream's ready is 0 for two cycles, so the next frame's first beat can
transfer at the third edge after the ``tlast`` at the earliest. The numbers of frames started on the
two streams since the core reset never differ by more than one.

A stream takes the next frame once the block has room for it. The
quadrature buffer holds one frame and is free once slice 3 of the pair
before has been demapped. The syndrome memory holds one frame and is free
once slice 3 of the pair before has been decoded. A dropped pair frees both
at once. The next pair's demapping waits until the key output has read the
last word of the pair before.

Enable
------

While CTRL.enable is 1 the block takes and decodes frames. Clearing it, by a
register write or by an AXI reset, acts at frame boundaries:

* every pair of which either frame has started and whose key frame has not
  started is dropped, with both of its frames, whether it is being loaded,
  decoded or waits for its other frame;
* each frame of a dropped pair is taken to its ``tlast`` and discarded, also
  after enable is set again;
* a key frame that has started is sent to its end unchanged, with the
  ``tuser`` it started with;
* a pair whose frames have not started is not affected, and while enable is
  0 a stream takes only beats of frames of dropped pairs.

So both halves of a pair always go together, and the pairing of the two
streams survives any sequence of enable changes.

A key frame has started once frame control has handed its pair to the key
output, which happens when slice 3 has been decoded and seven ``core_clk``
edges before the edge at which ``m_key_tvalid`` rises. A change of
CTRL.enable reaches the core two ``core_clk`` edges after the ``axil_clk``
edge at which CTRL changes, which is the edge that raises ``bvalid`` for a
write and the first edge that samples ``axil_rst_n`` low for an AXI reset.
A hand-over at the first of those edges still takes place, and none takes
place from the second on while enable stays 0. A frame whose first beat
transfers at either of those edges still belongs to a dropped pair, and
after enable is set again the first new frame can transfer at the third
edge. The early-stop bit is sampled at each slice start.

Configuration registers must not be changed while CTRL.enable is 1, and the
block refuses such writes (SLVERR).

Registers
=========

The registers are in the ``axil_clk`` domain. Addresses are byte addresses;
every register is 32 bits, and reads of unused bits return 0.

ECO 1 (release 1.3) changes release 1.2 in the registers only. It adds
SLICE_FAILED01 and SLICE_FAILED23, so that software can keep a failure rate
for each slice, and raises the version in ID to 2 so that software can tell
that they are there. Every other register, every port, the frame cycle
count and the write-back bound are unchanged.

ECO 3 (release 1.5) changes the register slave of ECO 1 only. A SLICE
write that would leave an iteration limit of 0 or a layer count outside 2
to 64 is refused, STATUS bit 3 (``cfg_refused``) shows that the last SLICE
write judged was refused for its value, and the version in ID is 3. A wrong
slice setting therefore no longer decodes frames without notice. Every
port, every other register, the frame cycle count and the write-back bound
are unchanged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4352_03xx
     - [31:16] 0x4352, [15:8] version (1 in release 1.2, 2 from ECO 1,
       3 from ECO 3), [7:0] ``DEMAP_LANES``
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0002
     - [0] enable, [1] early stop
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] core ready, [1] frame in progress, [2] key frame in progress,
       [3] ``cfg_refused`` (ECO 3), [7:4] failed slices of the last key
       frame (bit ``4+s`` for slice ``s``)
   * - 0x00C
     - FRAMES
     - RO
     - 0
     - key frames sent
   * - 0x010
     - FAILED
     - RO
     - 0
     - key frames sent with ``tuser`` 1
   * - 0x014
     - DROPPED
     - RO
     - 0
     - pairs dropped
   * - 0x018
     - FRAME_CYCLES
     - RO
     - 0
     - cycles between the last two key frames' last beats; for the first
       key frame after a core reset, from its first quadrature beat
   * - 0x01C
     - WRITEBACK_CYCLES
     - RO
     - 0
     - largest posterior read-to-write distance since the core reset
   * - 0x020
     - ITERATIONS
     - RO
     - 0
     - iterations run by slice ``s`` of the last decoded pair in bits
       ``8s+4:8s``
   * - 0x024
     - SLICE_FAILED01
     - RO
     - 0
     - ECO 1: key frames sent with slice 0 failed in [15:0], with slice 1
       failed in [31:16]
   * - 0x028
     - SLICE_FAILED23
     - RO
     - 0
     - ECO 1: the same for slice 2 in [15:0] and slice 3 in [31:16]
   * - 0x040 + 4s
     - SLICE0 to SLICE3
     - CFG
     - 0x000A_3000
     - [5:0] first layer ``F``, [14:8] layer count ``L`` (2 to 64),
       [20:16] iteration limit (1 to 31)
   * - 0x050
     - DEMAP
     - CFG
     - 0
     - [2:0] ``DSHIFT``
   * - 0x080 + 4(k-1)
     - THRESH1 to THRESH15
     - CFG
     - 0
     - [15:0] threshold ``T(k)``, two's complement
   * - 0x0C0 + 4i
     - LOGCDF0 to LOGCDF16
     - CFG
     - 0
     - [9:0] knot ``C(i)``
   * - 0x400 + 4w
     - BASE window
     - CFG
     -
     - word ``w`` (0 to 255) of ``u_base_mem``

The counters and FRAME_CYCLES, WRITEBACK_CYCLES, ITERATIONS and STATUS bits
[2:1] and [7:4] are kept in the core domain. They are cleared by
``core_rst_n`` and kept through an AXI reset alone, and the counters wrap. FRAMES and FAILED
step at each key frame's last beat and can be read one cycle later.
The four 16-bit slice failure counters of SLICE_FAILED01 and
SLICE_FAILED23 follow the same rules. Counter ``s`` steps at each key
frame's last beat when slice ``s`` of that frame failed, which is the
frame's STATUS bit ``4+s``, so FAILED steps exactly when at least one of
them steps. FRAME_CYCLES is the number of ``core_clk`` edges between the transfers of the
two last beats. ITERATIONS and STATUS bits [7:4] are updated when a key frame
starts, so they describe that frame. WRITEBACK_CYCLES reads 14 with the
decoder pipeline of the specification. STATUS bit 1 is 1 while a pair has
started and is neither dropped nor handed to the key output, and bit 2 from
that hand-over until one cycle after the key frame's last beat. Up to ECO 2
a layer count outside 2 to 64 and an iteration limit of 0 were read back as
written and taken as 2 and 1. From ECO 3 a SLICE register can no longer
hold such a value (Access rules). Reset values of the CFG registers apply
on ``axil_rst_n`` only; the base-matrix window has no reset value, since
SRAM contents are never cleared.

Access rules
------------

* A CFG register or window access, read or write, is refused with SLVERR
  when CTRL.enable is 1 or STATUS.core_ready is 0 at the edge at which its
  address is accepted. A refused access has no effect.
* A write to an RO register, an access to an address that holds no
  register, and a window write whose ``wstrb`` is not 0xF get SLVERR and have
  no effect. Register writes honour ``wstrb`` byte by byte.
* STATUS.core_ready is ``core_rst_n`` delayed by one ``core_clk`` cycle.
* A refused read, and a window read ended by a core reset, return 0.
* ECO 3: a SLICE write that the rules above accept is still refused with
  SLVERR, and has no effect on any register, when a field that it writes
  is out of range. The iteration limit is judged when ``wstrb[2]`` is 1 and
  must not be 0, and the layer count is judged when ``wstrb[1]`` is 1 and
  must lie in 2 to 64. Bytes that are not written keep their value, which
  is always in range, so a field that is not written is never judged. A
  SLICE write refused by a rule above is not judged for its value.
* ECO 3: STATUS.cfg_refused is set to 1 by a SLICE write refused for its
  value and cleared to 0 by a SLICE write that is accepted, wstrb 0
  included. Every other access, and a SLICE write refused by one of the
  rules above, leaves it as it is. It changes at the ``axil_clk`` edge that
  raises the write's response, so every read accepted after the write
  returns the new value.
* Address bits 1:0 are ignored. CTRL can be written at any time, also while
  the core is in reset.
* A window access that has been accepted always completes. If ``core_rst_n``
  is sampled low at a ``core_clk`` edge before the ``axil_clk`` edge that
  raises its response, it ends with SLVERR (a read then returns 0), and a
  write may or may not have reached ``u_base_mem``. A window write
  cut short by an AXI reset may or may not have reached it either.

AXI4-Lite
---------

The slave serves one access at a time. It takes a write when both AW and W
are valid, with ``awready`` and ``wready`` high together, and a read when AR
is valid. When a read and a write are both waiting as the slave falls idle,
the write is served first, so a read of the same address returns the new
value. A window access that the Access rules do not answer with SLVERR
when its address is accepted raises its response four ``axil_clk`` cycles
after acceptance once the decoder is idle, unless a reset cuts it short.
Every other access raises ``bvalid`` or ``rvalid`` at the ``axil_clk`` edge
after the one that accepts it, and a read returns the core-domain
registers as they stand in the ``core_clk`` cycle before that edge.
``awready``, ``wready``, ``arready``, ``bvalid``
and ``rvalid`` are 0 while ``axil_rst_n`` is low and until the first edge at
which it is sampled high again.

Resets
======

Both resets are synchronous and active low. A reset of either domain alone
leaves the other domain running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - Empties every core pipeline, drops the pair in progress and every
       partly taken frame, lowers ``s_quad_tready``, ``s_synd_tready`` and
       ``m_key_tvalid`` (also in the middle of a key frame), clears the
       core counters and the frame pairing, and keeps the configuration
       and STATUS.cfg_refused. A window access in progress ends as the
       interface description's Access rules give.
   * - ``axil_rst_n``
     - 16 ``axil_clk`` cycles
     - Returns every register to its reset value, which clears
       CTRL.enable with the effect above, and returns the slave to idle
       with no response pending. The core keeps running.
   * - both
     - 32 ``core_clk`` cycles
     - Both of the above.

The lengths cover the deepest pipeline that each reset clears, with both
ends of every crossing handshake held idle meanwhile.

The stream handshake outputs ``s_quad_tready``, ``s_synd_tready`` and
``m_key_tvalid`` come from flops. They fall at the first rising edge of
``core_clk`` at which ``core_rst_n`` is sampled low, and stay 0 until the
first edge at which it is sampled high again. A transfer that completes at
that first edge, while the output still shows its value from before the
reset, is dropped with the rest of its frame, so a master must treat it as
lost. The restart rule below makes this harmless. The AXI4-Lite ready and
valid outputs are 0 while ``axil_rst_n`` is low and until the first edge
that samples it high, so no AXI4-Lite transfer completes at the first reset
edge.

A core reset breaks the framing of all three streams, since the block drops
its partly taken frames. With every core reset the chip must restart both
input streams at the first beat of one frame pair, and the key receiver
must drop a key frame that it has received in part. The pass-through has no
reset: ``pass_out_data`` and ``pass_out_valid`` are undefined for two cycles
after power-up.

Where requests meet
===================

* Each memory has one user at a time, as the specification gives, so no two
  requests meet on a memory.
* A read and a write arriving together on the AXI4-Lite slave: the write is
  served first. A STATUS read beside a SLICE write therefore returns
  cfg_refused as that write left it.
* A SLICE write and an AXI reset: cfg_refused is 0 after the reset
  whatever the write. When ``axil_rst_n`` is sampled low at the edge that
  would raise the write's response, the write has no effect. A write
  accepted at the first edge after the reset is judged like any other.
* A SLICE write and a core reset: the write is judged with
  STATUS.core_ready as it is at the edge at which the write is accepted. A
  write accepted while core_ready is 0 is refused for that and leaves
  cfg_refused, whatever its value.
* A register write and a core update of the same register cannot meet: the
  core writes only status registers, which software cannot write.
* Clearing CTRL.enable in the cycle in which a frame's first beat transfers:
  that frame has started, and its pair is dropped.
* A window access and the sequencer never meet on ``u_base_mem``: the core
  serves a window request only while its decoder is idle, and holds it
  until then.
