===========================
Concertina-CS design review
===========================

The plan was given, with the requirements alone, to reviewers who had no part
in it. They worked concrete cases through it step by step, recomputed its
budgets and reported only faults that they could show. Rows R1 to R9 are their
findings, and rows L1 to L9 are cases found after the plan was fixed, L6 to L9
during layout. Rows L10 to L12 are faults of release 1.0, each shown at the
block's ports by a failing testbench run. Rows S1 and S2 come from the review of the
change to two lag units, which one reviewer who had no part in it made in the
same way. Every
row gives the fix that the design now carries and the testbench run or check
that covers it. The testbench results are from the runs at two lag units on
commit f7d2b0b, and the early sign-off results from the runs on commit 48d94e6.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 30 18 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A link rotation and an engine block both take 2048 cycles. Block k
       retired about 2 cycles after channel 0 of block k + 2 began to arrive
       in the same half, so channel 0 dropped its block, the other engines
       kept theirs, and the sequencer waited for ever. A link 20 ppm fast did
       the same within milliseconds.
     - high
     - The store is released word by word, about 500 cycles ahead of the
       writer. A rotation that cannot be written everywhere is dropped in all
       four engines and counted, the predictor jumps over it, and the lag
       windows restart after the gap. The sample clock is locked to clk_core.
     - fastlink (link 100 ppm fast, drops counted, results match the model),
       workload (22 Msps without a drop)
     - passes: fastlink and workload runs
   * - R2
     - With 8 words queued, a link reset alone zeroed the write pointer and
       the reader took 27 words, 19 of them stale. A link reset in mid-rotation
       also left some engines with partial or mixed blocks.
     - high
     - Each FIFO side is reset by its own domain, and the other domain's reset
       reaches it through a two-flop synchronizer and clears it synchronously.
       Every word carries the rotation start mark, the receiver waits for
       ``link_frame`` after any reset, and a link reset ends the run with
       LINK_LOST.
     - resets, reset_min
     - passes: resets and reset_min runs
   * - R3
     - A flush holds its bank for 34 cycles. With bins of 129 slots, a swap
       or overflow flush fell within that time of a bin change in about a
       quarter of all swaps across four engines. Every rule for a busy bank
       then lost data, lost rate or moved products into the wrong set.
     - medium
     - A second flush bank of 20 bits takes a transfer while the first is
       busy, and both banks keep the target set and bin. Transfers happen
       only at rotation starts and bin changes.
     - flush
     - passes: flush and overrun runs
   * - R4
     - At L = 3, 32 / 3 is not a whole number of cycles, and a window rotating
       by 3 handed lag unit 2 the lag-32 position, which wraps to the current
       sample.
     - medium
     - A slot is S = ceil(32 / L) cycles with rings of S entries, and lag
       positions from 32 up are masked. L = 3 gives 11 cycles and 8.0 Msps.
     - model, and short runs at L = 2, 3 and 4 (``make lag-units``)
     - passes: model tests, the testbench at L = 2 and make lag-units at
       L = 3 and 4
   * - R5
     - A derivative of 1e-5 Hz/s is 2.3e-5 of the phase's least significant
       bit per slot squared at 48 fractional bits, so it had no effect, and the
       phase slipped 0.58 of a bin over 30 s.
     - medium
     - The frequency has 80 fractional bits, and its top 48 enter the phase
       add. FDOT is a signed word of 2^-80 turns per slot squared, about plus
       or minus 0.21 Hz/s.
     - model check against exact integer arithmetic, derivative
     - passes: model tests and derivative run
   * - R6
     - At rms 32 each lag-0 product adds 2048 and each bin receives about
       86,000 products a second at L = 4, so the real part saturated after
       about 12 s (43,000 a second and about 24 s at L = 2).
     - medium
     - A rounded product shift of 0 to 7 bits set by the host, saturating adds
       with a sticky flag, and a table of the longest sub-integration for
       each shift and input level in the specification.
     - saturation, workload (shift 3), flush (shift 7)
     - passes: saturation run
   * - R7
     - With the half as the lane, the writer of the next block overtook the
       reader near samples 85, 171 and 255 and addressed the same word,
       sometimes in the same cycle. The macro has no conflict handling, and
       its model does not show the conflict.
     - medium
     - Two samples to a word, the half as the top address bit, and the writer
       kept at least one word behind the reader.
     - RTL assertion active in every run, fastlink (writer closest to the
       reader)
     - passes: assertion silent in every run
   * - R8
     - Slivers and halos beside the macros took about 140,000 um2, so 52% of
       the nominal free area was 61% of the usable area, and about 74% after
       the clock tree, repair and hold buffers.
     - medium
     - The macros sit flush with the core edges. Utilization is placed
       standard-cell area with scan, before the clock tree, over core area
       less macro area, and routability is judged at global route before the
       outline is fixed.
     - utilization script, engine global-route overflow at RTL freeze
     - 52.4% at placement; overflow at freeze is open
   * - R9
     - clk_link had 0.6 ns of setup uncertainty and no shift value, while its
       shift period is 40 ns, of which 3% is 1.2 ns.
     - medium
     - Every clock has 1.2 ns of setup uncertainty in the shift mode.
     - signoff's sdc check in the shift mode at both levels
     - passes in the early runs of both levels
   * - L1
     - A bin change one or two slots before a swap sends a bin flush to the old
       set, and the swap's transfer at the next rotation start goes to the same
       set. The plan assumed that the two always wrote different sets, so both
       would use one macro port at once. At a 1.5 ms period this hits about one
       swap in eight.
     - high
     - Both banks keep their target set and bin, and flushes to one set are
       written in transfer order. ``status_flushing`` of the old set stays
       high until both are written, so the dump waits for them.
     - flush (bin changes 2 and 1 slots before the swap)
     - passes: flush run
   * - L2
     - After a link reset ended a run, a restart accumulated into sets that
       still held the aborted run's partial sums, and the first dump of the
       new run included them.
     - high
     - Every run start clears both sets, all pre-accumulators, both flush
       banks and the lag windows, after any dump in progress.
     - resets (restart after a link reset)
     - passes: resets run
   * - L3
     - A misplaced ``link_frame`` realigned the receiver while the run went
       on. The lost samples were never counted, so every later phase was off
       by an unknown number of slots.
     - high
     - A misplaced ``link_frame`` during a run ends the run and sets
       LINK_LOST, and the host restarts.
     - link_errors
     - passes: link_errors run
   * - L4
     - An asynchronous reset of one domain cleared flops that a running domain
       samples, such as a FIFO pointer or the register payload, so the running
       domain could capture a changing value.
     - high
     - Each domain's logic is reset only by its own reset. Another domain's
       reset arrives as data through a two-flop synchronizer and acts
       synchronously, and the register payload flops have no reset.
     - resets, reset_min
     - passes: resets and reset_min runs
   * - L5
     - A swap flush, an overflow flush and a bin flush, all legitimate, could
       fall within 34 cycles, more than two banks can hold.
     - medium
     - The overflow flush is gone, because the transfer at every rotation
       start keeps a group within 256 slots and 25 bits, and the swap uses that
       transfer. With bins of 3 slots or more (4 at L = 3, 5 at L = 4), at most
       two transfers meet. Shorter bins set OVERRUN. After a dropped rotation
       the bound needs the sequencer's wait of L10.
     - flush, overrun
     - passes: flush and overrun runs
   * - L6
     - Flat synthesis of the top merged the four south stages, whose inputs
       are equal, into one set of 142 registers that fed the phase, slot and
       sample pins of all four engines along the strip, against the plan's
       stage beside each engine.
     - medium
     - The south stage modules keep their hierarchy in synthesis, so each
       engine has its own 142 registers in the band beside it.
     - targets script (phase latency and register count per stage)
     - fixed: 142 registers in each stage; phase latency 4 cycles at every
       engine
   * - L7
     - The plan's 450 um west end and 90 um bands could not carry the strip's
       wiring: the first global route of the top overflowed by 79,359, almost
       all over the engines, with 505 nets crossing the west end's edge in
       the south band against about 290 tracks.
     - high
     - The west end is 700 um, the south band 180 um and the north band
       110 um, which keeps the strip at 3.90 to 1 with 40 um channels.
     - top global route (runs/top_first_pass.rst), floorplan check
     - fixed: in run 56 the top's global route has no overflow on any
       layer, its detailed route leaves no violation, and the top signs off
   * - L8
     - The engine's first sign-off run found Metal2 shorts and spacing
       violations on the rails right in front of the accumulator SRAMs' pin
       edges, where the rails' via stacks up to TopMetal1 stood among about
       350 escaping pins of each SRAM, and a rail across the sample store's
       outline touching its Metal1.
     - high
     - The power grid stage takes the rails' via stacks out of each pin
       edge's keep-out and cuts the rails back 1 um from the SRAMs' sides
       (runs/engine_rerun.rst).
     - engine sign-off run (routing, drc, lvs)
     - fixed: routing, DRC and LVS pass on the rebuilt engine
   * - L9
     - The top's clock, balanced per region towards each engine, left up to
       2 ns between regions, against paths from the west end along the strip,
       and its chains from the clock pin detoured in the south band on global
       routes.
     - high
     - Two trunks along the bands, a clustered tree under each region's tap,
       and every region, gated branch and engine balanced to one latency
       (runs/top_route.rst).
     - top clock tree and global route
     - fixed: in run 56 no clock net of the top detours, at global route or
       in the repair stage's reading after the detailed route, and the top
       signs off with hold +0.011 ns (fast) and setup +0.610 ns (slow)
   * - L10
     - A rotation that followed a dropped rotation and was complete before the
       engines needed it started in the cycle after the previous rotation's
       last slot. The predictor's jump had moved the bin edges, so a bin
       change at the previous rotation's slot 255, the rotation start and a
       bin change after the new rotation's slot 0 made three transfers within
       32 cycles. The third found both flush banks busy, set OVERRUN and lost
       the one-slot group, with the link averaging 19.4 Msps.
     - high
     - The sequencer starts a rotation that follows a jump 35 - 2S cycles
       after the previous rotation's last slot (3 cycles at L = 2), so the two
       bin changes are at least 35 cycles apart and the third transfer finds
       a bank free.
     - overrun (a drop before a bin change, link within 22 Msps, dump
       compared with the model; at L = 3 in make lag-units, and skipped at
       L = 4, where with clk_core at 88 MHz a 50 MHz link cannot bring in
       the rotation after a drop before the engines need it)
     - passes: overrun run at L = 2 and L = 3
   * - L11
     - The predictor loaded PHASE, FREQ and FDOT, and the register file
       latched SUBINT, SHIFT and the offsets, at the start clear, which waits
       for a dump or the last rotation of an ended run. Configuration written
       after the start write in that wait was used by the run.
     - medium
     - The register file copies the whole configuration at the write that
       starts a run, and the start clear loads the predictor and the latched
       values from that copy.
     - dump_stall (a start during a held dump and a start while a rotation is
       issued, each with configuration written before and after it, dumps
       compared with the model)
     - passes: dump_stall run
   * - L12
     - The core reset cleared the register file's read word asynchronously.
       A read acknowledged by the core just before a core reset reached
       ``reg_rdata`` as 0 when the register port copied it with ``reg_ack``.
     - medium
     - The read word has no reset. It changes only at an access, and no
       access is made during a core reset.
     - resets (reads of ID and SUBINT with a 200 ns core reset swept across
       the acknowledge)
     - passes: resets run
   * - S1
     - Every wait of the testbench counted rotations of 256 slots, so at 16
       cycles a slot each run simulated twice its time at L = 4. On commit
       614ebc6 the twelve runs took 48 s against their budget of 40 s, and the
       saturation run, which filled both sets to their clamp, 29 s of it.
     - medium
     - Each run is budgeted in core cycles and held to its budget by the
       watchdog. The generated cases use sub-integrations of 9 rotations, the
       shortest in which a dump of 32,768 cycles ends before the next swap.
       The saturation run fills set A once and ends in the core reset in a
       saturating flush, with a short full-scale sub-integration and its
       dump. The dump of a clamped set, compared word by word with the model,
       is the clamp run, kept outside the twelve.
     - signoff's bench, coverage and mutants checks on the twelve runs;
       make bench-clamp in make ci for the clamp run (runs/bench_mutants.rst)
     - passes: 39.0 s of simulation on a loaded machine (29.4 s in make
       bench), 99.2% of lines, 98.6% of branches, mutants 93.3% and 95.0%;
       clamp run passes in 16.1 to 23.5 s; gate simulation not run
   * - S2
     - The floorplan sized the engine's free area as the synthesized area with
       scan times 1.07, over 0.52. The 1.07 had been measured with a tie cell
       for each flop without reset (7,769 cells, 56,384 um2). With tie cells
       shared up to 8 loads the placed area falls by about 49,000 um2, so the
       same outline would have given 48.7% and failed both the floorplan check
       and the targets script.
     - medium
     - The placement shares each tie cell among up to 8 loads within 75 um.
       The growth was measured again on the first placement with shared tie
       cells at L = 2 (1.006), and the outline derived from it: the engine is
       1847.52 x 1757.70 um and the top 8217.12 x 2056.32 um (4.00:1).
     - floorplan check in CI (50% to 54%), the targets script's utilization
       (52% within a point) in make signoff (runs/freeze_l2.rst)
     - passes: 51.89% at the frozen outline (run 29)
