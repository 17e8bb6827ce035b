Testbench, coverage and mutants
===============================

Two lag units
-------------

At two lag units a slot is 16 cycles, and every wait of the testbench counted
rotations of 256 slots, so each run simulated twice the time it took at four
lag units. On commit 614ebc6, the first at two lag units, all twelve runs
still passed, but ``make bench`` took 48.8 s and the sign-off's bench check
noted::

    PASS  bench        17 of 17 items passed, 59 s
            note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow

The saturation run alone took 28.9 s there (33.2 s in ``make bench``) for
24.6 ms of simulated time, because it filled both accumulator sets to their
clamp, 516 full-scale rotations.

The testbench now budgets each run in core cycles. Every run sets its budget
at the start, the watchdog stops it there, and it prints the cycles it used.
Timeouts of its waits are counted in core cycles as well. The nominal link
carries exactly 22 Msps (11 of every 25 clk_link cycles) at every lag unit
count, and a rotation then takes 4,096.2 core cycles at 11.363 ns.

The generated cases use sub-integrations of 9 rotations, the shortest in
which a dump never delays a swap. A dump sends 32,768 beats, one a cycle at
full ready, after the swap's flush has been written, and a rotation is 4,096
cycles at two lag units. Eight rotations are exactly 32,768 cycles, so the
dump always outlasts them, and nine leave about 4,000 cycles to spare. The
workload run measures both figures: each dump took 32,776 cycles from its
first beat to its last, and consecutive dumps began 36,867 cycles apart. A
scratch workload case with SUBINT 8, not committed, failed as expected::

    903.44 us  check failed: workload dump 1: DUMP_ROTATIONS 9, expected 8

``model/make_cases.py`` derives the length (``shortest_subint``) and prints it.
At three and four lag units the nominal link still paces the engines, so
``make lag-units`` keeps the same cases.

The fast-link run now sends 100 ppm above the rate at which the engines take
samples, 22.0034 Msps at 11.363 ns, with evenly spread valid cycles. At that
rate the writer gains a tenth of a sample a rotation, so a burst at the full
link rate first puts it 368 samples ahead, past the store's slack of about a
quarter rotation. One rotation is dropped, DROPS counts it, and the dump with
the gap matches the model (DUMP_ROTATIONS 5, DUMP_GAPS 2).

The saturation run is built round one fill of set A. A first run of the
saturation case dumps a sub-integration of 3 full-scale rotations with
product shift 0, which must match the model word for word. Its lag sums reach
24,150,016 or more, which a 25-bit pre-accumulator could not hold if a group
ran on across a rotation start. A second run with SUBINT 512 sends the 256
rotations that bring lag 0 just below the clamp, checks that SATURATED is
still clear, and then sends single rotations: the transfer at rotation 256
must clamp lag 0, the one at 257 the other lags (which had fewer products in
rotation 0), and the one at 258 every lag again, which shows that the clamped
sums stayed at the top of the range. SATURATED is cleared after each. Rotation
259 carries the core reset in a saturating flush, as before.

One fill cannot end both in a dump and in a core reset, because the dump
clears the set it reads and the reset clears both sets. Within the twelve runs
the clamp is therefore checked through the SATURATED flag at the three
transfers above, and the full-scale values through the dump of the short
sub-integration. The dump of a clamped set is checked by a run of its own
outside the twelve (below).

Results on commit f7d2b0b
~~~~~~~~~~~~~~~~~~~~~~~~~

The function checks were run with ``signoff run signoff/spectrometer.toml
--only lock,design,bench,coverage,mutants -j 4 --out build/fn``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 85 s
    PASS  coverage     3 of 3 items passed, 92 s
    PASS  mutants      2 of 2 items passed, 597 s
            note: survivor 17 (all): rtl/top_south_stage.sv:73: u_south2.sample_write is never reset
            note: survivor 26 (all): rtl/reset_sync.sv:12: u_engine1.u_reset_sync.stage1 is never reset
            note: survivor 101 (control): rtl/top_distributor.sv:65: '!rotation_first' stuck at 1, in the logic of u_distributor.next_word
    figures: bench_channel_msps=5.5003

