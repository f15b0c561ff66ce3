=====================================
Carnedd-REC integration notes
=====================================

Carnedd-REC is hardened flat on ASAP7 as the block ``carnedd_rec``: a die of
221.778 x 167.400 um with nine SRAM macros, two synchronous clocks and a
257-bit pass-through of the frame bus from west to east. The chip places it
as a hard macro from the hand-off views below. The function and the port
behaviour are given in the specification and in the interface description.
The current release is 1.6, a new layout with ECO 1, ECO 3 and ECO 4
(section ECO 4 (release 1.6)).

Release 1.2 is the layout of run ``route-299b8dc``, and the figures come
from that run unless a table names another source. The run took the RTL
frozen at commit d7df7ed from an empty build folder on a clean clone
through synthesis and every layout stage, the ECO and final stages
included, to the GDS and the hand-off views. Every stage ran with the
scripts of commit 299b8dc, with the chain-end bound and the hold margins
that later commits made the defaults (``SCAN_END_BOUND=14``, margins of 7, 7
and 11 ps), so the stage keys equal those of the release commit. The
release run, ``make signoff SIGNOFF_ARGS=--release`` on that build with its
views and record committed (commit ef7e5e4) and the locked limits beside
the checkout, ended with::

    SIGNOFF PASS carnedd_rec: 31 passed; not applicable: frozen, antenna, levels

``lock`` found the limits equal to their locked copy, ``rebuilt`` found
every committed view and checksum equal to the one just built, and
``record`` found every figure within 2% of the record. ``frozen``,
``antenna`` and ``levels`` have nothing to judge in this block, as in
earlier releases. The project's own checks in the same command (the
four-state check, the scan shift simulation, the floorplan check,
``check-targets``, the check-unit loop, the hold-buffer targets and the six
proofs) all passed.

Release 1.1 (commit 0c8743b, run ``route-aaf8137``) is not signed off. The
walk from the clock tree ended chains 5 and 6 on two registers 42.0 ps
after the ``core_clk`` mean at SS, beyond the 30 ps that port registers are
held to, so ``check-targets`` failed and with it one case of ``faults``.
Release 1.2 bounds the clock arrival of every chain end at the clock tree
stage and derives all three hold margins from release 1.1's measured
losses. The RTL, the outline, the pins and the power grid are those of
release 1.0 (commit 99db099, run ``route-126d9fc``). Each table names the
check or the file that its figures come from, so that a later run can
replace them table by table.

Hand-off views
==============

``make handoff`` writes the views from the final database into
``build/handoff``. The text views (the LEF abstract, both Liberty views and
both SDC files) are also committed in ``views/`` with the file
``SHA256SUMS``, and chip integration takes them from there. The committed
files are those that ``route-299b8dc`` built. The GDS, the netlist and the
SPEF files are not committed. ``make handoff`` builds them from a checkout,
and ``SHA256SUMS`` holds their SHA-256 sums, so that a rebuilt file can be
compared with the one handed over.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``carnedd_rec.gds``
     - layout, with the SRAM macros as empty cells
   * - ``carnedd_rec.lef``
     - abstract, with every occupied layer blocked over the whole block
   * - ``carnedd_rec.v``
     - netlist without fill, decap and tap cells
   * - ``carnedd_rec_slow.lib``
     - timing model at SS, 0.63 V, 100 C
   * - ``carnedd_rec_fast.lib``
     - timing model at FF, 0.77 V, 0 C
   * - ``carnedd_rec_slow.spef``, ``carnedd_rec_fast.spef``
     - parasitics, both from the same extraction
   * - ``carnedd_rec_func.sdc``, ``carnedd_rec_scan_shift.sdc``
     - constraints of the functional and scan shift modes, with the clocks
       propagated
   * - ``SHA256SUMS``
     - SHA-256 of the GDS, both SPEF files and the netlist

The kit has one set of extraction rules, so both SPEF files hold the same
extraction. Neither layout view carries its write time. The GDS is streamed
a second time with its time stamps at zero, and the ``*DATE`` line of both
SPEF files is left empty, so that the same final database gives the same
sums. The ``rebuilt`` check of ``signoff`` compares ``SHA256SUMS`` and every
committed text view with the ones just built.

Each timing model is written in a session of its own with one corner
loaded, from a copy of the functional constraints without
``set_driving_cell``, because the model would otherwise count the clock
port's driver into every arc.

ECO 1 (release 1.3)
===================

