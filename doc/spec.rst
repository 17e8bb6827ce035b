===========================
Concertina-CS specification
===========================

Concertina-CS is the cyclic spectrometer core of a pulsar-timing back end on
IHP SG13G2. It serves four channels of complex baseband samples. Every sample
is multiplied by the conjugates of itself and of the 31 samples before it, and
each of the 32 lag products is added into one of 128 phase bins that a pulsar
phase model selects. At the end of every sub-integration the tables are
streamed to the host, which forms the cyclic spectrum. The core clock is
88 MHz, and the design uses only the product's approved cells.

The design has two levels. The ``engine`` serves one channel. It is hardened
once and placed four times (``u_engine0`` to ``u_engine3``, all in R0 from one
abstract). The top level, ``spectrometer``, receives the sample link, writes
the samples into the engines, predicts the phase, runs the engines in
lockstep, streams the dumps and holds the registers. Ports and registers are
specified in the Concertina-CS interface document.

Cell counts, areas and wiring figures that are marked as estimates come from
the plan. Measured figures name the run that made them.


Function
========

This section defines the results bit for bit. The reference model and the
testbench implement exactly these rules.

Products
--------

A sample is x = I + jQ with 8-bit two's complement parts. Within a run, slot
t = 256 r + i of a channel carries that channel's sample x_t and phase p_t.
Here r is the rotation number since the run started, counting dropped
rotations, and i is the index within the block. For each lag k from 0 to 31
the engine forms x_t times the conjugate of x_(t-k)::

    re = I(t) I(t-k) + Q(t) Q(t-k)
    im = Q(t) I(t-k) - I(t) Q(t-k)

Both parts fit 17 bits signed. A product is zero when x_(t-k) is not valid,
which is the case before the first sample of the run and before the gap that a
dropped rotation leaves.

With the product shift s (register SHIFT) from 1 to 7, each part v becomes
(v + 2^(s-1)) >>> s, an arithmetic right shift with rounding. With s = 0 the
product is kept as it is.

Bins and groups
---------------

The bin of slot t in channel c is::

    bin(t) = ((p(t)[47:16] + OFFSET_c) mod 2^32) >> 25

Within one rotation, a maximal run of consecutive slots with the same bin
forms a group, so every rotation start and every bin change closes a group.
For each lag, the group's sums of re and of im are added once into
acc[set][bin][k], each with saturation to the range -2^31 to 2^31 - 1. An add
that clamps sets STATUS.SATURATED. The groups of one set are added in the
order in which they close.

Sets, swaps and dumps
---------------------

Each engine has two accumulator sets, A and B. The first sub-integration of a
run uses set A. A sub-integration that began at rotation r0 ends at the first
accepted rotation r with r >= r0 + SUBINT at whose start no dump is running.
At r the sets swap and a new sub-integration begins with r0 = r. A dump is
running from the swap that starts it until its last beat has been
transferred. Once every engine has written all products of the old set, the
dump streams that set out.

A dump has 32,768 beats of 32 bits. For engine e from 0 to 3, lag k from 0 to
31 and bin b from 0 to 127, nested in that order, it sends the real word and
then the imaginary word. ``dump_last`` marks the final beat. The dump writes
zero behind every word it reads, so the set starts its next use at zero.

Phase predictor
---------------

At run start the predictor loads p = PHASE (64 bits in turns, 48 of them
fractional), f = FREQ (80 fractional bits, turns per slot) and d = FDOT
(signed 32 bits, in units of 2^-80 turns per slot squared). The phase of slot
0 of rotation 0 is PHASE. After every slot::

    p <- (p + f[79:32]) mod 2^64
    f <- (f + sext(d)) mod 2^80

For each dropped rotation the predictor makes one jump in place of 256 steps,
with f unsigned, d signed and exact integer arithmetic::

    p <- (p + floor((256 f + 32640 d) / 2^32)) mod 2^64
    f <- (f + 256 d) mod 2^80

