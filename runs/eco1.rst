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
     - the stage with the resizer's repair of the new nets; the layout of
       release 1.3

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