The workload printed ``FIGURE channel_msps 5.5003`` against the limit of 5.5.
Coverage reached 99.2% of lines and 98.6% of branches. The mutant check caught
28 of 30 over all modules (93.3%, one set aside) and 19 of 20 in control logic
(95.0%). Mutant 98 is caught by the saturation run, and 17, 26 and 101 survive
as at four lag units. ``make model-test`` passes 14 tests, and ``make
lag-units`` passes registers, fastlink, flush and overrun at three and four lag
units. The engine's own bench check (``signoff run signoff/engine.toml --only
bench -j 4``) passes the same twelve runs with ``bench_channel_msps=5.5003``.

The first run of the checks, before the short full-scale sub-integration was
added, passed with 90% over all modules and one new survivor::

    note: survivor 1 (all): rtl/engine_sample_reader.sv:80: u_engine1.u_sample_reader.index_pin[3] stuck at 1 in 'index_pin == 8'd0', in the logic of u_engine1.u_phase_binner.slot_first

With ``slot_first`` never set, engine 1 closes a group only at a bin or set
change, so with one bin its group runs across rotation starts and its 25-bit
pre-accumulator wraps. The dump of the clamped set had caught it. On a scratch
copy of the RTL with the same change, the new short sub-integration fails with
``saturation dump 0: 128 of 32768 words differ`` (lag 0 of engine 0's bin reads
ff800000 for 01800000), and in the second run of the checks the mutant is
caught by the saturation run.

The machine was shared with layout runs (a load average of about 7 in the
first run of the checks and about 15 in the second), so the CPU times of the
bench check varied. ``make bench`` ran on the same machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Before, ``make bench``
     - After, core cycles
     - After, ``make bench``
     - After, bench check
   * - workload
     - 3.2 s
     - 157,964
     - 2.3 s
     - 3.6 s
   * - fastlink
     - 0.9 s
     - 71,613
     - 0.9 s
     - 0.9 s
   * - flush
     - 2.2 s
     - 116,333
     - 1.4 s
     - 2.5 s
   * - derivative
     - 1.4 s
     - 79,468
     - 1.0 s
     - 1.7 s
   * - saturation
     - 33.2 s
     - 1,143,355
     - 16.8 s
     - 22.0 s
   * - resets
     - 1.1 s
     - 88,330
     - 1.1 s
     - 1.5 s
   * - reset_min, seed 1
     - 0.9 s
     - 71,310
     - 1.3 s
     - 0.9 s
   * - link_errors
     - 0.7 s
     - 58,818
     - 0.8 s
     - 0.9 s
   * - dump_stall
     - 2.0 s
     - 93,518
     - 1.5 s
     - 1.5 s
   * - registers
     - 1.0 s
     - 44,100
     - 0.5 s
     - 0.9 s
   * - overrun
     - 0.8 s
     - 61,805
     - 0.7 s
     - 1.7 s
   * - reset_min, seed 2
     - 1.2 s
     - 71,295
     - 0.9 s
     - 1.1 s
   * - all twelve
     - 48.8 s
     - 2,057,909
     - 29.4 s
     - 39.0 s (``rtl_simulation_s``)

The first run of the checks, on the same runs without the short
sub-integration, read 26.9 s. The gate simulation was not run: it needs the
synthesized and final netlists at two lag units, and this work ran no
synthesis.

Clamped-set run
~~~~~~~~~~~~~~~

The clamp run (``+test=clamp``) dumps a set that has clamped and compares it
word by word with the reference model. It is not one of the twelve runs that
the sign-off's bench check times against its 40 s, and ``make bench`` leaves
it out. ``make bench-clamp`` builds the testbench if it is not built, runs the
clamp run with its progress on the terminal and fails unless the run ends in
``BENCH PASS``. ``make ci`` runs it after the sign-off's function checks.

The clamp case in ``tests/cases/clamp`` holds one rotation, repeated, with
product shift 0 and SUBINT 261. Each engine stays in its own bin and takes its
own pattern, so that the dump holds both clamps in real and imaginary parts, next
to sums just below the clamp.