The engines receive p[47:16] of every slot. The jump adds the exact sum of the
256 frequencies (32,640 is the sum of 0 to 255) but truncates once instead of
256 times. After a drop, p is therefore 0 to 255 units of 2^-48 turns (at most
about 9e-13 turns) ahead of what 256 single steps would give, and the model
makes the same jump. A wrap of f within the 256 steps changes only the integer
turns of p. Because 256 f and 32,640 d = 2^15 d - 2^7 d are shifted terms, the
jump needs no multiplier.

The 80-bit frequency lets the derivative act. One unit of FDOT is 2^-80 turns
per slot squared, which is 2.5e-11 Hz/s at the slot rate of 5.5 MHz
(5.5e6^2 / 2^80). Its range of 2^31 units covers about plus or minus
0.054 Hz/s, which includes the derivatives of binary millisecond pulsars.


Runs
====

You start a run by writing 1 to CTRL.RUN while no run is active. The run
latches PHASE, FREQ, FDOT, OFFSET0 to OFFSET3, SHIFT and SUBINT at that write.
A dump in progress and a rotation still being issued finish first. Then the
start clear begins. It zeroes DROPS, SUBINTS, SLOTS and BUSY_CYCLES at once and
clears both sets, all pre-accumulators, both flush banks and the lag window in
every engine, which takes 2048 cycles. ACCEPTING is set when the clear has
ended. The first rotation whose first word (channel 0, index 0) reaches the
distributor after the clear becomes rotation 0. Accepted rotations alternate between the two halves of the
sample store, starting with half 0, and slot 0 of rotation 0 carries
``slot_gap``. Configuration written after the start write, during the wait
for a dump or a rotation as well, is stored and takes effect at the next run
start.

A run ends when you write 0 to CTRL.RUN, when the link is reset, or when
``link_frame`` arrives at an unexpected position. The last two set LINK_LOST.
The rotation being issued completes and no further rotation starts. A dump in
progress completes, and the partial sub-integration is not dumped. CTRL.RUN
reads 0 after every run end. Because the next start clears everything again,
no sum of an ended run can reach a later dump.


Top level
=========

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Domain
     - Function
   * - link receiver
     - clk_link
     - Registers ``link_valid``, ``link_frame`` and ``link_data`` at the pins,
       counts the sample within the rotation and aligns on ``link_frame``.
   * - sample FIFO
     - clk_link to clk_core
     - Asynchronous FIFO of 16 entries with Gray-coded pointers behind
       three-stage synchronizers. Each word carries the sample, its channel and
       index, and the rotation start mark.
   * - distributor
     - clk_core
     - Takes one FIFO word per cycle and writes it into its engine's sample
       store, or drops its rotation (see Drops). It never stalls the FIFO,
       because it reads a word in every cycle and clk_core must not be slower
       than clk_link.
   * - sequencer
     - clk_core
     - Starts rotation k in all four engines when all four blocks are
       complete, at the earliest in the cycle after the last slot of rotation
       k - 1. Let t be the later of that cycle and the cycle after the last
       block is complete. With no dropped rotation before it, rotation k
       starts at t. With d dropped rotations the predictor first makes d
       jumps of 7 cycles each, which may begin in the last slot of rotation
       k - 1, and rotation k starts at the latest at the later of t + 7d
       and 35 - 2S cycles after the last slot, and at the earliest 35 - 2S
       cycles after the last slot (3 at L = 2, see Flush scheme). It issues
       one slot every S cycles, counts rotations for the swap and drives
       ``slot_set``.
   * - phase predictor
     - clk_core
     - Steps the phase and frequency once per slot, spreading the 64-bit and
       80-bit adds over the S cycles of the slot, and makes the jump for each
       dropped rotation.
   * - slot and phase broadcast
     - clk_core
     - Carries the slot commands and p[47:16] to the engines through the same
       pipeline, so that every engine registers them exactly four cycles after
       the predictor register. The sample bus uses the same four-cycle
       pipeline.
   * - dump sequencer
     - clk_core
     - After a swap, waits until ``status_flushing`` of the old set is low in
       every engine, then reads the old set in dump order into a
       credit-counted output FIFO at the dump pins and marks the last beat.
   * - register port
     - clk_reg and clk_core
     - A front end on clk_reg takes the host's four-phase requests. The
       request crosses into clk_core, the register file there makes the
       access, and the acknowledge crosses back.

