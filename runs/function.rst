=====================================
Bench, coverage and mutants
=====================================

All runs use ``signoff run signoff/carnedd_rec.toml --only ...`` with its
own ``--out`` folder, at ``DEMAP_LANES`` 2.

Bench
=====

On commit 21ca465 ``--only lock,design,bench`` passed: design 14 of 14,
bench 16 of 16, in 42 s, with::

    figures: bench_frame_cycles=20196 bench_writeback_cycles=14 bench_demap_lanes=2

The twelve runs simulate about 0.65 million core cycles in about 3.3 s.

First mutant run: the RTL as Yosys reads it
===========================================

The first ``--only mutants,coverage`` run (commit 1e008af) passed coverage
(98.5% of lines, 97.9% of branches) but stopped before drawing mutants,
because the workload run failed on the unmutated RTL as Yosys reads it::

    BENCH FAIL test=workload cycle=24161 ... ITERATIONS reads 0001000a, expected 0a0a0a0a

The per-slice iteration counts were written through ``iteration_log[5*slice
+: 5]``, a part-select whose base is a product with a 2-bit register. Verilator
stored them right and the Yosys reading did not. The counts are now written
in a loop over constant slice numbers.

The same run showed that the mutant harness starts from all-ones and random
states. Under Verilator with ``--x-initial unique`` and
``+verilator+rand+reset+1`` or ``+2`` every run stopped at the first edge on
the decoder's assertions, which were guarded by the registered core reset
that had not yet acted. They are now also guarded by the reset port, and
all twelve runs pass from all-ones and from random states.

Second mutant run
=================

On commit eb6447f: 25 of 30 caught over all modules (at least 26 needed),
control draw passed. Survivors: three mutants of the sequencer's hazard
look-up, one knot bit of the demapper's table select, and the
``window_allowed`` flag.

Two tests followed. The bench now holds every frame of the ``workload`` and
``r1`` runs to the exact frame cycle count of the specification, from the
model's layer schedule, so a change of the layer timing fails at once. A new
case, ``demap_table``, has equal thresholds, knots that rise and fall and
``DSHIFT`` 3, and reaches every table segment.

Third mutant run
================

On commit 76ffa3c::

    PASS  mutants      2 of 2 items passed, 226 s

26 of 30 caught over all modules; the control draw passed. The knot bit is
caught now. The three hazard look-up mutants concern columns pending from
the layer two back, which no test code produces, so the exact cycle check
does not reach them. They, ``window_allowed`` and two control survivors are
listed in the verification plan as the next tests to write.

Staggered code and the frame control fix
========================================

The ``staggered`` code, added for the sequencer's look-up survivors, made
``r1`` fail on commit e6b3478 (the second frame's slice 0 differed in 81
bits; see the verification plan, Open items). After frame control was made
to wait for the key output's start (commit d7df7ed), ``--only
lock,design,bench,coverage,mutants -j 3`` passed every check::

    PASS  bench        16 of 16 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 130 s
    PASS  mutants      2 of 2 items passed, 362 s

with 98.6% of lines and 98.1% of branches, and mutants at 29 of 30 over all
modules and 18 of 20 in control logic. The frame cycle figure stays at
20,196, since it is the first frame's count, which the change leaves alone.
