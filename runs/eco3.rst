=================================================
ECO 3, a metal-only change on ECO 2's spare cells
=================================================

ECO 3 builds the refused SLICE writes, STATUS bit 3 and ID version 3 from
ECO 2's spares, with every cell in its place and only the wires and vias of
V1 to M4 changed (specification, section ECO 3). The start is ECO 2's
final database as the release clone ``r15`` built it from an empty folder,
whose GDS, netlist and DEF equal the development build's and
``views/eco2/SHA256SUMS``. Runs ``eco3-dev-*`` ran on the development build
of the same database, at 8 threads for the router. These runs decided the
method:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it showed
   * - ``eco3-dev-1``
     - working copy before 1d4efdb, 25 spares (NAND3 7_3, NAND2 16_8 for
       the response)
     - every net but the 53 routed ones made special in a scratch session
       from the DEF; routed on M2 to M4 with no violation in 650 s, but the
       GDS XOR changed M1 in 49 places, where a new or a removed VIA12's M1
       shape reached past its pin; V4 to M9 unchanged
   * - ``eco3-dev-2``
     - the same, with the router's via-in-pin rule on M1 and removed VIA12s
       that reach past their pins kept for the pins' new nets
     - M1 changed in 11 places, all new VIA12s at a cell's side boundary,
       where the via-in-pin rule does not hold; 3 violations (a short at
       7_3's input A under the tie net's M2 trunk, two kept vias under
       the M2 minimum area). On this database ``signoff --only frozen``
       failed only ``layer/M1``, with 36 VIA12s counted as M1 changes, and
       ``--only equiv`` failed only ``u_axil_regs.s_axil_bresp[1]``
   * - ``eco3-dev-3``, ``eco3-dev-4``
     - NAND3 16_3 for 7_3, patches on kept vias; then up to four rounds
       that close V1 at vias past their pins
     - 5 violations at 16_3's inputs under its tie net's trunk; in rounds
       5, 6, 0 and 10 violations, so the stage now keeps the best round
   * - ``eco3-r15-1``
     - d812270 (response gated by ``state[3]`` and ``state[5]``)
     - rounds 1 and 2: the same 5 violations at 16_3 (stopped)
   * - ``eco3-r15-2``, ``eco3-r15-3``
     - 7b97126 and 63f59b2 (NAND3s of groups 7 and 16 left unused, the
       limit test in group 8; any via beside a violation closed)
     - rounds 1 and 2: one short of ``_004897_``'s new branch at 7_7 with
       a special wire, which no round closed (stopped)
   * - ``eco3-dev-5``
     - the same with NAND2 7_9 for 7_7, 7 threads, in a scratch clone
     - round 1 with no violation (stopped after round 2)
   * - ``eco3-r15-4``
     - d99ef53, NAND2 7_9, first round without a violation taken, and the
       final stage run again at 9336862
     - round 1 with no violation and 16 vias past their pins; the layout
       judged below

Change and routing
==================

Run ``eco3-r15-4`` used 29 spares of groups 6, 7, 8, 15, 16, 17 and 24
(28 gates and the flop ``eco2_spare_16_0``). Of ECO 2's nets, 13 lost pins
(eight of them tie nets) and 30 gained one or two, and 29 nets are new.
The prune cut the branches to the freed pins on V1 to M4 and cut no
statement on a held layer. The scratch session kept 22,667 instances in
its window, routed 59 nets (30 from a tap pin, 29 new) on M2 to M4 in
482 s with no violation, and 67 nets were written back with 2,550 kept
and 1,258 new routing statements.

Sign-off's ``frozen`` check on run ``eco3-dev-2``, the same change method
on the development build, gave::

    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=60

The stage's own timing summary equals ECO 2's (``reports/eco3.rpt``)::

    final slow setup_ps 15.6 hold_ps 30.4 scan_en_free_hold_ps 30.4
    final fast setup_ps 72.2 hold_ps 9.5 scan_en_free_hold_ps 9.5
    final typ setup_ps 57.9 hold_ps 17.2 scan_en_free_hold_ps 17.2