Release 1.3 is ECO 1 on the final database of release 1.2, commit b3bca8e
with layout run ``eco1-5d376f1``. Its release run ended with
``SIGNOFF PASS carnedd_rec_eco1: 32 passed; not applicable: antenna,
levels``, beside ``SIGNOFF PASS carnedd_rec`` for the rebuilt base. It adds the
registers SLICE_FAILED01 and SLICE_FAILED23 and raises the version in ID
to 2 (interface description, section Registers), and changes no port, pin,
outline, power grid, clock tree cell or placed cell of release 1.2 apart
from the four gates that the change replaces (specification, section
ECO 1). ``make eco1`` builds it on top of the base's build, and
``make eco1-handoff`` writes its views into ``build/eco1/handoff``. Its
committed views and checksums are in ``views/eco1``.

Chip integration must take again every view of release 1.3 except the LEF
abstract, which is byte-equal to release 1.2's, since the pins, the outline
and the blockages are unchanged:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.2
   * - ``carnedd_rec.lef``
     - byte-equal
   * - ``carnedd_rec.gds``, ``carnedd_rec.v``, both SPEF files
     - new: the ECO's cells and wires (``views/eco1/SHA256SUMS``)
   * - ``carnedd_rec_slow.lib``, ``carnedd_rec_fast.lib``
     - new: the area, and arcs that moved with the new wires and the
       changed clock arrivals
   * - ``carnedd_rec_func.sdc``, ``carnedd_rec_scan_shift.sdc``
     - new: the same constraints, but the reference register of each
       clock's ports, the one whose clock arrives nearest the clock's
       mean, is another register, since the new clock pins moved the mean

Scan stays eight chains with the same ports, so the chip's scan set-up
only takes the new chain lengths: chains 0, 2, 4 and 6 hold 1,402 flops
and chains 1, 3 and 5 hold 1,401, so a shift of the core domain takes 1,402
cycles, 9 more than in release 1.2.

ECO 2 (release 1.4)
===================

Release 1.4 is ECO 2 on the final database of ECO 1: 69 groups of spare
cells, so that a later change can be made in the metal layers alone
(specification, section ECO 2). It changes no function, no port, pin,
outline, power grid, clock tree cell or placed cell of release 1.3, and
replaces only fill and decap cells under the spares. ``make eco2`` builds
it on top of ECO 1's build, and ``make eco2-handoff`` writes its views into
``build/eco2/handoff``. Its committed views and checksums are in
``views/eco2``.

Chip integration must take again every view of release 1.4 except the LEF
abstract, which is byte-equal to release 1.3's and 1.2's:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.3
   * - ``carnedd_rec.lef``
     - byte-equal
   * - ``carnedd_rec.gds``, ``carnedd_rec.v``, both SPEF files
     - new: the spares, ties and tie nets, the new fill, and the wires that
       the router moved (``views/eco2/SHA256SUMS``)
   * - ``carnedd_rec_slow.lib``, ``carnedd_rec_fast.lib``
     - new: the area, and arcs that moved with the router's changes to
       nearby wires and clock nets
   * - ``carnedd_rec_func.sdc``, ``carnedd_rec_scan_shift.sdc``
     - new: the same constraints with another reference register for each
       clock's ports, since the mean clock arrival moved

The netlist holds the spares as cells with open outputs and inputs on
``TIELOx1`` tie cells, named ``eco2_spare_G_K`` and ``eco2_tie_G_K`` for
group ``G``. The 138 spare flops are on no scan chain and have their
clocks tied low, so the scan set-up and the chain lengths of release 1.3
stand. A chip-level LVS or equivalence run must accept these cells as
unused logic.

ECO 3 (release 1.5)
===================

Release 1.5 is ECO 3 on the final database of ECO 2: SLICE writes with an
iteration limit of 0 or a layer count outside 2 to 64 are refused, STATUS
bit 3 reports it and the ID reads version 3 (interface description,
section Registers). It is a metal-only change made from ECO 2's spares
(specification, section ECO 3). No cell is added, removed, moved or
resized, fill included, and only the masks of the lower metal and via
layers change. ``make eco3`` builds it on top of ECO 2's build, and
``make eco3-handoff`` writes its views into ``build/eco3/handoff``. Its
committed views and checksums are in ``views/eco3``.

The layer-by-layer XOR of ECO 2's and ECO 3's GDS (``make eco3-masks``)
lists the masks that must be cut again: V1, M2, V2, M3, V3 and M4, and M1
where 16 new VIA12s reach past their pins (run record ECO 3). V4 to M9 and
every layer below M1 are unchanged. Release 1.5 is not signed off: its new
wiring has shorts and opens in sign-off's LVS, so its views are not for
tape-out (run record ECO 3, Sign-off).

