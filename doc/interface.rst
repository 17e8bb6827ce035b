=======================
Concertina-CS interface
=======================

This document gives what you see at the ports and registers of
``spectrometer`` and at the ports of the hardened ``engine``. The function
behind them, with the results bit for bit, is defined in the Concertina-CS
specification.


Top ports
=========

All inputs are registered at the pins in their own clock domain, and all
outputs come straight from flops.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - core clock, 88 MHz
   * - clk_link
     - in
     - 1
     -
     - link clock, 50 MHz
   * - clk_reg
     - in
     - 1
     -
     - register port clock, 20 MHz
   * - rst_core_n, rst_link_n, rst_reg_n
     - in
     - 1 each
     - async
     - active-low resets of the three domains, asserted asynchronously
   * - link_valid
     - in
     - 1
     - clk_link
     - a sample is on ``link_data``
   * - link_frame
     - in
     - 1
     - clk_link
     - with ``link_valid``, this sample is channel 0, index 0 of a rotation
   * - link_data
     - in
     - 16
     - clk_link
     - sample, I in bits 15:8 and Q in bits 7:0, two's complement
   * - dump_valid
     - out
     - 1
     - clk_core
     - a beat is on ``dump_data``
   * - dump_last
     - out
     - 1
     - clk_core
     - this beat is the last of a dump
   * - dump_data
     - out
     - 32
     - clk_core
     - beat
   * - dump_ready
     - in
     - 1
     - clk_core
     - the host takes the beat
   * - reg_req
     - in
     - 1
     - clk_reg
     - four-phase request
   * - reg_we
     - in
     - 1
     - clk_reg
     - the request is a write
   * - reg_addr
     - in
     - 8
     - clk_reg
     - word address
   * - reg_wdata
     - in
     - 32
     - clk_reg
     - write data
   * - reg_ack
     - out
     - 1
     - clk_reg
     - acknowledge
   * - reg_rdata
     - out
     - 32
     - clk_reg
     - read data, valid while ``reg_ack`` is high after a read
   * - scan_enable, scan_mode
     - in
     - 1 each
     - static
     - test controls, both 0 in the ``func`` mode and both 1 in ``shift``
   * - scan_in, scan_out
     - in, out
     - 38 each
     - shift
     - chains. Bit 8e + j is chain j of engine e (j = 0 to 7), bits 32 to 35
       are the top's clk_core chains, bit 36 its clk_link chain and bit 37 its
       clk_reg chain.

``scan_out`` is tied to 0 in the RTL, and the flow stitches the chains.


Link
====

The link samples ``link_valid``, ``link_frame`` and ``link_data`` at every
rising edge of clk_link. A sample is taken when ``link_valid`` is high, and
``link_frame`` counts only then. ``link_valid`` may be high in every cycle.

A rotation is 1024 samples. Sample n of a rotation belongs to channel n[9:8]
at index n[7:0], so the link sends channel 0's 256 samples, then those of
channels 1, 2 and 3. Channel c is served by engine c. The sender marks the
first sample of every rotation with ``link_frame``. Only a frame at another
position is detected as an error. A rotation start without a frame is not
checked.

After any reset the receiver discards samples until the next ``link_frame``
and then counts from it. Once it is aligned, a ``link_frame`` at any other
count than channel 0, index 0 aligns the receiver on that sample again. If a
run is active, the run ends and LINK_LOST is set. The average rate must stay within the specification's limit (Drops), and
a rotation that cannot be stored in time is dropped, not corrupted.


Dump port
=========

A beat is transferred at a rising edge of clk_core at which ``dump_valid`` and
``dump_ready`` are both high.

- Once ``dump_valid`` is high, it stays high, and ``dump_data`` and
  ``dump_last`` stay unchanged, until the beat is transferred. Only a core
  reset lowers it earlier.
- ``dump_ready`` may change in any cycle and may be high without
  ``dump_valid``.
- The block may leave ``dump_valid`` low between beats. While ``dump_ready``
  stays high it delivers one beat per cycle after the first, except for two
  idle cycles where the dump passes from one engine to the next.
- A dump is 32,768 beats in the order that the specification gives (Sets,
  swaps and dumps). ``dump_last`` is high on the last beat only.
- Each beat is a 32-bit two's complement accumulator word.

The host can stall the port for as long as it likes. A stall delays the next
swap (SWAP_LATE) and never loses data.


Register port
=============