New paths (``make eco3-paths``, setup at SS, hold at FF, in ps):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup
     - Hold
   * - ``eco2_spare_16_0/D`` (``cfg_refused``)
     - +616.1
     - +29.1
   * - ``eco2_spare_16_0/SI``
     - +1,816.7
     - +27.8
   * - ``rvalid_held/SI``
     - +1,836.5
     - +21.0
   * - ``s_axil_bresp[1]/D``
     - +335.4
     - +52.0
   * - ``s_axil_rdata[3]/D``
     - +158.1
     - +43.1
   * - ``s_axil_rdata[8]/D``
     - +20.0
     - +62.7
   * - slice clock gate ``ENA``
     - +528.1
     - +155.6

The spare flop is clocked from the leaf driver of
``clknet_4_2__leaf_axil_clk_regs``, at 271.4 ps after the edge at SS::

    25.39 2271.41 ^ clkbuf_4_2__f_axil_clk_regs/Y (BUFx12_ASAP7_75t_L)
     0.00 2271.41 ^ eco2_spare_16_0/CLK (SDFHx1_ASAP7_75t_L)

The wire from the leaf to the flop reads 0.00 ps because the leaf net is
one of the nets whose new branch the extraction does not join (below), so
this arrival is the buffer's and not the flop's.

Sign-off
========

The record run, ``signoff run signoff/carnedd_rec_eco3.toml --record -j
5`` in the release clone at ad3e147, with ECO 3's views as ``make
eco3-views`` wrote them (committed at 70f02c3), gave:

    FAIL  lvs          5 of 7 items passed, 290 s
    FAIL  parasitics   0 of 3 items passed, 324 s
    PASS  slack        36 of 36 items passed, 326 s
    PASS  equiv        6 of 6 items passed, 398 s
    PASS  power        4 of 4 items passed, 1126 s
    PASS  ir           2 of 2 items passed, 1338 s
    PASS  bench        16 of 16 items passed, 1339 s
    PASS  coverage     3 of 3 items passed, 1489 s
    FAIL  routing      3 of 18 items passed, 1730 s
    PASS  gatesim      24 of 24 items passed, 1794 s
    FAIL  drc          3 of 6 items passed, 2027 s
    PASS  rtl          6 of 6 items passed, 2040 s
    PASS  mutants      2 of 2 items passed, 2165 s
    PASS  goals        19 of 19 items passed, 0 s
    OPEN  frozen       18 of 19 items passed, 181 s
    ERROR faults       4 of 5 items passed, 343 s
    SIGNOFF FAIL carnedd_rec_eco3 (not signed off): 25 passed; failed: routing, drc, lvs, parasitics, faults; open: frozen; not applicable: antenna, levels, record

Every other group that had reported by then passed (lock, rebuilt,
placement, size, structure, crossings, design, grid, electrical, corners,
exceptions, clocks, constrained, sdc, macros), and ``levels`` and
``antenna`` had nothing to judge. ``goals`` held the cell counts at 0
added, removed, resized and moved, the nets rerouted within 150, setup at
SS within +10 ps, hold within +6 ps, the power within 77.5 mW and the
standard cells at 64,636. ``drc`` found 7 markers of the new wiring on
the deck's 79 windows (M2.S.6 and M3.S.6 corner spacing, 3 each, and
V1.M2.EN.2 once). ``frozen`` failed only ``layer/M1``, with 40 VIA12s
counted as M1 changes, which the pending list held open. The fault
``spare_flop_clock_on_tie`` could not be judged, since its clean copy
fails ``make check-targets`` on the open leaf net's parasitics. The run's
figures went to ``runs/signoff.csv``: 67 nets rerouted, 0 cells added,
64,636 standard cells, setup +15.6 ps, hold +9.54 ps, power 76.84 mW;
the static drop was 2.26%. The lvs, routing, drc, parasitics and faults
rows of the pending list were written after this run, so its verdict is
FAIL; with them it would be OPEN, not PASS.