The engines run in lockstep, so one phase serves all four channels and one
rotation count decides every swap. The dispersion offsets make the bins differ
from engine to engine.


Engine
======

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - sample reader
     - Reads the slot's word from the sample store and selects its lane.
   * - Booth recoder
     - Recodes I and Q of the new sample into four radix-4 digits each, once
       per slot, for all lag units.
   * - lag window
     - A ring of 32 entries of 16 bits, each with a valid bit, holding the
       newest samples of the channel. It carries over between blocks.
   * - lag units (L = 2 copies)
     - Form the products from the recoded digits and the window entries.
   * - pre-accumulators (L = 2 copies)
     - Rings of S = 16 entries of real and imaginary sums (25 bits each) in
       flops, rotating with the lag order.
   * - phase binner
     - Adds ``cfg_offset`` to ``phase_frac`` and takes the top seven bits as
       the bin.
   * - flush controller
     - Transfers the pre-accumulators into flush bank 1 (25 bits) or bank 2
       (20 bits) and schedules their writes.
   * - accumulator ports (4 copies)
     - One at each macro's pin edge, with the address and data select for
       flush, dump and clear, the DOUT capture register and a saturating
       32-bit adder for each half of the word.
   * - dump reader
     - Reads one word of the idle set for the top and writes zero behind it.
   * - clear sequencer
     - Clears both sets after reset and on ``slot_clear``, 2048 cycles with
       all four macros in parallel.

Every engine input goes straight into a register at its pin, and every output
comes from a register. A slot passes the engine in these steps:

1. The sample reader reads word {``slot_half``, ``slot_index[7:1]``} of the
   store in the slot's first cycle and selects lane ``slot_index[0]``.
2. The Booth recoder recodes the sample. The sample enters the lag window,
   after all entries have been marked invalid if ``slot_gap`` is set.
3. In cycle c of the slot's S cycles, lag unit u forms the product of lag
   k = L c + u. Its partial products are compressed in carry-save form and
   registered, then added, then shifted with rounding.
4. The product is added into entry c of the unit's pre-accumulator ring.
5. Alongside, the phase binner computes the slot's bin and delays it to meet
   the slot's products. At slot 0 of every rotation and at every bin change
   the flush controller copies all 32 lag sums into a flush bank in one cycle,
   and the rings start again from zero.
6. The accumulator ports add the bank into the target set by
   read-modify-write.

The recoding follows the radix-4 scheme of "A Highly-Scaleable FIR Using the
Radix-4 Booth Algorithm", Section 2. Each digit selects 0, plus or minus 1 or
plus or minus 2 times the multiplicand, so an 8-bit factor needs four partial
products. As in that paper's Section 3, where the recoded input serves every
filter tap, the new sample is recoded once per slot and its digits serve every
lag unit. A lag unit therefore needs 16 partial products, eight for re and
eight for im.

Lag units and slot length
-------------------------

A slot lasts S = ceil(32 / L) cycles, where L is the number of lag units
(``cs_pkg::LAG_UNITS``). In each slot the window turns by L places per cycle,
so lag unit u sees lag L c + u in cycle c, and between slots the window
advances by one sample. L was set after the first synthesis to the value whose
engine cell count lies nearest 17,000. Synthesis before scan counted 25,288
engine cells at L = 2, 28,059 at L = 3 and 29,672 at L = 4
(``make synth-engine-sizing``, run record "Engine size by lag units"), so the
design has L = 2. A slot then lasts 16 cycles, and each channel runs at
88 MHz / 16 = 5.5 Msps. The low byte of the ID register reports L. Every
figure in this document that depends on L is given for L = 2.