Chip integration must take again every view of release 1.5 except the LEF
abstract, which is byte-equal to release 1.4's:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.4
   * - ``carnedd_rec.lef``
     - byte-equal
   * - ``carnedd_rec.gds``, ``carnedd_rec.v``, both SPEF files
     - new: the connections and wires of the change (``views/eco3/SHA256SUMS``)
   * - ``carnedd_rec_slow.lib``, ``carnedd_rec_fast.lib``
     - new: the arcs through the changed register slave
   * - ``carnedd_rec_func.sdc``, ``carnedd_rec_scan_shift.sdc``
     - new: the same constraints, with the derates of library cells in a
       fixed order

The spare flop ``eco2_spare_16_0`` is the ``cfg_refused`` register and the
24 spare gates used keep their ``eco2_spare_G_K`` names. The flop is on
the AXI clock's chain, after ``s_axil_bresp[1]``, so chain 7
(``scan_in[7]`` to ``scan_out[7]``) holds 622 flops and no longer inverts
from input to output. The core clock's chains are unchanged.

ECO 4 (release 1.6)
===================

Release 1.6 is ECO 4, a new layout of the whole design: the frozen RTL
with ECO 1's, ECO 3's and ECO 4's patches, laid out from synthesis to GDS
with the base's floorplan, scripts and constraints (specification, section
ECO 4). It holds ECO 1's slice failure counters and ECO 3's refused SLICE
writes, and ID reads version 3. The outline, the pins, the layers and the
power grid are those of release 1.2, so the LEF abstract is byte-equal to
release 1.2's and 1.4's. ``make eco4-gds`` builds it in
``build/eco4/flow``, and ``make eco4-handoff`` writes its views into
``build/eco4/handoff``. Its committed views and checksums are in
``views/eco4``.

Chip integration must take again every view of release 1.6 except the LEF
abstract:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.4
   * - ``carnedd_rec.lef``
     - byte-equal
   * - ``carnedd_rec.gds``, ``carnedd_rec.v``, both SPEF files
     - new layout (``views/eco4/SHA256SUMS``)
   * - ``carnedd_rec_slow.lib``, ``carnedd_rec_fast.lib``
     - new: every arc and the area of the new layout
   * - ``carnedd_rec_func.sdc``, ``carnedd_rec_scan_shift.sdc``
     - new: the same constraints, with the reference register and clock
       arrival of the new clock tree

The layout holds no spare cells, so a later change of function needs
cells again (specification, section ECO 2, Later metal-only changes).
Scan stays eight chains with the same ports. Chains 1, 3, 5 and 6 hold
1,402 flops, chains 0, 2 and 4 hold 1,401 and invert from input to
output, and chain 7 of the AXI clock holds 622, 10,433 flops in all, so a
shift of the core domain takes 1,402 cycles. The tables below give
release 1.2's figures from run ``route-299b8dc`` unless they name release
1.6. Release 1.6's sign-off figures are in the run record ECO 4.

Outline and layers
==================

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Die
     - 221.778 x 167.400 um (37,126 um2), origin at the lower left corner
     - flow settings, fixed at RTL freeze
   * - Core
     - 217.458 x 163.080 um, 2.16 um inside the die on every side
     - flow settings
   * - Standard cells
     - 63,035 without fill, decap and taps, 8,974 um2
     - signoff ``placement``, ``route-299b8dc``
   * - Macros
     - nine SRAMs, 10,238 um2
     - signoff ``placement``, ``route-299b8dc``

Signals are routed on M2 to M7, and M1 carries only the cells' own pins.
The clock trunks run mainly on M4 and M5, with short pieces on M2 and M3
(release 1.1). M8 and M9 carry the power
grid only, and the supply pins are the block's M9 straps. Sign-off found no
signal net above M7 and no supply net above M9.

The clock tree builder gives the root and trunk nets of each tree (39
nets) a non-default rule of default width and double spacing on every
layer. The leaf nets are routed at default spacing. Detailed routing keeps
the rule on every wire that it routes under it, and the ECO stage, which
routes every net again, keeps it too. At each cell pin the router tapers
the rule, so the last stretch to the M1 pin of a clock buffer or gate keeps
only the default spacing to the rails, neighbouring cells and signal wires.
The clock trunks therefore keep their double spacing everywhere except at
pin access. On release 1.2 ``make ndr-spacing`` found 194 such gaps (90 on
M1, 104 on M2), none on a ruled wire and none under the technology's
minimum spacing. When the router reads a routed database back, it checks
the tapered stretches at the rule's spacing and reports them as spacing
violations (102 on release 1.0), which the sign-off routing check does not.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Signal wiring (um), ``route-299b8dc``
   * - M1
     - cell pins, supply rails
     - 0
   * - M2
     - signals, supply rails
     - 105,063
   * - M3
     - signals
     - 145,163
   * - M4
     - signals, clock
     - 118,635
   * - M5
     - signals, clock, supply straps, north and south pins
     - 35,237
   * - M6
     - signals, clock, supply straps, pass-through pins
     - 62,271
   * - M7
     - signals, clock, supply straps
     - 3,052
   * - M8
     - supply mesh
     - 0
   * - M9
     - supply mesh and supply pins
     - 0

