============
Verification
============

The top level is verified by one self-checking testbench, ``carnedd_rec_tb``
in ``tb/carnedd_rec_tb.sv``. It is written from the interface description
and the specification and sees the block only at its ports, so the same
bench runs on the RTL and on the netlists. Expected key frames, iteration
counts and failed slices come from the test cases in ``tests/cases``, which
the reference model generates. Everything else, including the syndrome of
every output slice, the register contents and the frame pairing, is worked
out by the bench itself.

The bench is built by Verilator with ``--binary --timing`` and runs twelve
times, once for each ``+test`` argument listed in ``design.json``. The
sign-off command adds ``+period_ns``, the ``core_clk`` period, and
``axil_clk`` is generated at twice that period with its rising edges on
rising edges of ``core_clk``. A run passes when its last line is
``BENCH PASS``. The first failed check prints ``BENCH FAIL`` with the cycle
and the reason and ends the run.

Testbench
=========

.. list-table::
   :header-rows: 1

   * - Part
     - Work
   * - Sources
     - send quadrature and syndrome frames of a list of frame pairs, each
       frame either well formed or with its ``tlast`` early or late, with
       optional random gaps and a pause at a chosen beat
   * - Key receiver
     - drives ``m_key_tready`` (always high, random, or low at a chosen
       beat), matches each key frame to the next pair that must be decoded
       and checks it
   * - Register model
     - keeps the expected value of every register and window word, applies
       the access rules to every accepted AXI4-Lite access and checks every
       response
   * - AXI4-Lite master
     - one write or read at a time, with optional offsets between the
       address and data phases and random ``bready`` and ``rready``
   * - Pass-through check
     - random data and valid on ``pass_in_*`` every cycle, compared with
       ``pass_out_*`` two cycles later
   * - Watchdog
     - ends a run that passes 1,500,000 core cycles; every wait has its own
       time-out as well

The bench keeps a record of each frame pair: the case and frame it carries,
the beats sent on each stream, and whether the pair must give a key frame. A
pair is dropped by the bench's own rules. A pair with a malformed frame is
dropped when it is listed. Clearing enable, by a write or by an AXI reset,
drops every pair of which a frame has started and whose key frame has not
started, where a key frame has started once ``m_key_tvalid`` has been seen
high. A core reset discards every pair still open, and both sources then
start again at the first beat of a new pair.

Sequences change inputs at a falling edge of ``core_clk`` and sample the
block at rising edges. Verilator commits the nonblocking assignments of a
sequence before the clocked blocks of the same edge run, so a sequence never
assigns an input at a rising edge.

Checks in every run
===================

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Key data
     - Every beat equals the case's ``key.hex`` word for the pair's frame.
   * - Key framing
     - ``tvalid``, ``tdata``, ``tlast`` and ``tuser`` hold from ``tvalid``
       until the transfer, and ``tlast`` is 1 on beat 256 only. ``tuser``
       is equal on every beat and equals the OR of the frame's failed
       slices in ``meta.hex``. No key frame comes before both frames of its
       pair are taken, and none comes for a dropped pair.
   * - Syndromes
     - The bench computes the parity of every row of every slice from the
       received decisions, the syndromes sent, the case's base matrix and
       its slice registers. With ``tuser`` 0 every row must hold. A slice
       that breaks a row must also be marked failed in ``meta.hex``.
   * - Input streams
     - ``tready`` is 0 from the second cycle of ``core_rst_n`` to its end,
       and a beat taken in its first cycle counts as lost. No frame of a
       pair that is not dropped starts while enable is 0.
   * - AXI4-Lite protocol
     - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are 0
       from the second cycle of ``axil_rst_n`` to its end. A transfer in its
       first cycle counts as lost, and a window write taken there may or may
       not reach the window. The address and data of a write
       are taken together, and at most one access of each kind is
       outstanding. No response comes without an outstanding access, every
       response holds until its transfer, and only OKAY and SLVERR occur. No
       read is answered before a write accepted with it or before it.
   * - Access rules
     - An unmapped address, a write to an RO register, a window
       write with ``wstrb`` other than 0xF, and a CFG or window access
       accepted while CTRL.enable is 1 or STATUS.core_ready is 0 get
       SLVERR, with core_ready taken as ``core_rst_n`` delayed by one
       ``core_clk`` cycle. Every other access gets OKAY, except that a
       window access during which ``core_rst_n`` was asserted may end with
       SLVERR.
   * - Read data
     - ID reads 0x4352_01xx with 2 to 8 lanes. CTRL and the CFG registers
       read as the register model, with ``wstrb`` applied byte by byte and
       unused bits 0. Unused STATUS and ITERATIONS bits read 0. A window word
       reads as the shadow copy, or as the old or new value of a write that
       a reset interrupted, and a window read ended by SLVERR returns 0.
   * - Counters
     - Whenever a run settles, FRAMES, FAILED and DROPPED equal the bench's
       counts since the last core reset, and STATUS bits 2:0 read 001.
   * - Pass-through
     - ``pass_out_data`` and ``pass_out_valid`` equal the inputs of two
       cycles earlier, from the third cycle of the run.
   * - Reset state
     - After the first reset ``m_key_tvalid``, ``bvalid`` and ``rvalid`` are
       0 and no control output is unknown. Every core reset lowers
       ``m_key_tvalid`` from its second cycle.

Runs
====