The engine can also be built with 3 or 4 lag units (``CS_LAG_UNITS``), and the
testbench's short runs use these builds (``make lag-units``) to show that the
results do not depend on L. The rules of this document then apply with their
own S. Bins must last at least 4 slots at L = 3 and 5 slots at L = 4 (Flush
scheme), and bank 2 holds groups of up to 6 and 8 slots, whose sums of up to
2^18 set its width of 20 bits.

.. list-table::
   :header-rows: 1

   * - L
     - S (cycles)
     - lag positions
     - channel rate
   * - 2 (the design)
     - 16
     - 32
     - 5.5 Msps
   * - 3 (short runs)
     - 11
     - 33, position 32 masked
     - 8.0 Msps
   * - 4 (short runs)
     - 8
     - 32
     - 11.0 Msps


Memories
========

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Per engine
     - Total
   * - accumulator sets A and B
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 784.48 x 626.70
     - 4
     - 16
   * - sample store
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 1
     - 4

Every macro sits behind a wrapper that ties off its BIST port and ties A_DLY
and B_DLY to 1.

Sample store
------------

The store holds two blocks of 256 samples, one in each half. Sample i of the
block in half h is in word {h, i[7:1]}, lane i[0] (lane 0 is bits 15:0). Port A
writes one lane and port B reads the whole word. The macro has no conflict
handling, so the two ports must never address one word in the same cycle, and
an RTL assertion checks this in every simulation.

At 22 Msps the link delivers a rotation of 1024 samples in 4096 cycles, as long
as the engines take to issue a block of 256 slots of 16 cycles. A half that is
released only after its whole block has been read would leave no slack, so the
store is released word by word. Word w of a half may be written only when the
half holds no pending block and, if the block in it is being read, the
sequencer's current slot index s >= 2w + 2, so that both samples of the word
have been read. The rule is applied at the sequencer. Because the sample bus
and the slot broadcast share the same four-cycle pipeline, a write of word w
reaches the engine no earlier than slot 2w + 2, a whole slot after the word was
last read, and the reader is then at a different word.

The engine reads word w of its block for the last time in slot 2w + 1,
32w + 16 cycles after the block starts. The block two rotations later reuses
the half. Its rotation starts on the link 4096 - d cycles after the block
starts, where d is the time from the end of a rotation on the link to its
start in the engines (about 20 cycles, estimate), and the link brings a
sample every 4 cycles. Channel c therefore writes word w about
4080 + 1024c - 24w - d cycles after the reader has read it. The closest
approach, at c = 0 and w = 127, is about 1,000 cycles. That is the margin
against link jitter.

Accumulators
------------

Set A is macros 0 (lags 0 to 15) and 1 (lags 16 to 31), and set B is macros 2
and 3. The word at address {bin[6:0], lag[3:0]} is {imaginary[31:0],
real[31:0]}. The real half's DOUT pins lie on the left of the pin edge and the
imaginary half's on the right, so each half has its own capture register and
adder.

The macro's clock-to-DOUT is 9.0 ns at the slow corner. DOUT therefore goes
straight into a capture register within a few tens of microns of the pins,
with no logic in front of it. That path keeps about 1.2 ns at 88 MHz after
uncertainty and derate (estimate). The macros' input hold times reach about
1 ns, so their clock pins are reached somewhat ahead of their port registers,
which helps both the read path and the input hold.


Flush scheme
============

The pre-accumulators sum a group in flops and hand it to the accumulators
once, so a macro sees one read-modify-write per lag and group instead of one
per product.

The flush controller transfers the pre-accumulators at slot 0 of every
rotation and at every bin change. A swap always falls on a rotation start, so
it needs no transfer of its own, and a group never spans more than 256 slots.
A product is at most 2^15 in magnitude (re reaches 32,768 at -128-128j, and im
at most 32,640). A group's sums are therefore at most 256 x 2^15 = 2^23 in
magnitude and fit the 25-bit signed pre-accumulators even at shift 0 with
full-scale input, so no overflow check is needed.