The host drives the register port from clk_reg and makes one access at a time
in four phases:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Phase
     - Host
     - Block
   * - 1
     - Sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``
       in the same cycle or later. Holds all of them until ``reg_ack`` rises.
     - Takes the request, makes the access in the core and raises ``reg_ack``.
       After a read, ``reg_rdata`` holds the value while ``reg_ack`` is high.
   * - 2
     - Lowers ``reg_req`` after it has seen ``reg_ack`` high.
     - Keeps ``reg_ack`` high until it sees ``reg_req`` low.
   * - 3
     -
     - Lowers ``reg_ack``.
   * - 4
     - Raises ``reg_req`` for the next access only after it has seen
       ``reg_ack`` low.
     -

``reg_ack`` rises only after the access of the current request has been made,
and it never falls while ``reg_req`` is high, except in a reset of the
register side. Every access is made exactly once unless a reset meets it (see
Requests that meet). After a write, ``reg_rdata`` has no defined value.


Registers
=========

Registers are 32 bits wide at word addresses. Bits that the table does not
name read 0 and ignore writes, and so do addresses that it does not list.

.. list-table::
   :header-rows: 1
   :widths: 10 18 9 10 53

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - R
     - 0x4353_0102
     - identification. The low byte is the number of lag units, 2 (3 or 4 in
       the testbench's short-run builds).
   * - 0x01
     - CTRL
     - RW
     - 0
     - Bit 0 RUN. Write 1 to start a run and 0 to stop it. It reads back the
       last value written and is cleared by a core reset and by every run end.
   * - 0x02
     - STATUS
     - R, W1C
     - 0
     - state and sticky flags, in the next table
   * - 0x03
     - SUBINT
     - RW
     - 1
     - rotations per sub-integration in bits 23:0, where 0 acts as 1
   * - 0x04
     - SHIFT
     - RW
     - 0
     - product shift in bits 2:0
   * - 0x05
     - PHASE_LO
     - RW
     - 0
     - phase bits 31:0, in units of 2^-48 turns
   * - 0x06
     - PHASE_HI
     - RW
     - 0
     - phase bits 63:32
   * - 0x07
     - FREQ_0
     - RW
     - 0
     - frequency bits 31:0, in units of 2^-80 turns per slot
   * - 0x08
     - FREQ_1
     - RW
     - 0
     - frequency bits 63:32
   * - 0x09
     - FREQ_2
     - RW
     - 0
     - frequency bits 79:64 in bits 15:0
   * - 0x0A
     - FDOT
     - RW
     - 0
     - frequency derivative, signed, in units of 2^-80 turns per slot squared
   * - 0x0B to 0x0E
     - OFFSET0 to OFFSET3
     - RW
     - 0
     - dispersion offset of channel 0 to 3, in units of 2^-32 turns
   * - 0x0F
     - DROPS
     - R
     - 0
     - rotations dropped since the run started
   * - 0x10
     - SUBINTS
     - R
     - 0
     - swaps since the run started
   * - 0x11
     - DUMP_ROTATIONS
     - R
     - 0
     - accepted rotations in the sub-integration last swapped out, which is
       the one being dumped
   * - 0x12
     - DUMP_GAPS
     - R
     - 0
     - of those, the rotations whose slot 0 had ``slot_gap`` set. Lag k of
       such a rotation has 256 - k products.
   * - 0x13
     - SLOTS
     - R
     - 0
     - slots issued since the run started
   * - 0x14
     - BUSY_CYCLES
     - R
     - 0
     - clk_core cycles since the run started in which a rotation was in
       progress. The channel rate is SLOTS / (BUSY_CYCLES x 11.363 ns), which
       is 5.5 Msps because a slot lasts exactly 16 cycles within a rotation.

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 16 12 64

   * - Bit
     - Name
     - Kind
     - Set while or when
   * - 0
     - READY
     - state
     - No run is active, no rotation is being issued, no dump is running, and
       no engine is clearing its sets, after a reset or for a run start.
   * - 1
     - RUNNING
     - state
     - A run is active, from the write that starts it to its end.
   * - 2
     - ACCEPTING
     - state
     - The start clear of the active run has finished and rotations are
       accepted.
   * - 3
     - DUMPING
     - state
     - A dump is running, from the swap that starts it until its last beat has
       been transferred.
   * - 8
     - LINK_LOST
     - sticky
     - A link reset or a misplaced ``link_frame`` ended a run.
   * - 9
     - SATURATED
     - sticky
     - An accumulator add clamped.
   * - 10
     - OVERRUN
     - sticky
     - A transfer found both flush banks busy.
   * - 11
     - SWAP_LATE
     - sticky
     - A swap waited for a dump.

Writing 1 to a sticky bit clears it, and writing 0 leaves it. Writes to the
state bits are ignored. The sticky bits and DUMP_ROTATIONS and DUMP_GAPS keep
their values across a run start. The counters wrap at 2^32 and are sampled at
the cycle of the access, so two counters read one after the other come from
different cycles.


Requests that meet
==================

Where two requests meet on one address or resource, the outcome is as
follows. Where the table says that the order is free, verification must
accept either order.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A configuration register (SUBINT, SHIFT, PHASE, FREQ, FDOT, OFFSET) is
       written while a run is active.
     - The new value is stored and reads back at once. The run keeps the
       values latched at its start, and the new value takes effect at the next
       run start.
   * - CTRL.RUN is written 1 while a run is active, or 0 while none is.
     - The value is stored and reads back, with no other effect.
   * - CTRL.RUN is written 1 while a dump is running or while the last
       rotation of an ended run is still being issued.
     - RUNNING is set at once. The start clear begins when the dump's last
       beat has been transferred and the rotation's products have been
       written. ACCEPTING follows the clear.
   * - CTRL.RUN is written 0 after a start that is still waiting for a dump
       or for the last rotation of the previous run.
     - The run ends without a start clear, and the counters keep their
       values.
   * - CTRL.RUN is written 1 after a core reset, before READY has risen.
     - RUNNING is set at once and the start clear begins at once. An engine
       that is still in its clear after reset starts that clear again, so
       ACCEPTING rises when the last engine has finished.
   * - CTRL.RUN is written 0 during the start clear.
     - The run ends. The clear completes, and no rotation is accepted.
   * - A link reset or a misplaced ``link_frame`` comes during the start clear.
     - The run ends with LINK_LOST, as in any other part of a run.
   * - A sticky STATUS bit is written 1 in the cycle in which its event sets
       it.
     - The bit stays set.
   * - Several engines report saturation or overrun in one cycle.
     - The sticky bit is set once.
   * - A swap falls due while a dump is running.
     - The swap is postponed to the first accepted rotation start after the
       dump's last beat, and SWAP_LATE is set.
   * - A run ends, for any reason, while a dump is running.
     - The dump completes.
   * - The distributor's write port and the engine's read port of the sample
       store.
     - They never address one word in the same cycle, because the writer stays
       at least one word behind the reader. A rotation whose next word is not
       free is dropped in all four engines and counted in DROPS. The order of
       accesses to different words is free.
   * - A transfer comes while flush bank 1 is busy.
     - It goes to bank 2. Flushes to different sets run in parallel in any
       order. Flushes to one set are written in the order of their transfers.
   * - A transfer comes while both flush banks are busy (only with bins
       shorter than 3 slots).
     - OVERRUN is set, and the affected sums are undefined.
   * - The dump and the flushes of the set that it reads.
     - They never meet. The dump of a set starts only when ``status_flushing``
       of that set is low in every engine.
   * - A register request comes while the core is in reset.
     - It is held and made once the core reset has ended. ``reg_ack`` stays
       low until then.
   * - A core reset starts during a register access.
     - The handshake completes. If the core made the access before the reset,
       ``reg_ack`` may rise during the reset, and the reset then clears a
       written value. Otherwise the access is made after the reset. Which of
       the two happens near the start of the reset is free, and an access that
       has been acknowledged is never made again.
   * - A reset of the register side starts during an access.
     - The request is dropped and ``reg_ack`` falls. An access that the core
       had already taken is made whole with the payload that the host
       presented. Whether an access near the start of the reset is made is
       free.
   * - A request is raised in the first cycle after a reset ends, or held high
       across its end.
     - It is taken as a new request once the logic behind the port is out of
       reset and made once.
   * - Link samples arrive while the link or the core logic is in reset.
     - They are ignored. The receiver takes samples again from the next
       ``link_frame``. No run survives either reset, so which sample is the
       first one taken has no effect on results.
   * - ``dump_ready`` during a core reset.
     - It is ignored. ``dump_valid`` is low during the reset and stays low
       until a dump of a new run. A dump cut by the reset ends without
       ``dump_last``.

A core reset returns every register to its reset value, and the engines clear
their sets before READY rises. The host must write the configuration again
after it.


Port timing
===========

Every input is driven by sg13g2_buf_4, and every output carries 20 fF, which
stands for a neighbouring block's input and about 100 um of wire. Budgets
count from the mean clock arrival at the port registers, because the chip
balances its clocks at the block boundary. The minimum input and output delay
is 0 ns for hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Left inside the block
   * - link_valid, link_frame, link_data
     - clk_link, 20 ns
     - 8 ns
     -
     - 11.4 ns
   * - dump_valid, dump_last, dump_data, dump_ready
     - clk_core, 11.363 ns
     - 5.1 ns
     - 5.1 ns
     - 5.92 ns each way
   * - reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata
     - clk_reg, 50 ns
     - 25 ns
     - 25 ns
     - 23.5 ns each way
   * - every port in the ``shift`` mode
     - its own clock, 40 ns
     - 16 ns
     - 16 ns
     - 22.8 ns each way

The time left inside is the period less the outside delay and the setup
uncertainty. In the ``func`` mode scan_enable and scan_mode are held at 0. The
resets are asynchronous and meet only the synchronizers.


Engine ports
============

All engine ports are synchronous to clk_core unless the table says otherwise.
The engine registers every input at its pin and drives every output from a
flop.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk_core
     - in
     - 1
     - clock
   * - rst_core_n
     - in
     - 1
     - asynchronous reset, released by the engine's own synchronizer
   * - scan_enable, scan_mode
     - in
     - 1 each
     - test controls
   * - scan_in, scan_out
     - in, out
     - 8 each
     - chains, ``scan_out`` tied to 0 in the RTL
   * - sample_write
     - in
     - 1
     - write one sample into the store
   * - sample_addr
     - in
     - 8
     - word {half, index[7:1]}
   * - sample_lane
     - in
     - 1
     - index[0], where lane 0 is bits 15:0 and lane 1 bits 31:16
   * - sample_data
     - in
     - 16
     - sample {I, Q}
   * - slot_start
     - in
     - 1
     - strobe in the first cycle of a slot
   * - slot_index
     - in
     - 8
     - sample index within the block
   * - slot_half
     - in
     - 1
     - store half that holds the block
   * - slot_gap
     - in
     - 1
     - this sample follows a gap (run start or dropped rotation), so every
       lag window entry is invalid before it enters
   * - slot_set
     - in
     - 1
     - accumulator set of this slot's products, 0 for A and 1 for B
   * - slot_clear
     - in
     - 1
     - strobe that clears both sets, the pre-accumulators, the flush banks and
       the lag window
   * - phase_strobe
     - in
     - 1
     - high in the same cycle as ``slot_start``
   * - phase_frac
     - in
     - 32
     - phase bits 47:16 of the slot's sample
   * - cfg_offset
     - in
     - 32
     - dispersion offset in units of 2^-32 turns, static during a run
   * - cfg_shift
     - in
     - 3
     - product shift, static during a run
   * - dump_read
     - in
     - 1
     - strobe that reads one word of set ``dump_set`` and writes zero behind it
   * - dump_set
     - in
     - 1
     - set to read
   * - dump_addr
     - in
     - 12
     - word {lag[4:0], bin[6:0]}
   * - dump_data
     - out
     - 64
     - {imaginary[31:0], real[31:0]}
   * - status_ready
     - out
     - 1
     - out of reset and not clearing
   * - status_flushing
     - out
     - 2
     - Bit s is high while slots of set s are issued and falls when the last of
       their products has been written.
   * - status_saturated
     - out
     - 1
     - one-cycle pulse when an accumulator add clamps
   * - status_overrun
     - out
     - 1
     - one-cycle pulse when a transfer finds both flush banks busy

Engine port timing
------------------

The top drives the engine under these rules, and the engine relies on them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port group
     - Rule
   * - slot and phase
     - ``slot_*`` and ``phase_*`` of one slot reach the engine's input
       registers in the same cycle, exactly four cycles after the predictor
       register, in every engine. ``slot_start`` strobes come at least
       S = 16 cycles apart, and exactly 16 cycles apart within a rotation.
   * - sample writes
     - At most one write per cycle. While the block in a half is being read,
       word w of that half is written only after ``slot_start`` of slot
       2w + 2 of that block has reached the engine.
   * - clear
     - ``slot_clear`` comes only while ``status_ready`` is high, no rotation
       is being issued and no dump is running. No slot starts and no dump
       read comes while ``status_ready`` is low.
   * - configuration
     - ``cfg_offset`` and ``cfg_shift`` change only outside a run.
   * - dump reads
     - At most one ``dump_read`` every 2 cycles, because each read is followed
       by its zero write on the same macro port. A set is read only while its
       ``status_flushing`` bit is low.

``dump_data`` carries the word in the cycle that is exactly DUMP_LATENCY = 4
cycles after the cycle in which ``dump_read`` is high at the engine's input.
The engine gives no other guarantee on ``dump_data``.