The light cases are ``early_stop``, whose three frames decode in one to
three iterations a slice, and ``short``, whose frame ends every slice after
one iteration with ``tuser`` 1. Runs that switch cases clear enable and
write the new configuration first.

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 30

   * - Run
     - Cases
     - Drives and checks
     - Covers
   * - ``workload``
     - ``workload``
     - All four frames are sent back to back at 10 iterations with early
       stop off, every input beat offered at once and ``m_key_tready``
       always high. The run prints ``FIGURE frame_cycles``, ``FIGURE
       writeback_cycles`` (register WRITEBACK_CYCLES, which must read 14)
       and ``FIGURE demap_lanes`` (ID bits 7:0), and checks frame_cycles
       against 31,000 + 8,192 / lanes. Every frame's cycle count must equal
       the specification's exact count from the frame's decoder cycles
       (``cycles.hex``). After every frame FRAME_CYCLES must equal the
       bench's count and ITERATIONS the case, and STATUS must show the next
       pair in progress.
     - R1, L7, L8
   * - ``iterations``
     - ``early_stop``, ``slice_limits``
     - ITERATIONS and STATUS bits 7:4 are read after every key frame and
       compared with ``meta.hex``. The per-slice limits give one frame of
       each ``tuser``.
     - early stop, iteration limits
   * - ``r5``
     - ``r5``, ``r5_syndrome_holds``, ``demap_table``
     - ``tuser`` must be 1 for a slice that changed a decision in its last
       iteration, once with the output syndrome broken and once with it
       holding. Then a frame with equal thresholds, knots that rise and
       fall and ``DSHIFT`` 3 must decode bit-exact, which reaches every
       table segment of the demapper.
     - R5, demapper
   * - ``sparse``
     - ``sparse``
     - Five pairs on the degree-6 code, whose slices wrap past base row 63,
       are sent with random gaps on both inputs and ``m_key_tready`` high
       40% of the time. Random ``bready`` and ``rready`` and status reads
       run during the traffic.
     - L1, key back-pressure
   * - ``config``
     - none
     - Every register is read at its reset value, then written with ones,
       zeros and random values and read back. Each byte strobe and an empty
       strobe are tried. Read-only registers refuse writes, and unmapped
       addresses refuse reads and writes. All 256 window words are written
       and read back, and window writes with partial strobes are refused.
       CFG and window accesses are refused while enabled and during a core
       reset. A read and a write arrive together on a register and on the
       window, and writes come with split address and data phases. An AXI
       reset then returns every default and keeps the window.
     - L7, access rules
   * - ``tlast``
     - ``early_stop``
     - Thirteen pairs are sent, six of them malformed: quadrature ``tlast``
       one beat early and 40 beats late, syndrome frames of one beat, three
       beats late and one beat early, and one pair with both frames
       malformed. Each is followed by a pair of another frame that must
       decode, and DROPPED must count six.
     - L1, frame pairs
   * - ``core_reset``
     - ``early_stop``
     - A core reset of 32 cycles comes while a pair decodes and the
       quadrature stream waits at beat 100, and another at key beat 100 to
       160. Reads in the first cycle after each reset find FRAMES and
       WRITEBACK_CYCLES at 0 and CTRL kept. The sources restart at a new
       pair, the partial key frame is dropped, and the next pairs must be
       bit-exact without a new configuration.
     - C2
   * - ``axil_reset``
     - ``short``
     - An AXI reset of 16 cycles comes while key beat 100 is held with
       ``m_key_tready`` low. The frame must keep its data and ``tuser`` 1
       and end with 256 beats. A read in the first cycle after the reset
       finds CTRL at its default, every other register follows, and STATUS
       shows the key frame. A second AXI reset comes with the quadrature
       stream at beat 128. Frames after each reset and a new configuration
       must be bit-exact.
     - R3, R4, C5
   * - ``both_resets``
     - ``early_stop``
     - Six rounds of random traffic, with input gaps, ``m_key_tready`` high
       60% of the time and status reads, are each stopped at a random cycle
       by both resets for 32 core cycles. Every register and counter must
       then read its default, and a frame after the new configuration must
       be bit-exact.
     - R4
   * - ``reset_window``
     - ``early_stop``
     - A window write and a window read each get a core reset asserted in
       every core cycle, and an AXI reset in every AXI cycle, from the start
       of the access to two cycles past its end. An access on the other
       channel comes in the first cycle after each reset. The touched words
       and word 0 are read back after each trial and all 256 words after
       each sweep. CTRL.enable is then written with each reset at each
       cycle, and a frame must be taken after a core reset and refused
       after an AXI reset. FRAMES is read across a core reset at each
       cycle, and a bit-exact frame ends the run.
     - R2, C3
   * - ``r1``
     - ``adversarial``, ``dualdiag``, ``staggered``
     - Two frames of each code are sent back to back at 10 iterations.
       frame_cycles must stay within the bound, every frame must take
       exactly the specification's count, and WRITEBACK_CYCLES must read
       14. In ``staggered`` many layers are planned with columns still
       pending from the layer two back, so the sequencer's look-up of that
       layer sets their order and start, and some block columns are in no
       layer of a slice, so their decisions come from the demapper alone.
     - R1, issue order
   * - ``enable``
     - ``short``, ``early_stop``
     - (a) Enable is cleared at key beat 100 with ``m_key_tready`` low. The
       beat holds, STATUS shows the key frame, the frame ends with 256
       beats and ``tuser`` 1, and the pairs already started are dropped.
       (b) Quadrature frame N is taken and syndrome frame N has not started
       when enable is cleared and set again. Pair N is dropped and pair N+1
       must be bit-exact. (c) Enable is cleared in the middle of the
       quadrature frame, of the syndrome frame and of both, and the rest of
       each frame is sent afterwards. (d) A reference pair of ``short``
       gives the cycle at which ``m_key_tvalid`` rises, counted from its
       first quadrature beat. The pair is then sent 24 times, and the write
       that clears enable starts 0 to 23 cycles before that point, with the
       frames started on alternate ``axil_clk`` phases so that the clear
       reaches the core in every cycle around the end of slice 3. A window
       read arrives together with the write, and a write and read-back of a
       spare window word follow while the decoder drains. A pair whose key
       frame starts within 16 cycles of the write response was handed over
       and must be sent whole, and any other pair is dropped. Both outcomes
       must occur, and the counters and a last pair must be right.
     - R3, C1, C5, hand-over

