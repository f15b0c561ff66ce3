=============
Design review
=============

The plan was read against the requirements by reviewers who had no part in
it and worked concrete cases through it by hand. A second reading of the plan
added the cases C1 to C5. Each finding below was fixed in the plan or in this
design before the RTL was written, and each has a bench run or a flow run
that shows it. Bench runs are named by their ``+test`` argument.

Findings of the plan review
===========================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A column in slot 7 of one layer and slot 0 of the next cannot be read
       before the write 14 cycles later, so the layer takes 22 cycles and a
       frame at 10 iterations on 48 layers takes 42,240 cycles, over both
       the limit and the 40,960-cycle frame interval.
     - high
     - The sequencer issues columns with no write pending first and the
       pending ones in the last positions of the layer, by their write
       time. Any code in any stored order takes at most 14 cycles a layer.
     - model schedule of every code; bench runs ``r1`` (adversarial and
       dual-diagonal codes) and ``workload``; RTL assertions on the layer
       gap and the read-to-write distance
   * - R2
     - After a window access the request toggle and the core's edge detect
       are both 1; a core reset alone clears only one end and the core
       replays the old access after release.
     - high
     - Both ends of every toggle pair return to idle when either reset is
       asserted. Accesses while enabled or in core reset get SLVERR at
       once.
     - bench run ``reset_window``
   * - R3
     - Dropping a frame while the key output holds beat 100 lowers tvalid
       without a handshake, and the next frame merges downstream.
     - high
     - Drops act at frame boundaries. A key frame that has started is sent
       to its end, and an interrupted input frame is discarded to its
       ``tlast``. Only a core reset may lower ``m_key_tvalid`` mid-frame.
     - bench runs ``enable`` and ``axil_reset``
   * - R4
     - A synchronous AXI reset never reaches CTRL behind a closed register
       clock gate, so enable stays 1.
     - medium
     - Every clock gate's enable is ORed with its domain's reset, and
       pipeline valid bits are on ungated clocks.
     - bench runs ``axil_reset`` and ``both_resets`` (register defaults), gate-level runs from
       random states, four-state simulation
   * - R5
     - At an iteration limit of 2 every parity holds on the posteriors as
       read, but the last layer flips a decision and breaks an earlier row,
       so a flag driven by parity alone stays low.
     - medium
     - A slice fails when its last iteration had any parity mismatch or any
       hard-decision change.
     - bench run ``r5``; the bench checks every slice's syndrome against
       its decisions independently of the model

Lesser findings
===============

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - Id
     - Case
     - Fix
     - Covered by
   * - L1
     - The syndrome frame's ``tlast`` was placed at beat 4 x layers.
     - ``tlast`` at beat ``L(0) + L(1) + L(2) + L(3)``.
     - bench runs ``sparse`` and ``tlast``
   * - L2
     - Pass-through pins on M4 meet the macros' M1 to M4 obstruction.
     - Pins on M6 only.
     - floorplan check
   * - L3
     - The SRAMs' 50 ps input hold would need thousands of hold buffers.
     - SRAM clock pins join the tree about 60 ps ahead of the registers.
     - clock tree run (open until the tree is built)
   * - L4
     - Port-register skew planned at the sign-off bar of 50 ps leaves no
       margin.
     - Aim at 30 ps.
     - clock tree run (open until the tree is built)
   * - L5
     - ``u_quad_mem`` cannot share an edge column with two 64x256 macros.
     - North edge, west of centre.
     - floorplan check, placement run
   * - L6
     - Scan shift would corrupt ``u_base_mem``.
     - SRAM enables forced off while ``scan_en`` is high.
     - wrappers; scan shift simulation
   * - L7
     - A column listed twice in a layer, window access while enabled, and
       the next frame's decoding overwriting decisions not yet sent.
     - One listing per layer, window closed while enabled, demapping waits
       for the key output's last read.
     - bench runs ``config`` and ``workload``
   * - L8
     - A slice change costs about 50 cycles, not 30.
     - Budget kept with its margin.
     - bench run ``workload``
   * - L9
     - The macro power added by the limits comes on top of the Liberty's.
     - Power and drop figures are stated as conservative.
     - power and drop runs
   * - L10
     - ``pass_out_valid`` is unknown for two cycles after power-up.
     - The four-state check judges the pass-through after two cycles.
     - four-state simulation

