=================================================
ECO 4, the frame pairing mend in a new layout run
=================================================

Frames of one beat broke the frame pairing, and a frame start after the
first hand-over restarted the key output's frame timer (specification,
section ECO 4). The mend is two lines of RTL in each ingest unit and one
in the key output, carried with five bench tests as ``eco/eco4.patch`` on
ECO 3's patched copy. The layout is a new run of the whole flow on that
copy, since no signed-off database held ECO 3's function and a metal-only
change had failed sign-off there (run record ECO 3).

Cause and mend
==============

After a ``tlast`` each ingest unit held ready at 0 for one cycle and then
loaded it from frame control's ``start_allowed``. That value was
registered at the edge at which the ``tlast`` beat entered the beat stage,
so frame control had not seen the beat yet. For a frame of two or more
beats this was harmless, since the first beat had already been seen. A
frame of one beat was not seen at all, so the next frame could start two
edges after its ``tlast`` with the other stream two pairs behind, with
enable at 0, or into a syndrome memory that the pair before still read.
Each ingest unit now loads ready only once no beat is left in its beat
stage, so ready is 0 for two cycles after every ``tlast``.

Frame control pulses ``timer_restart`` for every quadrature frame start
while its front pair slot is empty. That is also the case once pair 0 has
been handed to the key output, and the key output took the pulse until
its first key frame had ended. The key output now ignores it while it
holds a pair (``start`` or ``busy``).

The other stream's beat in flight was also considered. Every beat that it
can carry (a frame start, an owed frame's first beat, a ``tlast`` that
drops a pair) can only widen what the stale ``start_allowed`` allows, so
the stale value is never more permissive than the current one. The bounded
check ``make eco4-pairing`` (verification, Frame pairing check) backs this
within 32 steps. On the ingest units and frame control with every other
input free, it found no violation of the pairing, enable and syndrome
memory rules on ECO 4's copy, and on ECO 3's copy it failed at step 8, on
a one-beat syndrome frame whose own beat was still in flight. Its
k-induction did not close, so it is no proof.

Bench
=====

The five tests of the verification document's section ECO 4 fail on
ECO 3's RTL and pass with the mend. The bench on the patched copy
(``make eco4-function``, commit 9768544) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 3's copy
     - ECO 4's copy
   * - bench runs
     - 12 of 12
     - 12 of 12, five tests added to them
   * - frame cycles, write-back
     - 20,196 / 14
     - 20,196 / 14
   * - coverage, lines / branches
     - 98.6% / 98.1%
     - 99.0% / 98.6%
   * - mutants
     - 29 of 30
     - 29 of 30

``make eco4-formal`` (seven proofs), ``make eco4-mutant-formal`` (six) and
``make eco4-pairing`` (no violation within 32 steps) passed on the copy,
``make eco4-pairing-bad`` failed on ECO 3's copy, and ``make eco4-model-test``, ``make eco4-cases-check``,
``make eco4-xcheck`` and ``make eco4-xcheck-bad`` passed or failed as
they must.

Layout run ``eco4-1403d36``
===========================