.. list-table::
   :header-rows: 1

   * - Engine
     - Samples
     - Sums in the dump
   * - 0
     - every sample -128-128j
     - real parts at 7FFFFFFF in all 32 lags
   * - 1
     - -128-128j and 127+127j in turn
     - real parts at 7FFFFFFF in even lags and at 80000000 in odd lags
   * - 2
     - 127+127j turned a quarter turn each slot
     - real and imaginary parts at 7FFFFFFF and 80000000, one clamped word a
       lag
   * - 3
     - as engine 2 at 126+126j
     - no clamp, every lag within 2% of it (largest 2,121,541,632)

SUBINT 261 is the shortest in which every lag of engine 2 clamps, and
``model/make_cases.py`` stops with ``clamp: engine 2 has a lag below the
clamp`` at 260 (``make model-test`` checks both). The model puts the first
clamp in the sums of rotation 255, added at slot 0 of rotation 256. The run
sends 262 rotations, reads STATUS every 32 rotations and once with the link at
rotation 255, where SATURATED must be clear, and with the link at rotation
258, where it must be set. The dump at the swap must carry DUMP_ROTATIONS 261
and DUMP_GAPS 1, match the case's dump in all 32,768 words, 64 of them at
7FFFFFFF and 32 at 80000000, and leave SATURATED set. The bench's own model,
folded over the same rotations, agreed with the case's dump. As in the other
case runs, a difference there would be printed as a note and not fail the run.

The clamp run passed in 1,116,421 of its 1,126,374 budgeted core cycles. It
took 23.5 s and 16.1 s in two runs of ``make bench-clamp``, at load averages
of about 10 and 14. ``make bench`` passed the twelve runs in 32.6 s and 34.2 s
at load averages of about 17 and 12, with the core cycles of every run as in
the table above. The sign-off's bench check (``signoff run
signoff/spectrometer.toml --only bench -j 2 --out build/fn_bench``) passed 17
of 17 items with ``rtl_simulation_s`` 35.8 s and no note.

The run was seen to fail on a scratch copy of the RTL in ``build/clamp_top``,
in which the adder of ``engine_acc_port.sv`` clamps at 7FFFFFFE instead of
7FFFFFFF (``sum = total[ACC_BITS-1] ? 32'h8000_0000 : 32'h7FFF_FFFE;``)::

    make bench-clamp BENCH_THREADS=2 BENCH_FOLDER=build/clamp_top \
      BENCH_RTL="build/clamp_top/rtl/cs_pkg.sv $(echo $(ls build/clamp_top/rtl/*.sv | grep -v cs_pkg))"

    bench-clamp: BENCH FAIL clamp dump: 64 of 32768 words differ, first at engine 0 lag 0 bin 125 real (1 failed checks), exit status 0, 14.5 s
    make: *** [tb/bench.mk:68: bench-clamp] Error 1

The saturation run of the twelve passed on the same copy, since SATURATED
still rises at every clamping transfer. A second copy that clamps at 80000001
at the bottom failed with ``clamp dump: 32 of 32768 words differ, first at
engine 1 lag 1 bin 111 real``. The coverage and mutant checks were not rerun,
because this change leaves the twelve runs, their list and the RTL as they
were.

Four lag units
--------------

The sign-off tool's function checks were run on commit 13efc92 with
``signoff run signoff/spectrometer.toml --only lock,design,bench,coverage,mutants -j 8``.
All twelve runs passed on the RTL, the workload run printed
``FIGURE channel_msps 11.0006`` (recorded as 11.001), and the runs took 34.9 s
of simulation in all. Coverage reached 99.2% of lines and 98.6% of branches. The
mutant check passed::

    PASS  mutants      2 of 2 items passed, 403 s
      all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
      control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