Second reading of the plan
==========================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Quadrature frame 7 is in and syndrome frame 7 has not started when
       enable is cleared. Frame 7's quadratures are dropped, but syndrome
       frame 7 is later paired with quadrature frame 8, and every later
       frame fails.
     - high
     - Frames pair by their order since core reset. Clearing enable drops
       every pair of which either frame has started, and both frames of a
       dropped pair are discarded, also after enable is set again.
     - bench run ``enable``
   * - C2
     - A core reset in mid-frame leaves the sources mid-frame, so the empty
       ingest takes beat 101 as beat 1 and stays shifted.
     - high
     - The interface requires the chip to restart both sources at one
       frame pair's first beat with every core reset, and the key receiver
       to drop its partial frame.
     - bench run ``core_reset``
   * - C3
     - A core reset during an accepted window read leaves the AXI master
       without RVALID.
     - high
     - The slave keeps its pending response through a core reset and ends
       the access with SLVERR, ignoring any late completion.
     - bench run ``reset_window``
   * - C4
     - Skew between the two clock ports is not in the crossing paths'
       budgets, so a block clean at sign-off can fail hold in the chip.
     - medium
     - The interface bounds the port skew at 20 ps, and the constraints add
       it to the uncertainty of every crossing in both directions.
     - timing runs, ``func`` mode
   * - C5
     - Clearing enable during a stalled key beat changed ``m_key_tuser``
       while ``m_key_tvalid`` was high.
     - medium
     - ``m_key_tuser`` is set when the key frame starts and held to its
       last beat. Clearing enable does not change it.
     - bench run ``enable``

Findings of the implementation
==============================