Figures and budget
==================

The ``workload`` run gives the figures that the sign-off command records
(``bench_frame_cycles``, ``bench_writeback_cycles`` and
``bench_demap_lanes``). The bench counts a frame's cycles as the number of
``core_clk`` edges between the edge at which the previous key frame's last
beat transfers and the edge at which this frame's last beat transfers. For
the first frame it counts from the edge at which the first quadrature beat
transfers. Register FRAME_CYCLES must give the same number. The ``r1`` run
prints its own frame cycles as notes.

All twelve runs together simulate about 0.85 million core cycles, which
take about 3.4 seconds of Verilator time on the RTL against the budget of
40 seconds, so mutant and gate-level runs can repeat them. The ``r1`` run
takes about 152,500 cycles and ``enable`` 218,000.

Open items
==========

Runs that fail on the current RTL stand in ``signoff/pending`` with their
figure; none fails now. On commit e6b3478 the ``r1`` run failed on the
second frame of ``staggered``:

.. code-block:: text

   BENCH FAIL test=r1 cycle=151995 time=151995.5ns pair 5 (case staggered
   frame 1) key beat 0: seen a217928e, expected a107919f

The frame took exactly the cycle count of that commit, but its slice 0
differed from the model in 81 bits, as many as the bits in which block
columns 0, 1, 2, 3 and 5 differ between the case's two frames. Those
columns are in no layer of slice 0, so only the demapper writes their
decisions. Frame control started demapping the next pair in the cycle after
it handed a pair to the key output, before the key output raised its
reading flag, and the demapper's decision writes of the first columns were
lost while the key output owned ``u_dec_mem``. Carnedd-REC interface, Frame
pairs, lets the next pair's demapping start only once the key output has
read the last word of the pair before. Every other code holds every column
in every slice, where the decoder writes the decisions again, so no earlier
run showed it. Frame control now also waits while the key output's start is
in flight, and every run passes. Sustained frames take 257 cycles more, the
key output's read, and the model's frame overhead is 426 cycles (262 more
for the first frame), measured on the corrected RTL.

The bench does not check the following:

* STATUS bit 1 outside a decode.
* The read data of a refused CFG access (0 by the interface description).
* The scan chains, which are stitched in the layout. ``make scan-sim``
  shifts a pattern through all eight chains of the final netlist in Icarus
  and checks every bit at ``scan_out`` and every SRAM chip enable
  (``make scan-sim-bad`` shows it rejecting a crossed chain and an enabled
  SRAM). It runs in ``make signoff``, not in the bench.
* A layer count outside 2 to 64 and an iteration limit of 0, because no
  test case uses them.

Mutants
=======

``signoff run --only mutants`` on commit 76ffa3c caught 26 of 30 mutants
over all modules and 18 of 20 in control logic. The survivors were three
mutants of the sequencer's look-up of columns still pending from the layer
two back (``layer_sequencer.v`` lines 135 and 291), ``window_allowed``
inverted in frame control, and in the control draw the decoder abort when
``slice_done`` comes in the same cycle and one bit of the sequencer's
position generator. The ``staggered`` case of ``r1`` and part (d) of
``enable`` were added for them.

On commit e6b3478 with those additions the bench failed in ``r1`` (Open
items), so mutants could not run on it. After the frame control change,
``signoff run signoff/carnedd_rec.toml --only
lock,design,bench,coverage,mutants -j 3`` on commit d7df7ed passed every
check: bench 16 of 16, coverage 98.6% of lines and 98.1% of branches, and
mutants 29 of 30 over all modules and 18 of 20 in control logic (one of the
control draw proved equivalent). The same command with ``-j 4``, run
again on the frozen RTL after the proofs below were added, passed in the
same way: bench 16 of 16, coverage 98.6% of lines and 98.1% of branches,
and mutants 29 of 30 and 18 of 20, with the same three survivors.

The look-up mutants fail on the first frame of ``staggered``, and the full
``r1`` run is the same up to the end of that frame. The first failures in
the table were read in a run whose ``r1`` sent only the first frame of
``staggered``. The other three mutants change no port under the rules of
the interface description, so no bench run can catch them. Each is answered
by a proof instead, and the sign-off command still counts them as
survivors, within its bars.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Mutant
     - Verdict
     - Killing run or proof
   * - ``layer_sequencer.v:135``, bit 2 of ``hit_ready`` stuck at 1
     - caught
     - ``r1``, ``staggered`` frame 0, key beat 92
   * - ``layer_sequencer.v:135``, ``base_rdata[12]`` stuck at 1 in the
       look-up of the layer two back
     - caught
     - ``r1``, ``staggered`` frame 0, key beat 34
   * - ``layer_sequencer.v:291``, bit 2 of the position plus 6 stuck at 0
       in ``older_ready``
     - caught
     - ``r1``, ``staggered`` frame 0, key beat 5
   * - ``frame_control.v:259``, ``window_allowed`` inverted
     - proved
     - ``window_allowed``
   * - ``frame_control.v:300``, ``!slice_done`` stuck at 1 in
       ``decoder_abort``
     - proved
     - ``decoder_abort``, then ``decoder_idle_abort``
   * - ``layer_sequencer.v:322``, ``generate_position[1]`` inverted while
       it holds
     - proved
     - ``generate_position``, ``check_unit_slots``, then ``decoder_slots``