Four mutants survived, the same four in two runs. Each was applied by hand to
a copy of the RTL and simulated with a trace of every output port.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Finding
     - Outcome
   * - 17, ``u_south2.sample_write`` loses its reset
     - The flop takes the middle stage's value, held at 0 by the reset, at the
       first edge of the reset, and engine 2's own input register is cleared
       at the same instant. All twelve traces and 24 further core resets, 14 of
       them on a channel-2 write, were identical.
     - no port-visible change found
   * - 26, ``u_engine1.u_reset_sync.stage1`` loses its reset
     - Engine 1 leaves reset one cycle early while its inputs hold reset
       values. A dump then starts one cycle later when engine 1 finishes its
       flush last. The specification fixes no such latency.
     - no check possible without fixing that latency
   * - 98, ``u_engine0.u_reset_sync.stage2`` stuck at 1
     - Engine 0 never resets, so a flush in flight at a core reset keeps
       running. The ports show it only if that flush saturates, which needs
       256 full-scale rotations in one set.
     - caught since the saturation run resets the core in a saturating flush
       (below)
   * - 101, ``!rotation_first`` stuck at 1 in ``next_word``
     - Every use has the form ``start_word || (next_word && condition)``, and
       the added term is true only when ``start_word`` is. Yosys's
       ``equiv_make`` and ``equiv_simple`` proved all 140 registers and
       outputs of the distributor equal.
     - equivalent

The bench was not changed for 17, 26 and 101.

Core reset in a saturating flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The saturation run now goes on after the case's dump. Set B holds rotation 260
at that point, and every full-scale rotation adds 2^23 to lag 0, so the run
sends 255 more rotations and the transfer at the start of rotation 516 is the
first to clamp set B. Rotation 516 is held back until rotation 515 has been
issued, and ``rst_core_n`` is then held low for 200 ns from 25 clk_core cycles
after the rotation's last link sample. After the reset STATUS must read READY
alone, and CTRL and SLOTS must read 0. The specification resets every engine
with the core, so the flush must stop and no clamp may set SATURATED after the
reset. With mutant 98, engine 0 finishes the flush and its clamps set
SATURATED again.

The reset time was chosen with a scratch copy of the bench, not committed,
which forced ``u_engine0.u_reset_sync.stage2`` to 1 and traced engine 0. On the
design, engine 0 registered slot 0 about 165 ns after the last sample,
transferred at 232 ns and clamped first at 286 ns. With the forced flop, resets
from 170 to 400 ns after the last sample failed with STATUS 00000201, and those
at 120, 430 and 460 ns passed. The bench uses 25 cycles (284 ns), near the
middle. The design passed at 300 ns in the scratch copy and at 25 cycles in
the bench.

The sign-off's bench and mutants checks were then run twice with
``signoff run signoff/spectrometer.toml --only bench,mutants -j 4``, each into
its own output folder, with the same result::

    PASS  mutants      2 of 2 items passed, 591 s
      all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
      control: 95 % (at least 70), 19 of 20 caught (3 others proved equivalent)

Mutant 98 is caught by the saturation run (``BENCH FAIL core reset in a
saturating flush: STATUS 00000201, expected READY alone``). Mutants 17, 26 and
101 survive as before. The engine's own bench check (``signoff run
signoff/engine.toml --only bench -j 4``), the lock and design checks and
coverage pass as well, coverage at 99.2% of lines and 98.6% of branches as
before.

The saturation run now simulates 12.55 ms in place of 6.51 ms. The machine was
shared with layout runs, so the CPU figures of the bench check varied from run
to run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - twelve runs (``rtl_simulation_s``)
     - 25.0 s, 29.3 s
     - 38.3 s, 43.1 s, 49.9 s, 51.9 s
   * - saturation run
     - 9.4 s, 12.7 s
     - 23.7 s, 24.4 s, 31.4 s, 32.6 s

The two checks that were run a minute apart gave 29.3 s and 43.1 s. Above 40 s
the bench check adds a note that the gate simulation and the mutants check get
slower, and fails nothing. The gate simulation then ran on the new bench in
run 24 (runs/release_run.rst): 24 of 24 at the top in its whole sign-off run,
whose mutants check caught mutant 98 as well, and 24 of 24 in the engine's
whole sign-off run on run 23's engine files, which passed all 30 checks