Findings from the routed runs and the closure work, each with the case that
showed it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The flat netlist of the frozen RTL at two lanes has 60,926 cells
       against the planned 50,000, although registers and logic alone come
       to 48,498 after placement.
     - low
     - The planned size is corrected to about 61,000 cells synthesized
       and 68,000 routed, with the counts by unit and the reasons in the
       specification's Planned size section. Neither function nor lanes
       change.
     - ``make unit-cells`` on run ``route-30cfe7b``
   * - I2
     - Hold at FF was +2.4 ps on a shift path in ``route-30cfe7b``, inside
       the 4 to 6 ps by which flat chip timing on this kit reads a block's
       hold worse than the block alone.
     - medium
     - The block keeps at least 6 ps of hold at every corner and in both
       modes. The ECO stage repairs hold on the extracted routing, with a
       margin of 6 ps plus the measured loss from routing again (15 ps in
       release 1.0, 10 ps once the chains follow the clock tree).
     - run ``route-126d9fc``: +9.1 ps at FF, +16.8 ps at TT, +31.3 ps at
       SS; run ``route-aaf8137``: +8.7 ps at FF, +16.8 ps at TT,
       +27.9 ps at SS; signoff ``slack``
   * - I5
     - Sign-off read +7.5 ps of hold at FF on a port path where the ECO
       stage had read +15.4 ps. In the stage's three-corner session the
       port reference register was 8.5 ps off the FF mean, while sign-off
       takes a register at each corner's own mean.
     - medium
     - The ECO stage measures the offset of each chosen reference register
       at each corner and takes it off the slack of paths from input
       ports.
     - ``runs/eco-stage.rst``; signoff ``slack``
   * - I3
     - An ECO that kept the untouched wires left 811,748 router violations
       after the first batch and 2,096 nets read back as open.
     - medium
     - The ECO stage destroys every wire and routes again from the kept
       guides, with sizing-only setup repair and a 20 ps setup margin to
       cover the change. The cause was later found in extraction, which
       rewrites every routed wire in place. With the wires copied aside
       and put back, the router kept them connected but stopped on
       DRT-1231 at an untouched pin beside a new buffer, so the full
       re-route stays.
     - ``runs/eco-stage.rst``, ``runs/eco-incremental.rst``
   * - I4
     - 5,973 hold buffers, 9% of the routed cells, 73% of them on shift
       paths. The global route stage had added 2,764 of them for its 15 ps
       margin, and only 68 of their endpoints would have failed without
       them.
     - low
     - Release 1.0 kept a 5 ps margin at global route and repaired hold
       to 15 ps in the ECO stage, which left 6,495 buffers, 4,704 of them
       on scan inputs. In release 1.1 the clock tree stage orders each
       chain by walking the built tree, so that shift neighbours share a
       leaf, and every hold margin is derived from the measured loss to
       the routed extraction (10, 12 and 10 ps). The routed design of
       run ``route-aaf8137`` holds 1,629 hold buffers, 168 of them on
       scan inputs, among 63,130 cells. The walk ended chains 5 and 6 on
       two late registers, which miss the 30 ps port-register bound
       (open).
     - ``make hold-buffers`` on ``route-30cfe7b``, ``route-126d9fc`` and
       ``route-aaf8137``; ``runs/hold-buffers.rst``,
       ``runs/scan-order.rst``, ``runs/hold-margins.rst``
   * - I6
     - The chain walk from the clock tree ends each chain on whatever leaf
       it reaches last. Chains 5 and 6 end on two ``stage_column``
       registers clocked 42.0 ps after the ``core_clk`` mean at SS. Their
       QN drives ``scan_out``, so they are port registers, beyond the
       30 ps that the specification allows.
     - medium
     - Fixed. The clock tree stage puts at each end of every chain a flop
       whose leaf arrives within 14 ps of its clock's mean at SS and FF,
       the 30 ps limit less the largest change of a port register's offset
       from the stage's estimate to the routed extraction (14.4 ps) and
       1 ps (specification, section Scan). Three ends moved. Routed, every
       port register lies within 23.8 ps at SS and 13.8 ps at FF.
     - ``make chain-ends`` and ``make check-targets`` on ``route-299b8dc``

Findings of the ECO 1 review
============================

