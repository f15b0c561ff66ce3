=====================================
Mutant draw with seed 2 on ECO 1
=====================================

ECO 1's sign-off configuration draws its mutants on the patched copy of the
design that ``make eco1-src`` writes. A draw with another seed than the
default left six survivors over all modules, below the bar of 26, and two
in control logic. The draw was repeated on commit 8acbf8b, then a bench of
its own and five proofs were added, and both draws were run again on the
working copy with them. Every run used ``-j 8``.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Output folder
   * - before
     - ``signoff run signoff/carnedd_rec_eco1.toml --only
       lock,design,bench,mutants --seed 2``
     - ``build/mut-seed2``
   * - after
     - the same
     - ``build/mut-seed2-after``
   * - default draw
     - ``signoff run signoff/carnedd_rec_eco1.toml --only
       lock,design,bench,coverage,mutants``
     - ``build/mut-default``
   * - base bench
     - ``signoff run signoff/carnedd_rec.toml --only lock,design,bench``
     - ``build/base-bench``
   * - base coverage
     - ``signoff run signoff/carnedd_rec.toml --only lock,design,coverage``
     - ``build/base-coverage``

The clone of the first run had no locked files beside it, so its lock check
was not applicable. Every later run compared them and passed.

Before and after
================

The first run confirmed the list of the earlier draw::

    FAIL  mutants      1 of 2 items passed, 274 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

With the new bench the same draw gave::

    PASS  mutants      2 of 2 items passed, 300 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - seed 2, all modules, caught
     - 24 of 30
     - 27 of 30
   * - seed 2, all modules, set aside by signoff
     - 1 (17, scan mode of ``u_quad_mem``)
     - 1 (the same)
   * - seed 2, all modules, proved by the project
     - 0
     - 3 (5, 8, 22)
   * - seed 2, control, caught
     - 18 of 20
     - 18 of 20
   * - seed 2, control, proved equivalent by signoff
     - 1 (103)
     - 1 (the same)
   * - seed 2, control, proved by the project
     - 0
     - 2 (100, 102)
   * - default draw, all modules, caught
     - 29 of 30
     - 29 of 30
   * - default draw, control, caught
     - 18 of 20
     - 18 of 20
   * - coverage, lines and branches
     - 98.56%, 98.13%
     - 98.56%, 98.13%

The default draw was not run before the change. Its figures in the
Before column are those that the verification plan records for ECO 1. The
default draw's survivors are those of the base (``window_allowed``
inverted, ``!slice_done`` stuck at 1 in ``decoder_abort`` and
``generate_position[1]`` inverted), which the base's proofs answer
(verification plan, ECO 1). Those proofs were not run again here. Signoff
counts the project's proofs as survivors, within its bars.