A transfer copies all 32 lag sums into a free flush bank in one cycle, together
with the group's target set and bin. Bank 1 is used when both banks are free. A
flush writes lags 0 to 15 into one macro of the target set and lags 16 to 31
into the other in parallel. Each macro port makes 16 reads and 16 writes on its
single port, and with the read latency and the capture a flush takes F = 34
cycles, which is 2.1 slots. The first read waits up to one cycle for the
controller's issue cycle, so a bank whose flush starts at once takes its next
transfer at most 35 cycles after its own. Flushes to different sets run in
parallel. Flushes to one set are written in the order of their transfers,
because a rotation-start transfer and a bin change just after it can target the
same bin, and the second read-modify-write must see the result of the first.
The same order makes the saturating sums equal to the model's.
``status_flushing`` for a set stays high until every product of that set has
been written.

Two banks suffice for bins of 3 slots or more. Bin changes are then at least
3S = 48 cycles apart, more than F, and rotation starts are 256 slots apart.
In the worst case a rotation start falls one slot before or after a bin
change and both flushes go to one set. The two banks are then busy for up to
2F = 68 cycles. The next bin change comes at least 48 cycles after the
previous one, when the first flush has ended, so it finds a bank free. From
then on transfers come at least 48 cycles apart and each takes 34, so the
backlog shrinks with every transfer. For bins of B slots the condition is
B S >= 35. Bins of 2 slots (32 cycles) fail it, and a longer flush would still
be safe up to 48 cycles.

This bound holds while the phase runs on from slot to slot. A jump for a
dropped rotation moves the bin edges, so the first bin change of the next
rotation can come one slot after its start, while the last one of the
previous rotation came as late as its slot 255. Started in the cycle after
that slot, the rotation would bring three transfers within 2S = 32 cycles,
and the third would find both banks busy. The sequencer therefore starts a
rotation that follows a jump 35 - 2S cycles after the previous rotation's last
slot (3 cycles at L = 2, 13 at L = 3 and 19 at L = 4). The two bin changes
are then at least 35 cycles apart, and the third transfer finds the bank of
the first one free.

Bank 2 is narrower than bank 1. A transfer goes to bank 2 only while bank 1
is busy. At most one flush is ahead of any transfer, so bank 1 is free at most
2F = 68 cycles after its own transfer. The group that bank 2 takes began at
the latest earlier transfer, which is no earlier than bank 1's, so it spans
less than 68 cycles, which is at most 4 slots. Its sums are at most
4 x 2^15 = 2^17 in magnitude, which needs 19 bits signed. Bank 2 has 20 bits,
which the builds with 3 and 4 lag units need (Lag units and slot length).


Saturation and product shift
============================

Each bin receives about 5.5e6 / 128 = 42,970 products a second for every lag,
with the phase spread evenly over the bins. At an input rms r per component,
the lag-0 real product I^2 + Q^2 is 2r^2 on average, and the shift s divides
it by 2^s. The 32-bit real part of lag 0 therefore saturates after
about 2^31 x 2^s / (2r^2 x 42,970) seconds. By the Cauchy-Schwarz inequality
no other lag and no imaginary part grows faster on average, so lag 0 sets the limit.

.. list-table:: Longest sub-integration in seconds before lag 0 saturates (L = 2)
   :header-rows: 1

   * - Shift
     - rms 16
     - rms 32
     - rms 64
   * - 0
     - 97.6
     - 24.4
     - 6.1
   * - 1
     - 195
     - 48.8
     - 12.2
   * - 2
     - 390
     - 97.6
     - 24.4
   * - 3
     - 781
     - 195
     - 48.8
   * - 4
     - 1562
     - 390
     - 97.6
   * - 5
     - 3124
     - 781
     - 195
   * - 6
     - 6247
     - 1562
     - 390
   * - 7
     - 12,494
     - 3124
     - 781

