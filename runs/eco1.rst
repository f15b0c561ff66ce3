=====================================
ECO 1 on the routed database of 1.2
=====================================

ECO 1 adds the four slice failure counters, registers SLICE_FAILED01 and
SLICE_FAILED23 and version 2 in ID, to the final database of release 1.2
(run ``route-299b8dc``) by the ECO stage of ``eco/`` (specification,
section ECO 1). These runs decided its form:

.. list-table::
   :header-rows: 1

   * - Run
     - Start database
     - What it showed
   * - ``eco1-r12-1``
     - ``route-299b8dc`` as built for release 1.2
     - the placement and the first routing of the change, with the
       response register patched by an override; equivalence failed on
       that register, and the routing ran clean without DRT-1231
   * - ``eco1-r12-2``
     - the same
     - the response register's cone copied from the synthesized patched
       RTL; equivalence passed on the placed database
   * - ``eco1-c62457c``
     - ``route-299b8dc`` rebuilt from a clean clone (below)
     - the whole stage to GDS and handoff; sign-off found slew and
       capacitance misses on the new nets, 153 pins at SS
   * - ``eco1-b316881``
     - the same rebuilt database
     - the stage with the resizer's repair of the new nets; its record
       run passed
   * - ``eco1-5d376f1``
     - the routed database of ``eco1-b316881``
     - the repair again, with input paths judged against both reference
       registers, and the second routing pass; the layout of release 1.3

Rebuilt base
============

Commit dc0d165 was cloned into an empty build folder and built from
synthesis to GDS at ``NUM_CORES=8``, with the router on 12 threads. Its
GDS, SPEF and netlist have the sums of ``views/SHA256SUMS``::

    64c933df84681f85db1c0f8bb0af5e2f215b337096c3fed2fe7d76da648291b4  carnedd_rec.gds
    e4f432d12b66f383054b7106fbe4f7a57f0f1235ea58cce017968b2c2aeb4aa3  carnedd_rec_slow.spef
    4d4d857e05cd205f5d5a0e37bc40568b75afc505cd6971e08832072a42de2fa6  carnedd_rec.v

``make handoff`` on it wrote every committed view of ``views/`` byte for
byte. The later commits of this work leave the base's scripts and settings
as they were, so the stage keys of that build equal those of the release
commit, and ``make chain-ends`` read them as current.

Equivalence
===========

The first patch replaced the next state of ``s_axil_rresp[1]`` by an
override of the base's: its present D net, cleared in the READ state for
words 9 and 10. On ``eco1-r12-1`` the sign-off equivalence check gave::

    fail registers: 1 of 10432 registers' next states differ from the synthesised netlist: u_axil_regs.s_axil_rresp[1]

The check compares next-state functions over every state of the
registers. The resynthesized patched RTL decodes the slave's one-hot state
bits separately, so in a state with READ and WINDOW both set, which the
machine never reaches, it gives the WINDOW branch's response where the
override clears it. The cone of the register in the resynthesized netlist
holds 63 cells and reads 19 register outputs and ``axil_rst_n``.
``eco/cone_cells.py`` lists that cone, and the stage builds it into the
database, joins its leaves to the base's registers by name and to the
input buffer of ``axil_rst_n``, and takes out the four cells of the base's
cone that are left without load. On ``eco1-r12-2``::

    pass registers: 10432 of 10432 registers' next states proved equal to the synthesised netlist

The 32 read-data registers, whose overrides only add a counter pair or
the ID bits in the READ state, were proved equal in both runs.

Routing only the changed nets
=============================

This is the third attempt after those of ``eco-incremental.rst``. The
stage starts incremental global routing before the edits, destroys the
wires of every net whose pins, masters or places changed, and routes with
the others kept. No wire is extracted in a session that writes a
database, because extraction rewrites every wire in place and drops the
router's patches. A first trial that wrote the database after extraction
left a DEF of 332,000 net lines against the base's 1,360,000.

The router stopped on no pin in any run, so the fall-back of re-routing
every net was not needed, and no net was taken back after DRT-1231.
Violations after each pass, on ``eco1-c62457c``::

    first pass (the change):         1960  570  485  56  4  0
    second pass (3 hold buffers):      64   59   59   2  2  0

Each pass took about 16 minutes (950 and 948 s) and 27.8 GB at its peak,
much of it spent loading and checking the whole die, as in the base's
ECO stage.

Electrical misses of the new nets
=================================

Yosys maps the patch without wires or load limits, so a few of its cells
drive long or wide nets with x1 cells. Sign-off of ``eco1-c62457c``
found::

    fail slew/func/SS: 153 pins over; worst eco1_cell_43/A2 0.7 ns (at most 0.32), eco1_cell_98/B 0.7 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst eco1_cell_12/Y 56.09 fF (at most 46.08)

The stage now runs the resizer's ``repair_design`` on placement estimates
once the new cells are placed, with every start cell and net marked
dont_touch, so that only the new cells are sized or buffered. It added 12
cells, and the new cells were legalized again among the base's.

Hold
====

