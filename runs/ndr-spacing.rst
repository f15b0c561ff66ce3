=================================
Clock spacing rule at read-back
=================================

The clock tree builder gives the root and trunk nets of every tree a
non-default rule of default width and twice the default spacing on every
layer (36 nm on M1 to M3, 48 nm on M4 and M5, 64 nm on M6 and M7). On
release 1.1 these are 39 nets under ten rules, ``CTS_NDR_0`` to
``CTS_NDR_9``, one for each tree. The leaf nets to the registers have no
rule. When the router read back the untouched routed database of release
1.0 (run ``drt-readback``, recorded in the notes on the ECO stage routing
only the changed nets), it found 102 Metal Spacing violations on M1 and M2,
while the routing check of ``signoff`` found none::

    violation type: Metal Spacing
            srcs: net:clknet_2_0_0_u_demapper.datapath_clk net:VDD
            bbox = (111.1680, 65.0360) - (111.8160, 65.0610) on Layer M1
    violation type: Metal Spacing
            srcs: net:VSS net:delaynet_2_axil_clk
            bbox = (145.3900, 49.6890) - (145.4270, 49.7160) on Layer M2

Method
======

``make ndr-spacing`` runs ``scripts/ndr_spacing.py`` on the final database.
For every net with a rule, it measures the edge-to-edge gap from each shape
of its wire to the wires of other nets, the supply rails and straps, and
the pins and obstructions of the cells on the same layer, and counts each
gap under the rule's spacing once. A gap is counted against the part of
the wire it lies on: the paths that the router wrote with the rule, or the
paths it wrote without it. It fails when a gap on a ruled path is under
the rule or any gap is under the technology's minimum spacing. The script
only reads the database and needs 35 s and 0.45 GB, so it was also run
directly, with ``NDR_DB`` set, on the routed and final databases of both
releases. The router was not run.

Cause
=====

The rule is kept in every stage. The clock tree, global route, detailed
route, ECO and final databases of release 1.1 carry the same 39 nets with
the same ten rules, and the full re-route of the ECO stage keeps them.

The router tapers the rule at the pins. Where a clock net leaves or reaches
a cell pin on M1, it routes the last stretch at default spacing and writes
those paths to the database without the rule, and every other path with
it. In the final database of release 1.1 the tapered part is 4.1 um of M2
with 133 V1 and 119 V2 vias, and the ruled part is 1,113 um, mostly on M4
and M5 with 4.5 um on M2 and 23 um on M3. Every gap under the rule in every
database lies on a tapered path, and no gap is under the minimum spacing.
The router therefore keeps the double spacing wherever the rule applies.

When the router reads a routed database back, it does not read the rule of
each path and treats every shape of a net with a rule as ruled, so the
tapered pin access is checked at double spacing. Each of the 102 markers
lies within 30 nm of a gap that the script finds on a tapered path of the
same database. The script finds 70 more gaps on that database, all on M1
(36 to rails, 22 to the supply pins of cells and 12 to cell obstructions),
which the router did not mark.

.. list-table::
   :header-rows: 1

   * - Database
     - Gaps under the rule, tapered paths (M1, M2)
     - On ruled paths
     - Under the minimum spacing
     - Router markers at read-back
   * - release 1.0, detailed route
     - 179 (105, 74)
     - 0
     - 0
     - 102 (35, 67)
   * - release 1.0, final
     - 178
     - 0
     - 0
     - not run
   * - release 1.1, detailed route
     - 187 (104, 83)
     - 0
     - 0
     - not run
   * - release 1.1, final
     - 193 (96, 97)
     - 0
     - 0
     - not run

On the final database of release 1.1 the gaps are these:

.. list-table::
   :header-rows: 1

   * - Layer
     - Rail
     - Cell pin on a rail
     - Cell obstruction
     - Signal wire
     - Other clock wire
   * - M1
     - 59
     - 21
     - 16
     - 0
     - 0
   * - M2
     - 70
     - 0
     - 0
     - 24
     - 3

The check's summary on that database::

    gaps 193 tapered 193 ruled 0 under_lef 0
    ndr spacing: pass

No change to the flow follows. The full re-route (``ECO_ROUTE=all``)
destroys every wire and tapers again. ``ECO_ROUTE=changed`` keeps the wires
of untouched nets, so its router would see these markers on every kept
clock net with a rule and rip up their pin access in its later passes.

Check on a broken copy
======================

A copy of the final database of release 1.1 was given one extra M2 path of
``clknet_0_core_clk`` with the net's rule, 1 um long and 18 nm above a VSS
rail, appended to its wire through the database's wire encoder. The check
failed on it::

    M2 rail special ruled under_ndr 1
    M2 signal wire ruled under_ndr 1
    gaps 195 tapered 193 ruled 2 under_lef 0
    gap M2 (174.853 165.249) (175.871 165.267) clknet_0_core_clk VSS rail special ruled 18 nm
    ndr spacing: FAIL, 2 gaps on ruled wires and 0 under the minimum spacing

With no final database in the build folder, ``make ndr-spacing`` stopped
with ``ndr-spacing: .../flow/final.odb is missing``.

Release 1.2
===========

On the final database of release 1.2 (run ``route-299b8dc``) the check
passed with 194 gaps, all on tapered paths::

    M1 cell obstruction tapered under_ndr 18
    M1 rail pin tapered under_ndr 20
    M1 rail special tapered under_ndr 52
    M2 rail special tapered under_ndr 65
    M2 signal wire tapered under_ndr 39
    gaps 194 tapered 194 ruled 0 under_lef 0
    ndr spacing: pass

The same 39 nets carry the ten rules. Every wire that the router wrote with
the rule keeps the double spacing.

What was not checked
====================

The router's read-back was not run again on release 1.1 or 1.2, so the
markers are counted on release 1.0 only. That the router skips the rule of each
path when it reads routing back is taken from the public source of the
OpenROAD detailed router, not from the installed build. The 70 M1 gaps
without a marker were not examined further.