You choose the smallest shift whose time exceeds the sub-integration with room
for the pulsar's own power. SUBINT holds at most 2^24 rotations of 46.5 us,
which is 781 s, so entries beyond 781 s only say that the accumulators cannot
saturate. The table assumes Gaussian input without clipping. At rms 64
about 5% of the samples clip at the 8-bit limit, which lowers the power and
lengthens the times.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Setup uncertainty (func, shift)
     - Logic
   * - clk_core
     - 11.363 ns (88.0 MHz)
     - 40 ns
     - 0.341 ns, 1.2 ns
     - engines, distributor, sequencer, predictor, dump, register file
   * - clk_link
     - 20 ns
     - 40 ns
     - 0.6 ns, 1.2 ns
     - link receiver, write side of the sample FIFO
   * - clk_reg
     - 50 ns
     - 40 ns
     - 1.5 ns, 1.2 ns
     - register port front end

The hold uncertainty is 0.05 ns for every clock in both modes. The three
clocks are mutually asynchronous, and the SDC clock names equal the port
names. The ``func`` mode has scan_mode = 0 and scan_enable = 0, and the
``shift`` mode has both at 1. In shift mode the tester drives all three clock
ports at 25 MHz, because the approved cells include nothing that could mux a
clock. Setup is judged at the slow corner (1.08 V, 125 C) and hold at the slow
and fast corners. Clock nets carry only buffers and inverters of drive 2 and
up besides the clock gates. Hold is fixed with buffers, since the approved
list has no delay cells, and the hold buffers stay under 10% of each level's
cell area.

The clocks meet only at these crossings:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Crossing
     - Direction
     - Method
   * - samples
     - clk_link to clk_core
     - Sample FIFO with Gray pointers and three-stage pointer synchronizers.
   * - reset of the other side
     - clk_link and clk_core, both ways
     - Two-flop synchronizer, acting synchronously on the FIFO side.
   * - register request
     - clk_reg to clk_core
     - Two-flop synchronizer. The payload flops are quasi-static while the
       request is forwarded.
   * - register acknowledge
     - clk_core to clk_reg
     - Two-flop synchronizer.

The register front end forwards a request to the core only while it waits for
an acknowledge, and takes a new request only after it has seen the core's
acknowledge fall. The handshake therefore returns to idle after a reset of
either side, and every acknowledge belongs to the request it answers.

Every flop is a scan flop (sg13g2_sdfrbpq), and every clock gate is
sg13g2_slgcp_1 with its test enable on scan_enable. The approved list has no
latch, so there are no lockup latches, and no chain crosses a clock domain.
Each engine has 8 chains. The top has four chains of its own on clk_core, one
on clk_link and one on clk_reg. With scan_mode high the reset synchronizers
are bypassed, so that the tester holds every flop out of reset.


Resets
======

Each domain has its own active-low reset. It is asserted asynchronously and
released through a two-flop synchronizer in its own domain (bypassed in scan).
A domain's logic is reset only by its own reset. Where another domain's reset
matters, it arrives as data through a two-flop synchronizer and acts
synchronously, so a reset never changes a signal that a running domain
samples.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Own domain
     - Other domains
   * - rst_core_n
     - Registers return to their reset values and any run ends. The sequencer,
       predictor, distributor and dump sequencer stop, and a dump in progress
       is cut without ``dump_last``. Each engine is reset and then clears both
       sets (2048 cycles), and STATUS.READY stays low until all four have
       finished.
     - The link side of the FIFO is cleared and blocked while it sees the
       reset, and the receiver waits for the next ``link_frame``. A register
       request is held and made after the reset.
   * - rst_link_n
     - The receiver and the write side of the FIFO are cleared.
     - The read side of the FIFO is cleared and blocked while it sees the
       reset. An active run ends and sets LINK_LOST.
   * - rst_reg_n
     - The front end drops its request and lowers ``reg_ack``. The payload
       flops have no reset and keep their value.
     - The core sees the request fall, makes an access it had already taken
       with the unchanged payload, and returns to idle.