The flow ran from synthesis to GDS on the copy of commit 1403d36, whose
RTL equals the final patch's, with the base's scripts, floorplan and
constraints, at 8 threads in 1 h 39 min (5,938 s over the stages, with
helpers' bench runs beside it). Stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Cells
     - Time (s)
   * - synthesis
     -
     - 61,654
     - 112
   * - global placement
     - -24.9
     - 60,377
     - 497
   * - repair and detailed placement
     - +0.2
     - 60,567
     - 88
   * - clock tree
     - +0.3
     - 63,130
     - 282
   * - global route
     - +15.4, no overflow
     - 63,235
     - 290
   * - detailed route
     - 0 violations
     -
     - 1,895
   * - ECO stage (hold repair, routing again)
     - +22.7
     - 63,603
     - 2,532
   * - final
     - +22.7
     - 63,603
     - 86

The ECO stage found setup at +25.1 ps and hold at +1.0 ps (FF) on the
routed extraction, added 368 hold buffers in three rounds (356, 12 and 0
endpoints) and routed again with no violation. It ended at +22.7 ps setup
(SS) and +7.5 ps hold (FF). The eight scan chains hold 10,433 flops, the
longest 1,402, with every chain end within the 14 ps bound of the clock
mean at both corners (two ends replaced). The LEF abstract is byte-equal
to release 1.4's, as the outline, pins and grid are the base's.

Rebuild from an empty folder
============================

The release clone ``r16``, a clone of commit cb6a387 with an empty build
folder, ran ``make eco4-gds eco4-handoff NUM_CORES=8`` in 7,371 s over the
stages, beside the record run. Its ECO stage repaired the same 368 hold
buffers, and its GDS, netlist and SPEF gave the sums of
``views/eco4/SHA256SUMS``, with every committed text view byte-equal
(``signoff --only lock,rebuilt`` passed there).

Sign-off
========

The record run, ``signoff run --record`` for ``carnedd_rec_eco4`` on
commit cb6a387, with the views of ``views/eco4`` committed, ended with::

    SIGNOFF PASS carnedd_rec_eco4: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (``eco2-r13-2``)
     - Release 1.6 (``eco4-1403d36``)
   * - setup at SS, ``func``
     - +15.6 ps
     - +22.7 ps
   * - hold, worst corner (FF)
     - +9.5 ps
     - +7.45 ps (flow's reading +7.5 ps)
   * - port registers from the clock mean, SS / FF
     - 23.4 / 13.4 ps
     - 21.4 / 11.6 ps
   * - cells placed, without fill, decap and taps
     - 64,636
     - 63,701
   * - hold buffers (``make eco4-hold-buffers``)
     - not compared here
     - 1,473, 124 of them on scan inputs
   * - power at the TT workload, static IR drop
     - 76.84 mW, 2.26%
     - 76.91 mW, 2.26%
   * - router violations, DRC in 79 of 391 windows
     - 0, none
     - 0, none
   * - ``faults``
     - passed in each configuration
     - 18 of 18 caught
   * - coverage, lines / branches
     - 98.6% / 98.1% (ECO 1's bench)
     - 99.0% / 98.6%

The release run, ``make signoff JOBS=5 NUM_CORES=8 SIGNOFF_ARGS=--release``
started on commit e830215 with the record committed and the lock beside
the checkout, built nothing new and ended with::

    SIGNOFF PASS carnedd_rec_eco4: 31 passed; not applicable: frozen, antenna, levels

``record`` found all 18 figures within 2% of the record run's, and
``faults`` again caught all 18. Commits a92467a to 92d920b, which changed
only the dry run of ``eco4-xcheck``, added the frame pairing check and the
run records, landed while it ran, so its later fault copies and the own
checks read them.

The own checks (``make eco4-checks``) passed: the four-state check, the
scan shift of all eight chains and the SRAM enables, the floorplan,
``check-targets`` (insertion delay 298.3 ps mean at SS for ``core_clk``,
skew 58.8 ps, every SRAM's clock 48.1 to 81.1 ps ahead of its flops at
SS), the check-unit loop (+310.9 ps, 32 of 32 units), the chain ends, the
hold buffers (1,473 of at most 2,400, 63,701 cells of at most 64,000), the
seven proofs and the six mutant proofs. The release run's own checks
passed again in the same command, which ended without an error after
107 minutes.
On this build the bad forms ``make eco4-scan-sim-bad``,
``eco4-check-targets-bad``, ``eco4-check-unit-loop-bad``,
``eco4-hold-buffers-bad``, ``eco4-formal-bad`` (seven refuted) and
``eco4-mutant-formal-bad`` (six refuted) each rejected its bad input.

Not done
========

* The layout holds none of ECO 2's spare cells. ECO 2's stage starts from
  ECO 1's database and was not run on this one.
* The check on the other stream's beat in flight above is bounded to 32
  steps, with the last-beat flags cut, and the quadrature buffer's room
  rule is not in it.
* The mend was simulated at two lanes, the lane count that is built.