Survivors
=========

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Mutant
     - Change
     - Answer
   * - 5
     - ``frame_control.v:318``, ``phase[0]`` stuck at 1 in ``phase ==
       DECODE`` of the per-slice result log
     - proof ``failed_log``
   * - 6
     - ``demap_lane.v:91``, lane 0, sign bit of T8 stuck at 0 in the lower
       bound of candidate 1
     - ``demap_bounds``, frame 0, key beat 13 (``seen e9f8c609, expected
       e8f8c609`` in a scratch copy with the change)
   * - 8
     - ``posterior_store.v:45``, ``~store_bank`` stuck at 1 in the bank 0
       store enable
     - proof ``store_bank``
   * - 22
     - ``layer_sequencer.v:112``, ``planning & (phase >= 3'd1)`` stuck at
       1 in ``word_arrives``
     - proof ``word_arrives``
   * - 24
     - ``ldpc_decoder.v``, ``now[3]`` stuck at 1 where the read stamp enters
       the slot pipeline
     - ``writeback_phase``, start delay 7, ``WRITEBACK_CYCLES reads
       00000006, expected 0000000e``
   * - 29
     - ``ldpc_decoder.v``, bit 2 of a stage's read stamp stuck at 1
     - ``writeback_phase``, start delay 7, ``WRITEBACK_CYCLES reads
       0000000a, expected 0000000e``
   * - 100 (control)
     - ``frame_control.v:333``, ``slice_start_new`` inverted as the load
       condition of ``layer_count``
     - proof ``layer_count``
   * - 102 (control)
     - ``axil_regs.v:170``, window completion condition stuck at 1 for
       ``s_axil_bresp``
     - proof ``bresp``, on the patched RTL only

Mutant 6 survived because every test case has T8 at 0 or above, so the
sign bit that it sticks is never 1. Mutants 24 and 29 survived because
every frame of the main bench writes many posteriors, and one write whose
stamp is unchanged already sets WRITEBACK_CYCLES to 14. A frame of the new
bench writes one posterior, and its 16 start delays issue that write in
every phase of the low four bits of the decoder's cycle count. The failures
above were read in scratch copies of the patched RTL with each change made
by hand. In the signoff run the three were caught by those runs, 6 by
``demap_bounds`` and 24 and 29 by ``writeback_phase``.

The other five change no port. The mutant of 5 also logs a slice's result
while the slice waits for the decoder, and the entry is written again when
its decode ends. That of 22 loads base words into the planner's slots
outside phases 1 to 4, and phases 1 to 4 load them again before phase 5
reads them. That of 8 writes bank 0 on every store, which corrupts only a
column read in the same cycle, and that column is stored again before it
is read again. That of 100 makes the sequencer take the layer count of the
cycle before the slice start, which differs only when SLICE changed in
that cycle, and SLICE changes only while CTRL.enable is 0, so the slice is
aborted before the planner reads the count. That of 102 sets
``s_axil_bresp`` while a window read waits, with ``s_axil_bvalid`` at 0.

Proofs
======

``make eco1-mutant-formal`` (file ``tests/mutants/mutants.mk``) ran the five
tasks on the patched copy, and ``make mutant-formal`` the first four on the
base RTL. Both printed ``FORMAL PASS`` for every task, with the longest,
``word_arrives``, at 84 s and ``bresp`` at 19 s. ``make
eco1-mutant-formal-bad`` refuted every task::

    FORMAL REFUTED failed_log: failed assertion ... failed_log_miter.sv:275.5-275.46 step 6
    FORMAL REFUTED word_arrives: failed assertion ... word_arrives_miter.sv:254.5-254.56 step 1
    FORMAL REFUTED store_bank: failed assertion ... store_bank_miter.sv:225.7-225.54 step 2
    FORMAL REFUTED layer_count: failed assertion ... layer_count_miter.sv:455.7-455.58 step 6
    FORMAL REFUTED bresp: failed assertion ... bresp_miter.sv:254.5-254.58 step 14

In a scratch clone with ``failed_log`` reading its wrong property, ``make
mutant-formal`` printed ``FORMAL FAIL failed_log: DONE (UNKNOWN, rc=4)`` and
failed, so an undecided proof fails the target.

Not met or not checked
======================

* The new bench is an ``[[extra_bench]]``, which does not count at a
  release. By the main bench alone the seed-2 draw stays at 80%, under the
  bar of 85%. The default draw is 96.7% by the main bench alone.
* ``store_bank`` assumes that a column once read is not read again before
  it is stored again. That follows from the issue order of the
  specification and from the demapper writing every column before a slice
  starts. No proof shows it on the sequencer or frame control.
* ``bresp`` reads the register slave of ECO 1, whose ports differ from the
  base's, so it runs on the patched copy only. ``layer_count`` assumes what
  ``bresp`` asserts about SLICE, so on the base RTL that assumption rests
  on the patched slave's proof, whose write path is the base's.
* The new bench was not run at gate level. It passed on the base design
  under signoff's coverage run, and on both designs in Verilator with 30
  seeds.