The minimum length of every reset is 200 ns with all three clocks running,
which is four cycles of clk_reg. The longest chain that a reset must clear in
another domain is the far side of the sample FIFO, which sees the reset
through two flops and clears one cycle later, three cycles of the receiving
clock (60 ns on clk_link). A core that sees a register request fall returns
to idle within three clk_core cycles. 200 ns covers each of these with a wide
margin, and every clock samples the reset on at least four edges.


Special cases
=============

Drops
-----

If a sample's word is not free, its rotation is dropped in all four engines.
The distributor discards the rest of the rotation, DROPS counts it, and the
next accepted rotation reuses the half. That rotation's slot 0 carries
``slot_gap``, so no lag reaches back across the gap, and before it the
predictor makes one jump for every dropped rotation. The rotation number r
counts dropped rotations, so a sub-integration spans SUBINT rotations of link
time.

The link's average rate must not exceed 4 x 88 MHz / S, which is 22 Msps, four
channels of 5.5 Msps. At 50 MHz that is a sample in 44% of the link cycles. A
slower link never drops a rotation, because the engines simply wait. A faster
one gains on the reader and loses whole rotations in the way just described,
so the samples of a dropped rotation are lost but no later phase is wrong. At
100 ppm fast the link gains 0.41 cycles per rotation of 4096 cycles, uses up
the 1,000-cycle margin after about 2,400 rotations (0.11 s) and then loses one
rotation in 10,000. The sample clock must therefore be locked to clk_core.

Short bins
----------

Bins must last at least 3 slots. FREQ, read as a signed 80-bit number, must
therefore not exceed 2^80 / 384 in magnitude, a pulse period of at least 384
slots (70 us). With shorter bins, three transfers can
fall within one flush time. A transfer that finds both banks
busy pulses ``status_overrun``, which sets STATUS.OVERRUN, and the sums of the
run are then undefined.

Swap during a dump
------------------

A dump takes 32,768 cycles (372 us) when ``dump_ready`` stays high. That is 8
rotations of 4096 cycles, and the dump starts only after the swap's flushes, so
SUBINT of 9 or more never delays a swap. A swap that falls due while a dump is
running would switch to the set being dumped before it is zero, so it is
postponed to the first accepted rotation start after the dump's last beat, and
SWAP_LATE is set. The current sub-integration then runs longer, and
DUMP_ROTATIONS gives its length.

Link loss
---------

A ``link_frame`` at an unexpected position means that the link lost samples
that the block cannot count, so the phase of every later sample would be
wrong. The receiver aligns on the frame in any case. If a run is active it
ends, and LINK_LOST is set. A link reset during a run does the same, because a
valid-only link cannot tell how many samples went by.


Floorplan
=========

Engine
------

The engine is 1847.52 um wide and 1757.70 um tall (die 3.247 mm2). The four
accumulator macros sit flush in its corners, which leaves no unusable sliver
beside them, with their pin edges facing a horizontal middle channel. Set A is
the top pair in R0 and set B the bottom pair in MX, so each set's two macros
share one row of accumulator ports along the channel. The sample store sits in
the middle of the channel in R0, with its pin edge facing south, and the lag
window, lag units and pre-accumulators fill the channel around it. A vertical
spine between the macro columns joins the channel to the south edge, which
holds the clock, reset, scan input and output, sample, slot, phase and cfg
pins, and to the north edge, which holds the dump and status pins. The macros
block Metal1 to Metal4, so only horizontal Metal5 crosses them.

Utilization is placed standard-cell area with scan, before the clock tree,
over core area less macro area, and the outline follows from 52% at RTL
freeze. The floorplan stage derives it from the synthesized netlist:

- The synthesized cells with every flop counted as its scan twin take
  597,509 um2. The first placement with shared tie cells grew that by a factor
  of 1.006 (601,298 um2), so the free area is 597,509 x 1.006 / 0.52, and the
  core is that and the 2.063 mm2 of macros, 3.22 mm2.