Proofs
------

Each proof is an SBY task on smtbmc with z3, proved by k-induction. It is a
miter of the original logic and the mutated logic, which share every input
and start from zeros with reset asserted in the first cycle. The mutated
``frame_control`` and ``layer_sequencer`` are the patches
``formal/decoder_abort.patch`` and ``formal/generate_position.patch``,
applied to a copy of the RTL when the task runs. The ``window_allowed``
mutant needs no patch, since only the register slave reads that register,
and the miter inverts it on the way there. Logic that a proof does not need
is cut out and replaced by free values, shared by both copies where the
proof asserts that its inputs are equal. Where one proof assumes a property
of a block, another proof asserts it on the RTL of that block. Registers of
the RTL that an assertion needs are joined to the miter after flattening,
by name.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Proof
     - Miter and assumptions
     - Shown
   * - ``window_allowed``
     - Register slave and frame control twice, one shared sequencer, and
       one free watched word of ``u_base_mem`` in each copy. ``axil_clk``
       runs at half the rate of ``core_clk`` with aligned rising edges.
       Every reset lasts at least its minimum length, and none is asserted
       while a window access is in progress, since the interface leaves the
       outcome of a window write cut short by a reset open.
     - Every register slave output, with the read data of register reads
       and of the watched word, every frame control output except
       ``window_allowed``, and the decoder's reads of ``u_base_mem``. The
       mutant serves the request one ``core_clk`` cycle early, and its
       acknowledge reaches the slave at the same ``axil_clk`` edge.
   * - ``decoder_abort``
     - Frame control twice and one shared sequencer, with every other input
       free.
     - Every frame control output except ``decoder_abort``. Where the
       abort differs, the mutant's extra abort reaches an idle decoder in a
       cycle in which no slice starts.
   * - ``decoder_idle_abort``
     - ``ldpc_decoder`` twice, the second with extra aborts in such cycles.
       The check units, the rotators and the sequencer's look-up, position
       and start delay logic are cut and shared.
     - Every decoder output and register. The extra flush only restarts
       ``since_launch`` before the first launch of a slice and clears
       ``iteration_clean_held`` of an idle decoder for one cycle.
   * - ``generate_position``
     - ``layer_sequencer`` and its mutant, with every input free except
       that a slice starts only on an idle decoder.
     - Every output, with ``issue_column``, ``issue_shift`` and
       ``issue_slot`` wherever ``issue_valid`` is 1. Also, for
       ``decoder_slots``, that slots are issued only while ``busy`` is 1
       and that ``busy`` falls only at a flush or reset.
   * - ``check_unit_slots``
     - ``check_unit`` twice, with read slot, posterior, find slot and
       update slot free wherever the slot at that stage is not valid.
     - Message, parity failure and row state always, and the new
       posterior and sign change of every valid slot.
   * - ``decoder_slots``
     - ``ldpc_decoder`` twice with the sequencer, check units and
       rotators cut. The second copy gets free column, shift and slot on
       every slot that is not valid, and check unit and rotator outputs as
       the two proofs above give them.
     - Every decoder output, with memory addresses wherever the memory is
       enabled and write data wherever it is written, which covers
       ``u_dec_mem``, the posterior banks and the message memories.

``make formal`` runs the six tasks in ``build/formal`` and prints ``FORMAL
PASS`` or ``FORMAL FAIL`` with the task's end line for each. It fails unless
every task ends PASS, so an undecided induction or an error of the tool
fails it as well. The six tasks took 4 minutes 42 seconds together, 3
minutes 31 seconds of it in ``window_allowed``. ``make formal
FORMAL_TASK=bad`` runs each task with one deliberately wrong assertion,
such as the window state of both copies being equal, and every task then
fails with a counterexample from the base case, at steps 18, 9, 3, 12, 5
and 3 in the order of the table. These also show that the assumptions leave
the mutated logic reachable.

Design faults
=============

Four patches in ``tests/faults`` plant faults at hazards of the
specification, and the bench must fail on each. Each was applied to a copy
of the repository, where ``signoff run signoff/carnedd_rec.toml --only
lock,design,bench`` failed the bench.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Patch
     - Fault
     - First failures
   * - ``offset_left_out``
     - check unit 17 subtracts no offset
     - ``r5`` (``demap_table`` key beat 0), ``axil_reset`` and ``enable``
       (``short`` key beat 8)
   * - ``demap_tie_toward_zero``
     - the demapper rounds a tie toward zero
     - ``r5`` (``demap_table`` key beat 135), ``axil_reset`` and
       ``enable`` (``short`` key beat 8)
   * - ``older_layer_ignored``
     - the sequencer ignores columns pending from the layer two back
     - ``r1``, ``dualdiag`` frame 0 takes 29,632 cycles against the
       schedule's 29,596
   * - ``demap_before_key_read``
     - the next pair is demapped before the key output has read the
       decisions
     - ``workload`` frame 1 and ``r1`` ``adversarial`` frame 1 take 257
       cycles less than the schedule