The failures that matter are in the wiring of the change, and each is on
the pending list with its cause:

* ``lvs`` found 5 shorts. Where the prune kept a VIA12 in place for a
  pin's new net, because its M1 shape reaches past the pin and removing it
  would change the M1 mask, the tie net's M2 trunk still runs through the
  via point in groups 6, 7, 8 and 17, so the new net touches the tie.
* ``lvs`` found 23 nets open, and ``parasitics`` 26 nets with partial
  parasitics. A tapped net's new branch starts from a pin of the net, so
  it meets the old wires only through the cell's own M1 pin shape. The
  tracing and the extraction join wires at metal and vias, not through a
  pin, so for them the branch hangs free. The method must end each new
  branch on the net's own old metal.
* ``routing`` found the 23 open nets again and 61 rule violations, 10 of
  them M2 shorts, in
  the new wiring: stubs of pruned tie nets under the minimum area,
  corner and end-of-line spacing between new wires and kept ones, and
  cut shorts where a new via meets an old one at a tap pin. The router
  never saw the spliced result as one, so the method needs a rule check
  of the spliced wires before they are written back.
* ``frozen`` is expected to fail only ``layer/M1``, as on run
  ``eco3-dev-2``: sign-off counts every new or removed VIA12 as an M1
  change, and every spare output needs one.

``equiv`` passed on every register, including ``s_axil_bresp[1]`` with the
gating by ``state[3]`` and ``state[5]`` (run ``eco3-dev-2`` had failed on
it), and ``cfg_refused``, which sign-off paired with ``eco2_spare_16_0``
itself. ``slack`` passed at every corner and mode.

Own checks
==========

``make eco3-checks`` in the release clone:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-sim``
     - pass; 8 chains, 10,433 scan flops, chain 7 of 622 flops with
       ``eco2_spare_16_0`` after ``s_axil_bresp[1]``, 137 spare flops
   * - ``xcheck``
     - pass on the ECO 3 copy's RTL
   * - ``check-floorplan``
     - pass
   * - ``check-targets``
     - 2 failed: ``clock_parasitics`` at SS and FF, the leaf net
       ``clknet_4_2__leaf_axil_clk_regs`` without parasitics; port
       registers 23.4 / 13.4 ps (core clock) and 11.8 / 7.4 ps (AXI
       clock, 582 registers with the new flop), skew and insertion pass
   * - ``check-unit-loop``
     - pass, +310.2 ps
   * - ``chain-ends``
     - pass, bound 16 ps
   * - ``hold-buffers``
     - 6 failed, the parasitics of the 26 nets; 1,541 hold buffers, 64,636
       standard cells
   * - ``spare-reach``
     - 62 complete groups, 7 used; holes in 5 squares of 20 um with 3,927
       cells beyond 28 um, the farthest 51.00 um, at x 140 to 200 um and y
       0 to 40 um, round the register slave
   * - ``eco3-masks``
     - fails on M1, which differs in 14 polygons (0.0028 um2); V1 (76), M2
       (694), V2, M3, V3 and M4 (310) change, and V4 to M9 and every layer
       below M1 are unchanged

Release clone
=============

The release clone ``r15`` was cloned at 7a78e9a into an empty folder and
built the base, ECO 1 and ECO 2 in 2 h 42 min at 8 threads; their GDS,
netlists and SPEF equal the committed sums, and their LEF and Liberty
views are byte-equal to the committed ones. Its SDC views hold the same
lines with the library-cell derates sorted, and ``signoff --only
rebuilt`` passed for all three on the new views. A ``make handoff`` with
``NUM_CORES=4`` then rewrote every stage key of the base with the thread
count 4 and started the flow again from the floorplan before it was
stopped. The keys were written back with 8, the floorplan, macro and pin
stages were run again at 8 threads, and the later stage files were
touched in their order, so that no later make remade them; no file was
copied in. The clone was pulled to each later commit.

Not done
========

No full ``make signoff`` or ``--release`` run of the four configurations
was made this session. ECO 3's shorts and opens stand, so release 1.5 is
not signed off.