On the routed extraction of ``eco1-b316881`` the endpoints of the change
held two misses under the 11 ps margin, which took two buffers, and no
endpoint anywhere was under the 6 ps floor. Sign-off's record run then
found hold at +9.5 ps at FF. The project's ``make hold-buffers``, which
reads the functional constraints with the fast corner alone, found +5.8 ps
on the input path from ``pass_in_data[169]`` to
``u_pass_through.west_data[169]``::

    corner fast, worst hold slack 5.8 ps
    u_pass_through.west_data[169]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  198.35  204.12    5.77 (MET)

The constraints time each port against the register nearest its clock's
mean arrival. The 64 new clock pins moved that mean, so another register
is taken, and with one corner loaded it lies later than the one that the
stage saw with three. The base's ECO stage allows for this on paths from
input ports by taking the later of the two references off their slack;
ECO 1's repair now does the same, with a margin of 10 ps (6 ps and the
3.1 ps of the Hold margins section, rounded up). The offsets were 13.3,
8.1 and 9.9 ps at SS, FF and TT, and two input paths took a buffer, as
run ``eco1-5d376f1`` on the routed database of ``eco1-b316881``.

Record and release runs
=======================

``signoff run --record`` ran for each configuration in a run of its own on
the build of ``route-dc0d165`` and ``eco1-b316881``, with the views of
that build committed. The base's repeated its earlier figures::

    SIGNOFF PASS carnedd_rec: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS carnedd_rec_eco1: 31 passed; not applicable: antenna, levels, record

The repair of the two input paths then made ``eco1-5d376f1`` on the routed
database of ``eco1-b316881``, with two more buffers, and its views were
committed (b3bca8e). The release run, ``make signoff JOBS=7
SIGNOFF_ARGS=--release`` with the lock beside the checkout, found both
layouts up to date and judged them against those records::

    SIGNOFF PASS carnedd_rec: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS carnedd_rec_eco1: 32 passed; not applicable: antenna, levels

``record`` found 18 of 18 figures of ECO 1 within 2% of the record, and
``faults`` caught both of ECO 1's planted design faults. Every one of the project's own checks passed on both databases in the same command: on the base the four-state check, the scan shift simulation, the floorplan check, ``check-targets``, the check-unit loop, the hold-buffer targets and the six proofs; on ECO 1 the same through ``make eco1-checks`` (with the chain ends) and the seven proofs of ``make eco1-formal``. The command took 66 minutes.

Figures
=======

From the sign-off reports of release 1.2 (``route-299b8dc``) and of the
release run of ECO 1 (``eco1-5d376f1``), and from ``make eco1-checks``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO 1
   * - Cells added, removed, resized, moved (``frozen``)
     - not applicable
     - 432, 4, 0, 0
   * - Nets routed again (``nets_rerouted``)
     - every net
     - 813
   * - Standard cells without fill, decap and taps
     - 63,035
     - 63,463
   * - Cell area
     - 8,974 um2
     - 9,033 um2
   * - Setup at SS, ``func``
     - +15.7 ps
     - +15.6 ps
   * - Hold at FF, TT and SS
     - +7.6, +17.5 and +30.1 ps
     - +9.5, +17.2 and +29.8 ps
   * - Power (TT, workload)
     - 76.7 mW
     - 76.8 mW
   * - Static IR drop, worst rail
     - 2.26%
     - 2.26%
   * - Wire and vias
     - 469,421 um, 661,344
     - 480,715 um, 670,321
   * - Hold buffers (all, on scan inputs)
     - 1,537, 144
     - 1,541, 145
   * - Scan chains, core domain
     - four of 1,392 and three of 1,393
     - four of 1,402 and three of 1,401
   * - Check-unit loop at SS
     - +310.2 ps (unit 28)
     - +310.2 ps (unit 28)

The wire grew by 11,294 um, more than the new nets need: the scan runs add
about 780 um, and the router took back 813 nets, beside the changed ones
those whose wires it moved to clear the new cells' neighbourhood. Setup at
SS stays on the demapper path of release 1.2, untouched by the change.

What was not checked
====================

The DRC deck ran on the 79 of the 391 windows that signoff draws. The ECO
stage's hold repair judges every corner in one session, where the
reference register of the ports is chosen over all three corners. The
project's ``make hold-buffers`` reads one corner and, on
``eco1-b316881``, reported +5.8 ps on a port path that sign-off, which
reads the same constraints, put no lower than +9.5 ps. After the repair
of input paths against both references, the same reading of
``eco1-5d376f1`` gives +5.9 ps, against +7.6 ps on release 1.2, while
sign-off again gives +9.5 ps at FF. The two readings were not reconciled
in release 1.3. The difference lay in the project's reading, which took
the constraints before the parasitics; read as sign-off reads it, the
check gives +9.53 ps on ``eco1-5d376f1`` (run record Hold buffers by
cause, section Hold at every corner and mode). The
chain-end bound was not derived again for ECO 1; its ends are the base's,
and ``make chain-ends`` found them within -16.8 to +7.5 ps at SS routed.
