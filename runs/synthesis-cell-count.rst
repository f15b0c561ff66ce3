==========================================
First synthesis: cell count and lane count
==========================================

The specification plans about 50,000 standard cells and lets
``DEMAP_LANES`` be set from 2 to 8 after the first synthesis to come
nearest that figure. Counts by unit come from Yosys with the hierarchy kept
(``synth``, ``dfflibmap`` and ``abc`` on the ASAP7 LVT slow-corner
libraries, no scan, no buffering); the flat figure comes from the flow's
own synthesis (``make synth``, ORFS at the slow corner), which adds port and
fanout buffers.

Before: four lanes, search over all 16 intervals
================================================

The first demapper lane took the minimum interval distance over all 16
intervals, two 16-way minimum trees of 17-bit values, and came to 6,575
cells a lane.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - check units with delay lines (32 x 698)
     - 22,336
     - 22,000
   * - rotators (2 x 3,328)
     - 6,656
     - 4,000
   * - demapper (5,739 + 4 x 6,575)
     - 32,039
     - 12,000
   * - sequencer, posterior store, decoder glue, frame control,
       registers, ingest, key output, top
     - 14,356
     - 10,000
   * - pass-through
     - 1,028
     - 1,200
   * - total, hierarchical
     - 76,448
     - 49,200
   * - total, flat flow synthesis
     - 87,265
     -

After: two lanes, two-sided nearest-interval search
===================================================

Because the thresholds are non-decreasing, the distance to a set of
intervals is the distance to its nearest member at or below the interval of
``x`` or at or above it. The lane now finds the interval of ``x`` and makes
two threshold look-ups for each bit value, written as one-hot selects, and
came to about 3,600 cells. Counts by lane number:

.. list-table::
   :header-rows: 1

   * - ``DEMAP_LANES``
     - Demapper
     - Whole top, hierarchical
   * - 2
     - 10,324
     - 50,162
   * - 4
     - 17,476
     - 57,319
   * - 8
     - 31,872
     - 71,715

Two lanes come nearest 50,000 and keep the frame bound (1,024 demapping
cycles a slice), so ``DEMAP_LANES`` is 2. The flow's flat synthesis of that
RTL (``make synth``, commit of this record) gave 60,932 cells, of which 4,378
are buffers and 10,368 flops, with 7,788 um2 of standard cells.

Each flop maps to ``DFFHQNx1``, which has only an inverted output, so about
7,900 inverters come with them; the scan twin ``SDFHx1`` has the same output.

Not done: the rotators stay 2,700 cells over the plan, because the LVT
library has no two-input multiplexer and each stage is built from AO22 and
inverters.