The plan of ECO 1 (specification, section ECO 1) was read in two passes
against the requirements and the interface description only. E3 was also
met in the layout work before the review's answer, when equivalence failed
on the response register.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - An AXI reset sampled at the edge that ends a read of 0x024: if the
       read-data registers had a reset inside their D nets, an override
       built from the state and address registers would load the counters
       where the patched RTL loads the reset value.
     - low
     - None needed. ``s_axil_rdata`` has no reset, and the reset of
       ``s_axil_rresp[1]`` lies in the cone that is copied whole. The
       specification says so.
     - ``equiv`` (every register's next state); bench run
       ``count_resets``
   * - E2
     - A base flop on a clock leaf that takes new flops sees its capture
       clock move, but its D and SI pins were not endpoints of the change,
       so a thin hold slack could fall under 6 ps unseen; a port register
       or chain end on such a leaf could leave its bound.
     - medium
     - Leaves that clock a chain end or a port register are not used. The
       D and SI pins of every flop on a changed leaf join the repair set.
     - ``make eco1-checks`` (``check-targets`` port-register skew,
       ``chain-ends``); repair report of the ECO stage
   * - E3
     - A state with READ and WINDOW both set, which the one-hot machine
       never reaches: an override of the base's response function gives
       another value there than the patched RTL, and equivalence, which
       compares next states over every register state, fails on
       ``s_axil_rresp[1]``.
     - medium
     - The response register's whole fan-in cone (63 cells) is copied from
       the synthesized patched RTL, and the 4 base cells left without load
       are taken out.
     - ``equiv``: 1 of 10,432 registers differed with the override, none
       with the copied cone (run record ECO 1)
   * - E4
     - A new cell placed over a base decap cell removes it, and the frozen
       placement check would count that cell.
     - low
     - The sign-off command's frozen placement counts neither fill nor
       decap cells (0 changes, 355 cells added, on the first placed ECO
       database). Fill that overlaps no new cell goes back with its name,
       and the specification now says what is judged.
     - ``frozen``
   * - E5
     - A net that the router takes back after DRT-1231 changes its wire,
       so its loads' timing changes, but it was not in the repair set.
     - low
     - The routing stage adds such nets to the list of changed nets that
       the repair reads.
     - repair report of the ECO stage
   * - E6
     - The interface lets the counters step at the last beat and the
       specification one cycle later, so a read in the cycle after the
       last beat has no single expected value.
     - medium
     - The counters step at the same ``core_clk`` edge as FRAMES and
       FAILED, which the interface description already fixes, and both
       documents say so.
     - bench run ``count_read_timing``
   * - E7
     - The specification gave one chain of 1,402 flops and six of 1,401,
       which is 9,808 flops, not the 9,811 of the base and the ECO.
     - medium
     - Corrected to four chains of 1,402 and three of 1,401, with each
       chain's share and the rule that deals out the flops.
     - ``make eco1-checks`` (``scan-sim``, chain lengths on the ECO
       netlist)
   * - E8
     - A base endpoint left at 7.9 ps by the base's ECO stage loses up to
       3.1 ps in each routing pass beside the change and ends under the
       6 ps that flat chip timing needs.
     - medium
     - After routing, every endpoint under 6 ps is repaired too, and the
       final extraction judges all of them.
     - final report of the ECO stage; ``slack`` (hold at every corner)
   * - E9
     - A leaf that takes four more clock pins can break the slew limit or
       delay a launch with thin setup.
     - low
     - At most four new flops a leaf. Slew and setup are judged by
       sign-off on the ECO's extraction.
     - ``electrical``, ``slack``
   * - E10
     - The wrap from 0xFFFF to 0 needs 65,536 failing frames, which no
       bench run reaches.
     - low
     - The wrap is proved on the patched key output.
     - ``make eco1-formal`` (with its wrong-property run)
   * - E11
     - The patch's clear and step inputs were not named, so a clear taken
       from the ``core_rst_n`` port would make the 64 flops port registers.
     - low
     - Named: the clear is the QN of ``core_ready`` and the step
       ``u_key_output.frame_ended``, as for FRAMES.
     - ``equiv``; ``check-targets`` port-register skew

Findings of the ECO 2 review
============================

The plan of ECO 2 (specification, section ECO 2) was read against the
requirements and the interface description only, by working the cases
below through it: a group beside a chain end or a port register, one new
register bit of the slave and a 16-bit counter made in metal alone, the
spares' leakage against the power target, and the sign-off checks on the
spares. The reading used the kit's Liberty and LEF files and small
OpenROAD, OpenSTA and Yosys runs, but not the database.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A new bit of the register slave needs a clock leaf of ``axil_clk``.
       581 of that domain's 621 flops are port registers, so nearly every
       leaf clocks one, and the rule taken from ECO 1 (no leaf with a port
       register) leaves no leaf for the change. The new bit, written from
       ``s_axil_wdata``, is itself a port register.
     - high
     - The rule for a later change keeps the leaves of chain ends out, and
       allows a leaf with port registers in the AXI clock's domain, where
       ``check-targets`` must then hold that leaf's port registers and the
       new flop within 30 ps of the clock mean.
     - ``check-targets`` of the later change; specification, section
       ECO 2
   * - S2
     - A new register word changes ``s_axil_rresp[1]`` and
       ``s_axil_bresp[1]``. ECO 1 could not override the response function
       and had to copy its 63-cell cone, which no group within reach can
       build.
     - high
     - The specification states that the spares serve changes inside the
       present register words, and that a new word stays an all-layer ECO.
     - ``equiv`` of ECO 1 (1 of 10,432 registers differed with an
       override, run record ECO 1)
   * - S3
     - A 16-bit counter like ECO 1's maps to 16 flops and about 100 gates
       of the group's kinds (19 groups by the OAI21 count, 11 to 12 by
       hand), where two to four groups lie within the reach of a point.
       Its 16 flops would also unbalance the chains by up to 16.
     - high
     - Stated as an all-layer ECO. The later-change rules now carry ECO 1's
       four flops a leaf and no clock gate on the leaf's path.
     - specification, section ECO 2 (not run)
   * - S4
     - The plan had no routing section. ECO 1's router moved 276 nets
       beside its cells, and a second routing pass moved 54 more, so
       clock leaves, port-register and chain-end nets could be moved.
     - medium
     - One routing pass of the tie nets only, no repair, and no spare within
       1 um of a port register or a chain end. Sign-off judges timing
       on the routed extraction.
     - run record ECO 2: 491 nets rerouted, port registers within 23.4 ps
       (SS) and 13.4 ps (FF) of the mean, hold +9.5 ps at FF;
       ``make eco2-checks``
   * - S5
     - A keep-out of 1 um round 1,350 cells takes much of the free area in
       the south, where the slave and the key output sit, and free sites
       beside those cells are no use to a metal-only change.
     - low
     - The keep-out stays, for another reason: it keeps the router's
       pin-access moves (173 of ECO 1's 276 neighbours lay within 2 um of
       a new cell) off the nets of cells with small timing margins. The
       spread that it causes is measured.
     - ``make spare-reach``: farthest member of the nearest group at most
       26.08 um
   * - S6
     - A group at an SRAM's halo may sit up to 32 um from its point, so the
       grid alone does not prove the cover. The metric was not stated.
     - medium
     - Distances are Manhattan between cell centres. ``make spare-reach``
       measures the cover on the placed database, and a miss is mended in
       the placement.
     - ``make spare-reach``, and its fault ``spare_groups_without_xor``
   * - S7
     - ``dont_touch`` on a cell or net makes the database refuse to connect
       or disconnect its pins (ODB-0369, ODB-0370, ODB-0372), so a later
       change could not cut a tie.
     - high
     - The later change clears the mark on the cells and nets it uses and
       sets it again on the rest. The ECO 2 stage sets the mark only after
       the ties are connected and the supplies joined, since
       ``global_connect`` skips such cells.
     - ECO 2 stage log (no ODB-0383); specification, section ECO 2
   * - S8
     - The later change's layers leave out M1, so a tie net routed on M1
       could not be cut.
     - low
     - Signal routing uses M2 to M7 and M1 carries only the cells' pins,
       so tie nets have no M1 wire.
     - ``check-floorplan`` on the ECO 2 database (signals on M2 to M7)
   * - S9
     - The plan showed no ``[frozen]`` table of ECO 2 itself.
     - low
     - The specification states it: the eight kept items against ECO 1's
       final database, with ``except`` on the spares and ties.
     - ``frozen``: no change outside ``except``, no ``except`` name
       unused
   * - S10
     - A live flop that reads a spare flop whose clock is still tied passes
       equivalence, which takes a constant clock as a clock, and only a
       four-state simulation would show it.
     - medium
     - A later change must show in its timing report that every spare flop
       that it uses is clocked.
     - specification, section ECO 2 (a rule for the later change)
   * - S11
     - The plan's leakage, 9.6 nW a group, averaged in the Liberty's zero
       ground rows. The state average is 19.2 nW, 1.3 uW for 69 groups.
     - low
     - Figure corrected. It is 0.2% of the 0.7 mW left under the power
       target.
     - ``power``: 76.84 mW, as on ECO 1
   * - S12
     - NOR2x1 is not the slowest spare with a wire: NAND3x1 and XOR2x1
       take longer, so a change at the reach costs about 80 ps, not 70.
     - low
     - The reach is now derived from every gate of the group; the wire
       adds 26 to 29 ps to each ``x1`` gate at 28 um.
     - ``make eco2-derivation``
   * - S13
     - The 138 spare flops are on no chain, where the Scan section says
       every flop is a scan flop, and stitching an SDFHx1 flips the
       inversion of every later flop in the listing.
     - low
     - Stated: the spare flops are scan flops off the chains, and a later
       stitch rewrites the chain listing.
     - ``make scan-sim`` on the ECO 2 netlist, which counts the 138 spare
       flops apart and shifts every chain
   * - S14
     - The gates' tie net drives 28 pins, and TIELOx1 has no capacitance
       limit in its Liberty.
     - low
     - A tie output is static, so its load only slows its first rise.
     - ``electrical``
   * - S15
     - 1,173 LVT spares lower the SLVT share of the cells.
     - low
     - None needed; the share is a ceiling.
     - ``check-targets``