ECO 1
=====

ECO 1 (specification, section ECO 1) changes the model, the cases and the
testbench only in the patched copy that ``make eco1-src`` writes, so
``tb/`` and ``tests/cases`` stay as release 1.2 left them. The patched
model can flip one syndrome bit in each chosen slice, and retries seeds
until the model fails exactly those slices. The new case
``slice_failures`` fails no slice in frame 0, slice ``f-1`` alone in frames
1 to 4, and all four slices in frame 5. The patched bench reads its cases
from the tree that holds its own source, so that signoff's runs from the
project's root take the patched cases.

The bench keeps its twelve runs, the most that signoff takes, so a
``+test`` argument may name several tests, and each test after the first
starts from both resets. The new tests run after an existing one:

.. list-table::
   :header-rows: 1

   * - Run
     - New test
     - Work
   * - ``iterations,slice_counts``
     - ``slice_counts``
     - the six frames of ``slice_failures``; after each, both counter
       registers against the expected counts, FAILED, STATUS[7:4] and
       ITERATIONS
   * - ``r5,count_carry``
     - ``count_carry``
     - 70 frames of ``demap_table``, which fail all four slices, so that
       every counter passes 64
   * - ``config,count_registers``
     - ``count_registers``
     - ID reads ``0x4352_02`` and the lane count; writes of 0x024 and 0x028
       with four data values and every strobe get SLVERR and change
       nothing; 0x02C to 0x038 get SLVERR on read and write, and the
       refused read returns 0
   * - ``tlast,count_read_timing``
     - ``count_read_timing``
     - the last beat held back by 2 to 7 cycles while FRAMES, FAILED,
       0x024 and 0x028 are read, with reads accepted from one cycle before
       to two cycles after the last beat; a read accepted one cycle or more
       after it shows the new count
   * - ``axil_reset,count_resets``
     - ``count_resets``
     - an AXI reset alone while a key frame stalls at beat 100 keeps the
       counters, also in the first cycle after it, and the stalled frame
       still counts; a core reset in mid frame clears them, they read 0 in
       the first cycle after it and count again from 0