.. figure:: ../runs/pictures/placement.png

   Placement of release 1.2 (run ``route-299b8dc``) by unit, drawn from its
   final database by ``scripts/layout_picture.py``, with the hold buffers of
   its ECO stage.
   Registers carry their unit in their names, and every other cell takes
   the unit of its nearest registers in the netlist.

Keep-outs
---------

The abstract blocks M1 to M9 over the whole die, because the block's own
grid reaches M9 and its straps and mesh cover the area. The chip can
therefore route no wire across the block on M1 to M9, and it meets the
block only at the pins below. No cell is placed in the 2.16 um margin
between the die edge and the core, and inside the core every SRAM keeps a
placement halo of 2.16 um.

Pin map
=======

Every signal pin is a rectangle at the die edge, 0.48 um deep: 0.024 um wide
on M5 on the north and south edges, 0.032 um wide on M6 on the west and east
edges. The tables below are the output of ``python3 scripts/pin_map.py
build/flow/final.def`` on the final database of ``route-299b8dc``, equal to
those of releases 1.0 and 1.1, and are replaced by its output after a later run.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Inputs
     - Outputs
     - Pins
   * - north
     - M5
     - 164
     - 2
     - 166
   * - south
     - M5
     - 79
     - 84
     - 163
   * - west
     - M6
     - 257
     - 0
     - 257
   * - east
     - M6
     - 0
     - 257
     - 257

Places are the pin centres along the edge, x from the west edge for the
north and south pins and y from the south edge for the west and east pins.
Every bus runs from its lowest bit to its highest in the direction of
rising x or y.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Layer
     - Place (um), lowest bit first
   * - ``s_quad_tdata[0:127]``
     - input
     - north
     - M5
     - x 55.69 to 120.20
   * - ``s_quad_tvalid``
     - input
     - north
     - M5
     - x 120.73
   * - ``s_quad_tlast``
     - input
     - north
     - M5
     - x 121.21
   * - ``s_quad_tready``
     - output
     - north
     - M5
     - x 121.74
   * - ``s_synd_tdata[0:31]``
     - input
     - north
     - M5
     - x 138.01 to 169.45
   * - ``s_synd_tvalid``
     - input
     - north
     - M5
     - x 170.46
   * - ``s_synd_tlast``
     - input
     - north
     - M5
     - x 171.47
   * - ``s_synd_tready``
     - output
     - north
     - M5
     - x 172.48
   * - ``m_key_tdata[0:31]``
     - output
     - south
     - M5
     - x 31.64 to 69.85
   * - ``m_key_tvalid``
     - output
     - south
     - M5
     - x 71.10
   * - ``m_key_tready``
     - input
     - south
     - M5
     - x 72.35
   * - ``m_key_tlast``
     - output
     - south
     - M5
     - x 73.55
   * - ``m_key_tuser``
     - output
     - south
     - M5
     - x 74.80
   * - ``scan_en``
     - input
     - south
     - M5
     - x 95.96
   * - ``scan_in[0:7]``
     - input
     - south
     - M5
     - x 97.21 to 105.85
   * - ``core_rst_n``
     - input
     - south
     - M5
     - x 109.21
   * - ``core_clk``
     - input
     - south
     - M5
     - x 110.32
   * - ``axil_clk``
     - input
     - south
     - M5
     - x 111.42
   * - ``axil_rst_n``
     - input
     - south
     - M5
     - x 112.57
   * - ``scan_out[0:7]``
     - output
     - south
     - M5
     - x 116.03 to 125.72
   * - ``s_axil_awaddr[0:11]``
     - input
     - south
     - M5
     - x 155.48 to 161.24
   * - ``s_axil_awvalid``
     - input
     - south
     - M5
     - x 161.77
   * - ``s_axil_awready``
     - output
     - south
     - M5
     - x 162.30
   * - ``s_axil_wdata[0:31]``
     - input
     - south
     - M5
     - x 162.83 to 179.05
   * - ``s_axil_wstrb[0:3]``
     - input
     - south
     - M5
     - x 179.58 to 181.12
   * - ``s_axil_wvalid``
     - input
     - south
     - M5
     - x 181.64
   * - ``s_axil_wready``
     - output
     - south
     - M5
     - x 182.17
   * - ``s_axil_bresp[0:1]``
     - output
     - south
     - M5
     - x 182.70 to 183.23
   * - ``s_axil_bvalid``
     - output
     - south
     - M5
     - x 183.76
   * - ``s_axil_bready``
     - input
     - south
     - M5
     - x 184.28
   * - ``s_axil_araddr[0:11]``
     - input
     - south
     - M5
     - x 184.81 to 190.57
   * - ``s_axil_arvalid``
     - input
     - south
     - M5
     - x 191.05
   * - ``s_axil_arready``
     - output
     - south
     - M5
     - x 191.58
   * - ``s_axil_rdata[0:31]``
     - output
     - south
     - M5
     - x 192.11 to 208.33
   * - ``s_axil_rresp[0:1]``
     - output
     - south
     - M5
     - x 208.86 to 209.39
   * - ``s_axil_rvalid``
     - output
     - south
     - M5
     - x 209.92
   * - ``s_axil_rready``
     - input
     - south
     - M5
     - x 210.44
   * - ``pass_in_data[0:255]``
     - input
     - west
     - M6
     - y 2.45 to 164.30
   * - ``pass_in_valid``
     - input
     - west
     - M6
     - y 164.94
   * - ``pass_out_data[0:255]``
     - output
     - east
     - M6
     - y 2.45 to 164.30
   * - ``pass_out_valid``
     - output
     - east
     - M6
     - y 164.94