Findings of the ECO 3 review
============================

The plan of ECO 3 (specification, section ECO 3) was read against the
requirements and the interface description only, without the database or
the stage's scripts. The cases below cover the scratch session's routing,
the prune of held layers and vias, equivalence of the spare flop and the
response register, the outcome tables, the timing cover and the choice of
spares. Where the covering run is the run record ECO 3, its result is
still to come.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Two tapped nets routed in one scratch session: each loses its old
       wires there, so the other's new branch can be laid over them
       (``_004897_``'s branch over the old M3 of ``_004898_``), a short
       that only sign-off would find.
     - high
     - Fixed. Each routed net's kept wires are copied into the scratch
       session as the special wires of a net of their own (the net's name
       with ``__kept``), so every routed net, that net included, takes them
       as obstacles. Only the shapes within 60 nm of the tap pin are left
       out, so that the new branch can reach the tap. Open: the branch
       still starts from the tap pin, and sign-off's LVS and the
       extraction do not join it to the old wires through the pin, so 23
       nets are open; the branch must end on the net's own old metal.
     - the stage's routing, which fails on a violation left; ``drc``,
       ``lvs`` and ``routing`` on ECO 3 (run record ECO 3: ``lvs`` failed
       with 5 shorts and 23 opens)
   * - T2
     - Equivalence may not pair the spare flop ``eco2_spare_16_0`` with
       the RTL's ``cfg_refused``.
     - high
     - None in the layout. Sign-off's equivalence pairs renamed registers
       itself. The flop keeps its name, since renaming an instance is not
       a metal change. A failure goes on the pending list.
     - ``equiv`` on ECO 3 (run record ECO 3)
   * - T3
     - The D0 | R form of the next state of ``s_axil_bresp[1]`` may differ
       from the resynthesized netlist in one-hot state combinations that
       are never reached, as ECO 1's ``s_axil_rresp[1]`` did (E3).
     - medium
     - Fixed. The case occurs. A sign-off equivalence run on the D0 | R
       form failed on this register alone (``1 of 10,433 registers' next
       states differ: u_axil_regs.s_axil_bresp[1]``). Equivalence
       compares every combination of register values, and where
       ``state[3]`` and ``state[5]`` are both set the resynthesized
       netlist keeps the base's response. The refusal now reaches the
       response only where the two bits are not both set. NOR2 16_11 of
       their QN (``_009007_``, ``_001344_``) gives ``eco3_state_pair``,
       and OAI21 17_6 (A1 ``eco3_refused_n``, A2 ``eco3_state_pair``, B
       ``eco3_bresp_next_n``) gives ``eco3_bresp_next`` in place of NAND2
       16_8. A random comparison of the two cones, which is no proof,
       found 11 differences in 200,000 samples before the change and none
       in 400,000 after.
     - ``equiv`` on ECO 3 (run record ECO 3)
   * - T4
     - A routing statement that holds a wire and a via
       (``NEW M4 ( x y ) ( x y2 ) VIA45``) would enter the prune's graph as
       one element, so a held via could be cut.
     - medium
     - None needed in the prune. The database's DEF writer puts a via in a
       statement of its own, and every routing statement of ECO 2's DEF is
       one segment, one via or one patch. The prune classes a via by its
       cut, so VIA45 is held, and the step fails if a held statement would
       be cut. The specification now says so and gives the VIA12 exception
       in the prune's step.
     - the prune's failure on a held statement; specification, section
       ECO 3
   * - T5
     - M1 is held, but every new VIA12 has an M1 shape, so the frozen
       layers could fail on M1.
     - medium
     - None possible. The finding holds: sign-off counts every new or
       removed VIA12 as an M1 change, and every spare output needs one, so
       ``layer/M1`` fails for any change made from spare gates. The item
       stands on the pending list, and the M1 mask changes at 16 VIA12s
       that reach past their pins.
     - ``frozen`` and ``make eco3-masks`` on ECO 3, both failing on M1
       (run record ECO 3)
   * - T6
     - Wires made special in the scratch session could take other widths
       than drawn, so the router would see the wrong obstacles.
     - medium
     - None needed. The scratch session copies each shape as drawn, from
       the database's own boxes, non-default widths and patches included.
       Stated in the specification.
     - ``routing`` and ``drc`` on ECO 3 (run record ECO 3)
   * - T7
     - The outcome for ``axil_rst_n`` sampled low at A must follow from
       the value of the ready outputs at that first reset edge.
     - low
     - Stated: the ready outputs are already 0 at A, so no write is
       accepted there, and ``cfg_refused`` is 0 from A.
     - specification, section ECO 3 (text only)
   * - T8
     - The timing text left out the leaf's 12 other flops, whose capture
       clock moves with the new sink, and the paths through group 15.
       ``_004898_`` gains two pins, not one.
     - low
     - The new-paths table now holds group 15's paths, and the text names
       the 12 endpoints and the two pins of ``_004898_``. The run record
       reads those endpoints.
     - ``slack`` on ECO 3; the stage's new-paths report (run record ECO 3)
   * - T9
     - The place of the spare flop in chain 7 did not say where places
       count from.
     - low
     - Stated: places count from 0 at the flop that ``scan_in[7]`` feeds.
     - ``make scan-sim`` on the ECO 3 listing (run record ECO 3)
   * - T10
     - The tap was not defined for a net that also loses pins, where a
       removed pin could be taken as the tap.
     - low
     - Stated: the tap is the kept pin nearest the middle of the new pins.
       A removed pin has left the net in the netlist session and is never
       a tap.
     - the scratch session's tap list (run record ECO 3)
   * - T11
     - "The last SLICE write judged" did not say whether a write refused by
       the access rules counts.
     - low
     - Reworded: the last SLICE write that the access rules accepted.
     - specification, section ECO 3 (text only)
   * - T12
     - The functions of ``eco1_cell_100`` and ``eco1_cell_85``, the reason
       for the NAND3 spares chosen, and the order of the ``dont_touch``
       steps were not given.
     - low
     - Stated. Both cells are AOI21 (Y = !(A1 & A2 | B)), so a B term that
       is held low sets the bit when A1 & A2 is 0. The NAND3s of groups 7
       and 16 are left unused, since their tie nets' M2 trunks, which stay
       for the ties' other spares, run over their input pins and the
       router's new accesses short them (7_3 in the first development
       run, 16_3 in rounds 1 and 2 of the release clone's run, 5
       violations in each round). The count's three-input OR is 8_3, and
       the limit's zero test is built from group 8's NAND2, NOR2 and INV
       cells (8_7, 8_8, 8_10, 8_11, 8_13 and 8_14). The netlist session
       clears the mark, connects the pins and then sets the mark again.
     - ``equiv``, ``routing`` and ``lvs`` on ECO 3 (run record ECO 3)