- The core's width less its height is fixed by the top's strip, so that four
  engines, the top's west end, bands and channels give a 4:1 die (see Top). The
  core is then 1840.80 um wide and 1750.14 um tall, inside margins of 3.36 um
  and 3.78 um (whole sites and rows).
- The width leaves a spine of 271.84 um between the macro columns, and the
  height a channel of 496.74 um between the pin edges, from which keep-outs of
  11.34 um along each pin edge are taken.

At freeze the placed cells fill 51.89% of the core less its macros
(601,298 of 1,158,865 um2).

Top
---

The top is a strip 8217.12 um wide and 2056.32 um tall (4.00:1, die 16.90
mm2) between the link receiver to the south and the host readout to the north.
The west end, 700 um wide, holds the clock and reset entry, the register port,
the predictor, the sequencer and the dump sequencer. The engines follow from
west to east with channels of 40 um, which carry no signals. A south band of
180 um carries the sample bus and the slot and phase broadcast with their
pipeline stages to the engines' south pins. A north band of 110 um carries the
dump reads east and the 64-bit dump data west. The link pins lie on the south
edge next to the west end, with the receiver and FIFO beside them. The dump
pins lie on the north edge next to the west end, with the output FIFO beside
them. Clocks, resets, the register port and scan enter on the west edge.

- The height is the engine's 1757.70 um and the two bands, rounded up to whole
  rows (2048.76 um of core), with margins.
- The width is the west end, four engines and three channels (8210.40 um of
  core), with margins.
- Just east of the west end, the south band carries the sample bus with its
  four write strobes (29 signals), the slot commands (13), the phase and its
  strobe (33), four offsets and the shift (131), scan (34) and reset, and the
  pipeline stages' own wiring. The top can route over the engines only on
  TopMetal1, so these run in the band. The plan's band of 90 um and west end
  of 450 um overflowed in the first global route of the strip (about 505 nets
  east of the west end), so the band is 180 um and the west end 700 um. The
  north band carries about 135 signals.
- Engine 3's south pins lie about 6.7 mm from the predictor. Every engine's
  branch of the broadcast has three pipeline stages spaced along it, so no
  segment is longer than about 2 mm and every engine registers the slot four
  cycles after the predictor register (estimate, checked by the top's timing).


Power
=====

The engine's grid uses Metal1 rails along the rows, horizontal Metal5 straps
that cross the macros and join their Metal4 supply pins (VDD!, VDDARRAY! and
VSS!), and vertical TopMetal1 straps, which are the engine's supply pins. The
top adds horizontal TopMetal2 straps joined to the engines' TopMetal1 straps,
and a Metal5 and TopMetal1 grid over its own logic. Signals route on Metal1 to
Metal5 in the engine and on Metal1 to TopMetal1 in the top.

The static drop of 3% is shared between the levels, since their drops add.
The engine gets 2.0%, from its TopMetal1 pins to its cells and macros, and the
top 1.0%, from its TopMetal2 pins to the engines' pins and its own cells. The
engine gets the larger share because its current passes through Metal5 and
Metal1, which are far more resistive than the top's TopMetal2 straps.


Sizes and budgets
=================

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - cells (estimate)
     - engine 17,000, top's own logic 11,000, 79,000 in all
   * - engine cells synthesized before scan
     - 25,288 at L = 2 (``make synth-engine-sizing``)
   * - slot and channel rate
     - 16 cycles, 5.5 Msps a channel
   * - macro area per engine
     - 2.063 mm2
   * - engine outline at RTL freeze
     - 1847.52 um x 1757.70 um, 51.89% utilization
   * - top outline at RTL freeze
     - 8217.12 um x 2056.32 um, 4.00:1
   * - link load
     - 22 Msps of 50 MHz, 44% of link cycles carry a sample
   * - sample store margin (estimate)
     - about 1,000 cycles between writer and reader
   * - flush time
     - 34 cycles, 2.1 slots
   * - DOUT capture slack (estimate)
     - about 1.2 ns at the slow corner
   * - static drop
     - engine 2.0%, top 1.0%
   * - hold buffers
     - under 10% of each level's cell area