The pass-through pins are spread over the core height at a pitch of about
0.63 um, and bit ``i`` of ``pass_out_data`` sits at exactly the height of bit
``i`` of ``pass_in_data``. Engines placed side by side can therefore be
joined by straight M6 wires.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres (um)
     - Length (um)
   * - ``VDD``
     - M9
     - 10
     - 1.6
     - 21.6
     - x 11.16 to 205.56
     - y 2.15 to 165.25
   * - ``VSS``
     - M9
     - 10
     - 1.6
     - 21.6
     - x 7.56 to 201.96
     - y 2.15 to 165.25

Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Scan shift mode
     - Source at chip level
   * - ``core_clk``
     - 1.0 GHz
     - 100 MHz
     - the coherent DSP's sample clock
   * - ``axil_clk``
     - 500 MHz
     - 100 MHz
     - ``core_clk`` divided by two

The chip divides ``axil_clk`` from the core clock, and its rising edges must
coincide with every second rising edge of ``core_clk`` at the block's pins.
The constraints describe it so (``core_clk`` with the waveform 0 and 500 ps,
``axil_clk`` with 0 and 1,000 ps). In a chip's constraints ``axil_clk`` is
therefore a generated clock of the core clock, divided by two, with no phase
shift. The two clocks are synchronous, and the block crosses between them
with no synchronizer, timing every crossing over 1 ns.

The skew between the two clock pins must stay within 20 ps at every corner.
The block's constraints add these 20 ps to the uncertainty of every crossing
(80 ps for setup and 28 ps for hold from ``core_clk`` to ``axil_clk``, 50 ps
and 28 ps the other way), and chip timing against the block's Liberty views
does not see the crossing paths again. The chip must therefore check the
skew between the two pins itself, at each corner, as a requirement of its
own clock tree.

