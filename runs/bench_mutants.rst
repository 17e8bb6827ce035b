Testbench, coverage and mutants
===============================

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
--------------------------------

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