Every read of FRAMES, FAILED, 0x024 or 0x028 in every test is compared
with the bench's own counts, which take the failed slices of each frame
from its case. Before that comparison, an assertion checks that FAILED
stepped exactly when at least one slice counter stepped between two
readings. In a scratch copy in which every counter stepped on every frame,
the count check failed first ("counter 024 reads 00010001, expected
00000000"), and with the count checks switched off the assertion failed.

The wrap from 0xFFFF to 0 needs 65,536 failing frames, so it is proved
instead. ``formal/slice_counts.sby`` in the patched copy proves by
k-induction, from any state, that each counter goes to 0 on a core reset
and otherwise steps by exactly one modulo 2^16 on its own slice's last
beat, and so from 0xFFFF to 0. ``make eco1-formal`` runs it with the base's
six mutant proofs on the patched RTL. The base's ``window_allowed`` miter
connects the new counter input of the register slave in both copies.
``make eco1-formal-bad`` runs every task with a wrong property, the
counters stopping at 0xFFFF for ``slice_counts``, and passes only when each
is refuted.

On the patched design (``make eco1-function``), coverage is 98.56% of lines
and 98.13% of branches, and signoff's draw catches 29 of 30 mutants (96.7%)
and 18 of 20 control mutants (90%). A first draw left one mutant in new
code, bit 6 of a counter's adder input stuck at 0, which ``count_carry``
now catches and the wrap proof also refutes. The three other survivors are
those of the base, which its proofs answer and which pass again on the
patched RTL. An extra draw with another seed, outside sign-off, caught 24
of 30, under the bar of 26; release 1.2 with the same seed catches 25, the
survivors lie in logic that ECO 1 does not touch, and no test was added for
them.

That draw (``--seed 2``) is answered by a bench of its own,
``carnedd_rec_mutants_tb`` in ``tests/mutants``, written from the interface
description and the specification. It drives only the ports and works out
every key bit itself. Its code gives slice 0 one valid slot in base row 0
and leaves rows 1 to 3 empty, with an iteration limit of 1, so that each
decision is the sign of the demapper's likelihood, or for the 32 bits of
the slot's column the sign of the posterior after one update. Run
``demap_bounds`` sends six frames, four with T1 to T8 below zero and two
with thresholds spread over the whole range, with random knots and
``DSHIFT``. Run ``writeback_phase`` sends one frame after each of 16 core
resets, started 0 to 15 cycles later each time, and reads WRITEBACK_CYCLES
as 0 before the frame and 14 after its one posterior write, with FRAMES,
FAILED, DROPPED, ITERATIONS and STATUS. The two runs take about one second.
The bench is an ``[[extra_bench]]`` of both sign-off configurations, so it
counts for coverage and mutants but not at a release. With it the draw
catches 27 of 30 and sets one aside, and the default draw still catches 29
of 30 with unchanged coverage (run record Mutant draw with seed 2 on ECO 1).

The other survivors of that draw change no port, and SBY miters in
``tests/mutants`` prove it as the proofs above do. ``make mutant-formal``
runs them on the base RTL and ``make eco1-mutant-formal`` on the patched
copy, and each fails unless every task ends PASS. The ``-bad`` targets run
each task with a wrong property and pass only when every one is refuted.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Proof
     - Mutant
     - Miter and result
   * - ``failed_log``
     - ``frame_control.v:318``, ``phase[0]`` stuck at 1 in the slice
       result log
     - Frame control twice with every input free. Every output is equal,
       because an entry that the mutant writes early is written again when
       that slice's decode ends.
   * - ``word_arrives``
     - ``layer_sequencer.v:112``, slot loads outside planner phases 1 to 4
     - ``layer_sequencer`` twice with every input free. Every output is
       equal, because phases 1 to 4 load every slot again before phase 5
       reads it.
   * - ``store_bank``
     - ``posterior_store.v:45``, bank 0 written on every store
     - The posterior store twice, each bank modelled by one free watched
       column. The read data of every read of that column is equal,
       assuming one read and one write a cycle on different columns, no
       demapper write beside them, and no second read of a column before
       it is stored again. ``store_bank_order_frame`` proves by
       k-induction, on frame control, the demapper at two lanes and the
       sequencer with a free clean flag, that a slice starts on an idle
       decoder only after the demapper has written every column since the
       decoder was last busy, and that the demapper writes only while the
       decoder is idle. The order within a slice, which rests on the
       sequencer's hazard look-up, is not proved, since a k-induction of
       the look-up and issue timing stayed undecided. A monitor bound into
       the posterior store checks all three assumptions in every run of
       the bench instead.
   * - ``layer_count``
     - ``frame_control.v:333``, ``layer_count`` loaded in every cycle but
       that of a slice start (control draw)
     - Frame control and sequencer twice, with SLICE changing only while
       CTRL.enable is 0. Every sequencer output and every frame control
       output but ``layer_count`` is equal, because the two counts differ
       at a slice start only after such a change, and the slice is then
       aborted before the planner reads the count.
   * - ``bresp``
     - ``axil_regs.v:170``, ``s_axil_bresp`` set while a window read
       waits (control draw)
     - The register slave of the patched copy twice, with ``axil_clk`` at
       half the rate of ``core_clk``. Every output is equal, and
       ``s_axil_bresp`` wherever ``s_axil_bvalid`` is 1. It also asserts
       that SLICE changes only while CTRL.enable is 0, which
       ``layer_count`` assumes.

``make store-bank-order`` runs that proof, which ``make mutant-formal``
also runs, and every bench run with the monitor
(``store_bank_order_monitor`` in ``tests/mutants``), and ``make
store-bank-order-bad`` passes only when the proof fails on a frame control
that starts a slice without demapping and the monitor fails in run ``r1``
on a sequencer without its start delay.

ECO 2
=====

ECO 2 adds spare cells and no function, so its configuration,
``signoff/carnedd_rec_eco2.toml``, reads ECO 1's patched design, bench,
extra bench and design faults, and equivalence compares the ECO 2
netlist with ECO 1's resynthesized patched RTL. ``make eco2-bench`` runs
its design and bench checks in CI, and ``make eco2-function`` its
coverage and mutants.

``make eco2-checks`` runs the project's own checks on the ECO 2 database:
the shift simulation, the four-state check on the patched RTL, the
floorplan, the targets, the check-unit loop, the chain ends, the hold
buffers (with the standard-cell limit of 65,000) and ``make spare-reach``.

``make spare-reach`` holds every start standard cell within the reach of a
complete group (specification, section ECO 2). Sign-off's fault
``spare_groups_without_xor`` takes the XOR gate out of every group, after
which no group is complete and the check must fail.

Spare flops
-----------

A spare flop is an ``eco2_spare`` flop that is ``dont_touch`` and has CLK,
D, SE and SI on the tie net of its own group. Spares are the only flops
that may be off the chains and without a clock. The shift simulation, the
target check, the chain ends and the hold buffers fail on any other
register whose clock pin is on a tie net, and on an ``eco2_spare`` flop
that is only partly connected, naming the flop. They also fail when the
count of spares differs from the count of ``eco2_spare`` flops that are
still ``dont_touch``, and print both counts (138 and 138 on ECO 2). The
shift simulation reads a netlist, which carries no ``dont_touch``, so
there the count is held against the ``eco2_spare`` flops with all four
pins tied. A spare that a later change uses loses ``dont_touch`` and has
none of the four pins on a tie, and is then checked like any other
register, on its chain and clocked, while the rest of the spares stay
spares.

The fault ``spare_flop_clock_on_tie`` moves the clock pin of the
functional register nearest the flop tie of group 0 onto that tie's net,
and writes the broken database and netlist into the ECO 2 view. Each of
the four checks must then fail and name that register.

ECO 3
=====

ECO 3's configuration, ``signoff/carnedd_rec_eco3.toml``, reads the ECO 3
copy of the design (``make eco3-src``: ECO 1's patch and then
``eco/eco3.patch``), and equivalence compares the layout with that copy's
resynthesis (``make eco3-synth``). The patch adds three bench tests to
the copy, each a named run of the copy's ``design.json``:

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``slice_refusals``
     - each refused field (limit 0, count 0, 1, 65 and 127) answered
       SLVERR with no effect on read-back, the bounds 2 and 64 and a limit
       of 1 accepted, partial writes judged by their written bytes only,
       and STATUS bit 3 set by a refusal and cleared by the next accepted
       SLICE write
   * - ``refusal_traffic``
     - a decode after refused writes equal to the model's, the bit kept
       through other accesses and a core reset, and a write refused for
       CTRL.enable with a bad value leaving the bit
   * - ``refusal_resets``
     - an AXI reset at every edge round a refused SLICE write, the bit 0
       after it

The bench's response monitor applies the value rule, and its model of
``cfg_refused`` is compared on every STATUS read. Two design faults of
ECO 3 (an upper count bound of 65, and ``cfg_refused`` cleared by a core
reset) and ECO 1's two faults, moved to the ECO 3 copy, must fail the
bench. ECO 1's proofs and the mutant proofs run again on the copy
(``make eco3-formal``, ``make eco3-mutant-formal`` and their ``-bad``
runs), since the register slave that several of them read has changed.

In a run of ``make eco3-function`` on the copy, lines and branches reached
98.6% and 98.1%, and sign-off's draw caught 29 of 30 mutants, with one set
aside, and 18 of 20 in the control draw. All four faults failed the bench,
and the seven proofs and six mutant proofs passed, each refuted by its bad
task.

``make eco3-checks`` runs the project's own checks on the ECO 3 database:
the shift simulation with the new chain listing, the four-state check on
the copy's RTL, the floorplan, the targets, the check-unit loop, the chain
ends, the hold buffers, ``make spare-reach`` with the groups that ECO 3
used left out (the cells that they no longer cover are listed as holes)
and the mask list (``make eco3-masks``, whose bad run ``make
eco3-masks-bad`` adds one M5 shape and must fail).

ECO 4
=====

ECO 4's configuration, ``signoff/carnedd_rec_eco4.toml``, reads the ECO 4
copy of the design (``make eco4-src``: ECO 1's and ECO 3's patches and then
``eco/eco4.patch``). The patch adds five bench tests to the copy, each
appended to an existing run of the copy's ``design.json``, so the bench
keeps its twelve runs. Every test after the first in a run starts from both
resets, as in ECO 1.

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - What it drives and checks
   * - ``one_beat_pairing``
     - ``sparse``
     - Two dropped pairs whose quadrature frames have one beat each are
       sent while the syndrome stream is held, followed by two well-formed
       pairs of other frames. Quadrature ready must stay 0 after the first
       one-beat frame until syndrome frame 0 has started, both dropped
       pairs are discarded, and the two key frames must be bit-exact
       against their own pairs. The same is then done with the streams
       swapped (interface, Frame pairs).
   * - ``one_beat_enable``
     - ``reset_window``
     - Pair 0 is dropped by a syndrome frame of seven beats, and both
       frames of pair 1 are queued. Enable is cleared, and quadrature
       frame 0 is sent as one beat 2 to 6 cycles after the ``axil_clk``
       edge that raises ``bvalid``. No frame of pair 1 may start while
       enable is 0, and pair 1 must decode bit-exact once enable is set
       again. The same is done with the streams swapped (interface,
       Enable).
   * - ``one_beat_syndrome_memory``
     - ``enable``
     - A pair with a quadrature frame of one to three beats and a one-beat
       syndrome frame is sent between two well-formed pairs of different
       frames, so its syndrome beat is taken while the pair before decodes
       slice 3. The pair after must decode bit-exact with its own
       syndromes (interface, Frame pairs).
   * - ``first_frame_cycles``
     - ``r1``
     - After a core reset, pair 0 is followed by pair 1 in two variants.
       In the first, the quadrature stream is held after pair 0 until pair
       0's key frame has started. In the second, a dropped pair with a
       17-beat quadrature frame comes between, and the syndrome stream is
       held after pair 0 until pair 0's key frame has started, so the
       dropped pair's syndrome frame and pair 1's quadrature frame start
       after the hand-over. In both, a frame starts after the hand-over
       while the front pair slot is empty. FRAME_CYCLES read between the
       first two key frames must equal the bench's count from pair 0's
       first quadrature beat, and after the second key frame the count
       between the two last beats (interface, Registers).
   * - ``tlast_ready``
     - ``tlast``
     - A pair is dropped by a short frame on one stream, and the other
       stream then sends its frame of that pair, of one beat and of full
       length in turn, with the next pair's first beat offered from the
       ``tlast`` edge. That beat must transfer exactly three edges after
       the ``tlast``, on both streams, since ready is 0 for the two cycles
       after every ``tlast`` from ECO 4 on and the block has room for the
       frame (interface, Frame pairs).

In every test the sources also hold each frame start to the pairing rule.
A frame of pair ``n`` may start only once the other stream has started its
frame of pair ``n-1``, counted from the last core reset, and frames that
start at the same edge count as started together.

In a scratch copy with only the bench and ``design.json`` parts of the
patch, so with the RTL of ECO 3, every new test failed at its first case
and the seven runs without a new test passed:

.. list-table::
   :header-rows: 1

   * - Test
     - First failure without the RTL change
   * - ``one_beat_pairing``
     - quadrature ready high after frame 0 with the syndrome stream held
   * - ``one_beat_enable``
     - quadrature frame of pair 1 started while enable is 0, two edges
       after the one-beat frame
   * - ``one_beat_syndrome_memory``
     - quadrature frame of the pair after started before the syndrome
       frame of the dropped pair
   * - ``first_frame_cycles``
     - FRAME_CYCLES reads 253 with the quadrature stream paused, the bench
       counted 7,140
   * - ``tlast_ready``
     - the next quadrature frame's first beat two edges after a one-beat
       frame's ``tlast``, expected three

A test stops at its first failure, so the second variant of
``first_frame_cycles`` was also run alone on the RTL of ECO 3, in a scratch
copy that skips the first. It failed with FRAME_CYCLES at 250 where the
bench counted 7,140. Without the hold on the syndrome stream, the same
variant read 7,140 and passed, because the dropped pair's syndrome frame
and pair 1's quadrature frame then start while pair 0 still decodes slice
3, before the hand-over.

ECO 4 adds three design faults, each of which undoes one mend in the copy.
``eco4_quad_ready_stale`` and ``eco4_synd_ready_stale`` let an ingest unit
take ready from frame control again while the ``tlast`` beat is still in
its beat stage, and ``eco4_timer_restart_after_handover`` lets a frame
start restart the key output's timer after a pair has been handed over.
The base's four design faults and the four of ECO 1 and ECO 3 are moved
to the ECO 4 copy with the same change, and the seven faults of the own
checks are planted in ECO 4's build and copy, whose folders the fault
scripts take from ``FAULT_BUILD`` and ``FAULT_SRC``. In scratch bench runs the quadrature fault and the syndrome
fault each failed ``one_beat_pairing``, ``one_beat_enable``,
``one_beat_syndrome_memory`` and ``tlast_ready``. With the syndrome fault,
``one_beat_syndrome_memory`` failed on the key data, since the pair after
the dropped one came out with ``tuser`` 1 where its case has none. The
timer fault failed ``first_frame_cycles`` alone, with FRAME_CYCLES at 253.
In a scratch copy that skips the first variant, the timer fault also failed
the second, with FRAME_CYCLES at 250 where the bench counted 7,140.
In the record run of ECO 4, sign-off's ``faults`` check planted all 18
(eleven design faults and seven in the own checks), and each was caught
(run record ECO 4).

Frame pairing check
-------------------

``make eco4-pairing`` checks the pairing rules at the core side in SBY
(``formal/frame_pairing.sby``, smtbmc with z3, bounded model check). It
takes the quadrature and syndrome ingest units and frame control of the ECO
4 copy, joined as in the top level, on ``core_clk`` alone. Every other input
of frame control is free in every cycle, and so are ``tvalid`` and ``tlast``
of both streams. The stream data is 0, since no rule depends on it.
``core_rst_n`` is low in the first two cycles and high from then on. The
only assumptions are the ones that the interface description gives for the
SLICE registers (sections Registers and Enable): every layer count is 2 to
64, every iteration limit is at least 1, and the slice settings do not
change while CTRL.enable is 1. The last-beat flags of both beat counters are
cut and free in every cycle. This only widens what the streams can do, and
it is needed because a well-formed quadrature frame takes 256 beats, so that
with the real counters no pair could reach the decoder within the depth.
With the cut a well-formed frame can end after two beats.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Checked in every cycle after the reset
     - First failure on ECO 3's copy, alone
   * - ``pairing``
     - The numbers of frames started on the two streams since the reset
       differ by at most one. A frame starts at the transfer of its first
       beat, the first one after the reset or after a ``tlast`` (interface,
       Frame pairs).
     - step 8
   * - ``quad_enable``, ``synd_enable``
     - From the third ``core_clk`` edge on at which ``ctrl_enable`` is
       sampled 0, a frame starts on a stream only when the other stream has
       already started its frame of the same pair. That pair has a frame
       started and no key frame, so it is dropped. This is the rule that a
       stream takes only beats of frames of dropped pairs while enable is 0,
       at the ports, after the two edges at which a frame can still start
       (interface, Enable).
     - step 8, both
   * - ``syndrome_memory``
     - No syndrome beat is written while frame control holds the front
       pair's syndrome frame as complete, has not decoded its slice 3 and
       does not drop it at that edge (interface, Frame pairs). This also
       covers beats of frames of dropped pairs, so it is stricter than the
       rule.
     - step 29

The task ``reach`` of the same file must reach three covers, a frame start
on each stream while enable is 0 and a syndrome beat taken while the front
pair decodes slice 3. It reached them at steps 8, 8 and 27, which shows that
the cut and the assumptions leave these cases reachable. ``make
eco4-pairing`` runs both tasks in ``build/eco4/pairing`` and prints
``FORMAL PASS frame_pairing`` only when the check ends PASS and every cover
is reached.

The check found no violation within 32 steps on the ECO 4 copy, in 2 minutes
17 seconds (the reach task 6 seconds), and a scratch run to 36 steps found
none either, in 5 minutes 35 seconds. This is a bounded result. A scratch
run of k-induction at depth 10 was undecided, since its induction step
failed on ``synd_enable``, and no invariants were added to close it. Within
the bound this takes the other stream's beats in every order, so it also
covers a beat of the other stream in flight while an ingest unit loads
ready from frame control.

``make eco4-pairing-bad`` runs the same check on ECO 3's copy and must fail.
It fails at step 8 on ``synd_enable``. CTRL.enable is 1 at steps 3 and 4
and 0 from step 5 on. A one-beat quadrature frame transfers at step 5 and a
one-beat syndrome frame at step 6, so pair 0 is dropped while its syndrome
beat is still in the beat stage. Frame control owes the syndrome frame and
raises ``synd_start_allowed`` for it, ECO 3's syndrome unit loads ready
from that stale value one cycle after the ``tlast``, and the syndrome frame
of pair 1 starts at step 8 with the streams level. The third column of the
table comes from scratch runs on ECO 3's copy with one assertion at a time.
``syndrome_memory`` fails at step 29. Pair 0 of two-beat frames decodes
slice 3 when a one-beat quadrature frame drops pair 1. Pair 1's owed
syndrome frame of one beat is taken, and pair 2's syndrome frame starts two
edges after its ``tlast`` from the stale value, so its first beat is written
while pair 0 still decodes slice 3.