Inside the block each clock has its own tree, and ``axil_clk`` is delayed at
its root to the mean arrival of ``core_clk``. The chip's tree must allow for
these insertion delays.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` mean arrival (ps)
     - ``axil_clk`` mean arrival (ps)
   * - SS
     - 301.4
     - 297.9
   * - TT
     - 225.0
     - 216.9
   * - FF
     - 181.4
     - 170.6

These are the mean arrivals at the registers from the clock pins, as
``signoff`` measured them on ``route-299b8dc`` (``clocks``), which also read
a clock-pin slew of at most 43.8 ps at TT against 60 ps. On the same layout
``make check-targets`` measured the spread of each tree at SS and FF.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Earliest to latest arrival (ps)
     - Skew (ps)
     - Port registers from the mean (ps)
   * - ``core_clk``
     - SS
     - 9,747
     - 262.9 to 340.5
     - 77.6
     - -23.8 to +7.7
   * - ``core_clk``
     - FF
     - 9,747
     - 161.7 to 214.0
     - 52.3
     - -13.8 to +9.9
   * - ``axil_clk``
     - SS
     - 621
     - 283.8 to 307.3
     - 23.4
     - -12.6 to +9.3
   * - ``axil_clk``
     - FF
     - 621
     - 162.4 to 177.3
     - 14.9
     - -7.8 to +6.7

The specification holds every port register within 30 ps of its clock's
mean arrival, and ``make check-targets`` passed with 23.8 ps at SS and
13.8 ps at FF on ``core_clk`` and 12.6 ps on ``axil_clk``. The first and
last flops of every scan chain are port registers too, behind ``scan_in``
and ahead of ``scan_out``. In release 1.1 the last flops of chains 5 and 6
lay 42.0 ps after the ``core_clk`` mean at SS. The clock tree stage now
puts at each end a flop within 14 ps of the mean by its own estimate
(specification, section Scan), and routed the chain ends lie between -18.4
and +7.7 ps at SS (``make chain-ends``). In release 1.0 the worst port
register was 25.3 ps from the mean, at SS on ``core_clk``. ``signoff`` holds
port registers to 50 ps (``clocks``), and every output path, the
scan outputs included, met its budget in ``slack``.

The clock of each SRAM is taken from its own branch that arrives ahead of
the ``core_clk`` mean, by 54.9 to 84.5 ps at SS and 34.2 to 51.1 ps at FF
over the nine macros.

Resets
======

Both resets are synchronous and active low, and each is timed against its
own clock (``core_rst_n`` with 500 ps of input delay on ``core_clk``,
``axil_rst_n`` with 900 ps on ``axil_clk``). The chip must drive each from a
register on that clock, since both edges of a reset are timed. The
interface description, section Resets, gives the full behaviour.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - Every core pipeline is emptied, the pair in progress and every partly
       taken frame are dropped, ``s_quad_tready``, ``s_synd_tready`` and
       ``m_key_tvalid`` are held low (also in the middle of a key frame),
       the core counters and the frame pairing are cleared, and the
       configuration is kept. A window access in progress ends as the
       interface description's Access rules give. The AXI4-Lite slave keeps
       running.
   * - ``axil_rst_n``
     - 16 ``axil_clk`` cycles
     - Every register returns to its reset value. This clears
       CTRL.enable, so every pair that has started and has not reached the
       key output is dropped. The slave returns to idle with no response
       pending. The core keeps running, and the counters in the core domain
       are kept.
   * - both
     - 32 ``core_clk`` cycles
     - Both of the above.

After every core reset the chip has these duties:

* Both input streams must restart at the first beat of one frame pair, since
  the block drops the frames that it had taken in part.
* The key receiver must drop any key frame that it has received in part,
  because ``m_key_tvalid`` falls in the middle of the frame and the rest of
  it is never sent.
* A master must take a transfer that completes at the first edge at which
  the reset is sampled low as lost, with the rest of its frame.

Software can write CTRL while the core is in reset, and STATUS.core_ready
shows when the core has left it. The pass-through has no reset, so
``pass_out_data`` and ``pass_out_valid`` are undefined for two cycles after
power-up.

Pass-through
============

The frame bus (``pass_in_data`` and ``pass_in_valid``, 257 bits) passes
through two flop stages on ``core_clk`` with no logic, no reset and no
enable. While ``scan_en`` is low, ``pass_out_data`` and ``pass_out_valid``
follow the inputs exactly two ``core_clk`` cycles later, whatever the state
of the engine and its resets. A chain of engines thus adds two cycles for
each engine that the bus crosses. The budget is 500 ps outside the block on
each side. The two stages are scan flops like every other, so during shift
the outputs carry scan data.

Scan
====

Every flop is a scan flop, and the eight chains are cut by placement within
one clock domain each. Once the clock tree is built, each chain is ordered
again within its own flops, so that shift neighbours share a clock leaf
wherever they can. The new order keeps each chain's flops, its length and
its ports, so the chains of a domain stay balanced to within one flop.

Shift runs with ``scan_en`` at 1 and both clock pins carrying the 100 MHz
tester clock with their rising edges aligned, so the chip must bypass its
divider in test. ``scan_en`` drives the test enable of every clock gate and
holds the chip enable of every SRAM off, so shift neither reads nor writes
the SRAMs and leaves their contents alone. Neither mode times ``scan_en``,
which each holds constant, so it must be settled before the first shift
edge.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Input
     - Output
     - Length
     - Output inverted
   * - 0
     - ``core_clk``
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,392
     - no
   * - 1
     - ``core_clk``
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,392
     - no
   * - 2
     - ``core_clk``
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,393
     - yes
   * - 3
     - ``core_clk``
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,392
     - no
   * - 4
     - ``core_clk``
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1,393
     - yes
   * - 5
     - ``core_clk``
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,392
     - no
   * - 6
     - ``core_clk``
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,393
     - yes
   * - 7
     - ``axil_clk``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 621
     - yes

The chains hold 10,368 flops. The scan flop (SDFH) has only an inverted
output, so the value in flop ``k`` of a chain is the bit shifted into it
inverted ``k`` times, and a chain of odd length inverts from its input to
its output. Loading the longest chain takes 1,393 shift cycles, 13.93 us at
100 MHz.

The final order of the flops in each chain, from scan input to scan output
with the inversion of each flop, is written by the clock tree stage to
``build/flow/scan_chains_cts.txt``, and test patterns must follow that
listing. Each chain walks the clock tree depth first from its scan input
and takes the flops of each leaf in one run, nearest first, as the
specification gives in section Scan. ``build/flow/scan_chains.txt`` keeps
the stitch order from placement, which the final netlist no longer has.

In the functional mode the scan ports have budgets of 200 ps on
``core_clk`` (chains 0 to 6) and 400 ps on ``axil_clk`` (chain 7). In the
scan shift mode every port has 2,000 ps on its chain's clock.

``make scan-sim`` shifted through all eight chains of the final netlist of
``route-299b8dc`` in the order of ``scan_chains_cts.txt`` and passed, with
no SRAM enabled.

Power
=====

The supply pins are the ten VDD and ten VSS straps on M9 in the pin map
above, which run over the full core height and alternate 3.6 um apart. The
chip's grid must reach every one of them. Inside, the block's mesh on M8
and M9 (21.6 um pitch) is joined through straps on M7, M6 and M5 to the M1
and M2 rails, and dense M5 straps over each SRAM pick up its M4 supply
stripes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Total power, workload run, TT
     - 76.7 mW
     - signoff ``power``, ``route-299b8dc``
   * - SRAMs, of the total
     - 48.2 mW (25.7 mW from the views, 22.5 mW added)
     - signoff ``power``, ``route-299b8dc``
   * - Clock network
     - 7.8 mW
     - signoff ``power``, ``route-299b8dc``
   * - Leakage
     - 1.3 mW
     - signoff ``power``, ``route-299b8dc``
   * - Static IR drop, VDD
     - 2.26% (15.8 mV), at ``u_dec_mem``
     - signoff ``ir``, ``route-299b8dc``
   * - Static IR drop, VSS
     - 2.20% (15.4 mV), at ``u_dec_mem``
     - signoff ``ir``, ``route-299b8dc``

The power comes from the bench's sustained workload at 1.0 GHz on the
final netlist, with extracted parasitics at the typical corner (0.7 V),
and glitch power is not counted. ``signoff`` adds 2.5 mW for each SRAM
macro on top of its view's own, as the specification asks. At 0.7 V the
block draws about 110 mA.

The IR drop is the block's own static drop from its M9 pins, which are taken
as ideal supplies. The rail budget is 3% per rail, and the drops of the chip
grid and the block add. If the chip holds the same 3% at the cells, its own
drop to the block's M9 straps must stay within 0.74% on VDD and 0.80% on VSS
(5.2 mV and 5.6 mV).

Timing views
============

``signoff`` times the flat layout at three corners with parasitics
extracted afresh, 5% derates early and late on cells and nets, and 10% on
the SRAMs, which have typical views only.

.. list-table::
   :header-rows: 1

   * - Corner
     - Conditions
     - Used for
   * - SS
     - slow cells, 0.63 V, 100 C
     - setup and hold, the slow Liberty view
   * - TT
     - typical cells, 0.7 V
     - setup and hold, power, IR drop and clock-pin slew
   * - FF
     - fast cells, 0.77 V, 0 C
     - setup and hold, the fast Liberty view

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, functional (ps)
     - Setup, scan shift (ps)
     - Hold, both modes (ps)
   * - SS
     - +15.7
     - +5,829
     - +30.1
   * - TT
     - +56.6
     - +5,857
     - +17.5
   * - FF
     - +70.8
     - +5,871
     - +7.6

These are the worst slacks that ``signoff`` read on ``route-299b8dc``
(``slack``), port paths included. At SS the worst setup path in the
functional mode runs inside the demapper, from ``u_demapper.lane_step[1]`` to
``u_demapper.lanes[1].u_lane.stage1_upper[7]`` (+15.7 ps), and the output path from
``axil_rst_n`` to ``s_axil_rvalid`` has +29.2 ps. At TT and FF that output
path is the worst. The worst hold paths are the same in both modes but
differ by corner. At SS it is the input path from ``pass_in_data[134]`` to
``u_pass_through.west_data[134]``, at TT a shift path from
``u_decoder.g_row[31].u_check.posterior_sign_delay[6]`` to the scan input
of ``u_decoder.g_row[23].u_check.q_delay[0][4]``, and at FF the write data
path from ``u_axil_regs.window_wdata[24]`` to ``u_base_mem``.

Hold margin for flat timing
---------------------------

Flat timing at chip level on this kit has read hold inside a block 4 to
6 ps worse than timing of the block alone, as the sign-off command's notes
on closing give. The block therefore keeps at least 6 ps of hold at every
corner and in both modes, so that a flat chip run still meets hold.

Three stages repair hold, each on its own parasitics and with its own
margin, as the specification derives them (section Hold margins). The last
is the ECO stage, which puts a delay buffer beside each endpoint that its
extraction of the routed database reads under 11 ps of hold at any corner,
and then routes every net again, which takes back part of that margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Margin (ps)
     - Hold buffers, ``route-299b8dc``
     - Hold buffers, ``route-aaf8137``
   * - Clock tree
     - placement estimate
     - 7 (10 in release 1.1)
     - 987
     - 1,278
   * - Global route
     - global-route estimate
     - 7 (12 in release 1.1)
     - 34
     - 242
   * - ECO
     - extraction of the routed database
     - 11 (10 in release 1.1)
     - 516
     - 109
   * - All
     -
     -
     - 1,537
     - 1,629

The counts come from ``make hold-buffers`` at FF on each final database.
On ``route-299b8dc`` 144 of the buffers are on scan inputs (168 in release
1.1 and 4,704 in release 1.0), and about 85% of the 10,360 shift pairs share a
clock leaf. The check holds the design to at most 470 buffers on scan
inputs, 2,400 hold buffers in all and 64,000 standard cells, and it passed.
Release 1.0 needed 6,495 hold buffers. The ECO stage found a worst hold
slack of +0.5 ps at FF before its repair and +7.6 ps after routing again,
and ``signoff`` then read +7.6 ps at FF, +17.5 ps at TT and +30.1 ps at SS.
A flat chip run that reads the worst path 6 ps shorter still leaves it
1.6 ps of hold at FF.

Estimates
=========

The SRAM macros have a typical timing view only, which the flow reads at
both corners. Every path through an SRAM, the SRAM clock lead and the
macros' arcs in both Liberty views therefore rest on typical figures and are
estimates, and the 10% derate on the macros is their only allowance. The
SRAM power, and with it the total power and the IR drop, rest on the same
views and the 2.5 mW added to each, and are estimates too.

What was not judged
===================

Several checks of ``signoff`` judge only part of the layout on this kit,
and some questions it does not ask.

.. list-table::
   :header-rows: 1

   * - Item
     - What was and was not checked
   * - DRC
     - The kit's deck ran on 79 of the die's 391 windows of 10 um, as
       ``signoff`` draws them, and found no marker in a rule that stock
       blocks keep. The other 312 windows were not checked, and the
       26,678 markers in the 15 rules that stock blocks also break were not
       judged. The SRAMs are black boxes, seen only as their LEF pins.
   * - LVS
     - The kit has no LVS deck. The GDS's metal and vias were traced to
       every cell pin, with no short, open or missing label, and no device
       was extracted. The SRAMs are black boxes.
   * - Antennas
     - The kit has no antenna rules, so no check ran.
   * - IR drop
     - Static drop only, with ideal supplies at the M9 pins. Dynamic drop
       and current density were not judged.
   * - Power
     - Activity from a simulation without cell delays, so glitch power is
       left out.
   * - Flat timing
     - Not judged: ``signoff`` times the block alone, and does not compare
       its Liberty views with its layout. No flat chip run has been made.
   * - Fanout
     - Neither the Liberty files nor the constraints limit it.
   * - Crossings
     - The two clocks are declared related and left to timing. The scan
       shift mode was not searched.
   * - Scan
     - Shift only, through all eight chains of the final netlist in the
       order of ``scan_chains_cts.txt``. No capture cycle, test pattern or
       SRAM test was run.
   * - Hand-off views
     - Written by ``make handoff`` from the final database. The ``rebuilt``
       check of ``signoff`` compares the committed text views and
       ``SHA256SUMS`` in ``views/`` with the ones just built, so the GDS,
       netlist and SPEF files are judged by their sums only. No check
       compares the views with the layout or the sign-off timing.
