Three faults of release 1.0 mended at the top (runs 50 to 53)
=============================================================

Release 1.0 (commit 1095f71) had three faults in the top's RTL, each visible
at the block's ports. All three mends are in the top, so the engine is
unchanged and only the top must be laid out again. Each fault has a test in
the testbench that fails on release 1.0 and passes on the mended RTL. The
release 1.0 runs are in :doc:`release_1_0`.

The faults and their tests
--------------------------

The tests were run on the RTL of commit 1095f71 with the new testbench
(``make bench``, commit fc4fcd4's bench.mk) and on commit 54c5b3f:

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - Fault
     - Run
     - Release 1.0
     - Mended (54c5b3f)
   * - a rotation that follows a dropped rotation loses its first group
     - overrun
     - ``rotation after a drop: 1 of 32768 words differ, first at engine 0
       lag 0 bin 106 real`` (0000f369, expected 00014d31), and OVERRUN set
     - every word equal to the model, OVERRUN clear; rotation 3 starts 3
       cycles after rotation 1's last slot (13 at L = 3)
   * - configuration written after the start write used by the run
     - dump_stall
     - ``run started during a dump: 23531 of 32768 words differ``, and
       DUMP_ROTATIONS 3 where the run's SUBINT of 2 gives 2
     - every word equal to the model run with the configuration written
       before the start
   * - a read acknowledged just before a core reset returns 0
     - resets
     - ``read of ID acknowledged during the reset: 00000000, expected
       43530102``, five times, and the same for a written SUBINT
     - every read returns ID or the written value

The first test places the bin edges from the bench's own model (bins of 6
slots, a change at rotation 1's slot 255 and one at rotation 3's slot 1 after
the jump) and fails if they do not fall so. Its link averages 19.50 Msps from
ACCEPTING to rotation 3's last sample, within the specification's 22 Msps. At
L = 4 a block lasts 2048 cycles, shorter than the two full-rate rotations
that must arrive between rotation 0's end and rotation 2's last word, so with
clk_core at 88 MHz a 50 MHz link cannot bring in the rotation after a drop
before the engines need it: the case reports itself skipped there. No
lag-unit run at L = 4 makes the wait delay a rotation.

The mends:

- top_sequencer starts a rotation that follows a predictor jump
  35 - 2S cycles after the previous rotation's last slot (3 cycles at L = 2).
  35 cycles is the longest a flush bank stays busy after its transfer, so the
  transfer at the new rotation's first bin change finds the first bank free.
- top_reg_file copies the configuration at the write that starts a run
  (run_start from the sequencer), and the start clear loads the predictor and
  the latched SUBINT, SHIFT and offsets from that copy: 331 flops behind one
  clock gate.
- top_reg_file's read word has no reset. It changes only at an access, and
  no access is made during a core reset.

With the mends, ``signoff run signoff/spectrometer.toml --only
lock,design,bench,coverage,mutants`` passed on commit eb722ed: the twelve
runs, coverage, and mutants with the same three survivors as release 1.0
(17, 26 and 101, :doc:`bench_mutants`).

Run 50: ``make signoff`` from a clean clone, stopped
----------------------------------------------------

``make signoff THREADS=4`` started at 14:47 in a clean clone of eb722ed beside
the specification's limits, with an empty build folder. It was stopped at
16:15, in the engine's second repair round, to free the cores for runs 51
and 52 below, which build the same engine from the same inputs and were
further ahead. It left no result.

Run 51: the engine
------------------

``make gds-engine THREADS=4`` in a clean clone of 1095f71 from an empty build
folder, 13:48 to 15:53. No file that the engine's stages read differs between
1095f71 and eb722ed: the engine's synthesized netlist and its placed database
from the mended RTL (synthesis and placement of commit 54c5b3f's working
tree) are byte for byte those of this run. The views were written from the
final database, one session a corner, and the engine's sign-off then ran at
eb722ed on those files with ``--record``::

    figures: bench_channel_msps=5.5003 synth_cells=25279 die_area_um2=3.2474e+06 core_area_um2=3.2217e+06
      cell_area_um2=6.6047e+05 wire_length_um=1.9475e+06 power_mw=29.961 period_ns=11.363
      setup_slack_ns=0.68254 hold_slack_ns=0.050006 timed_endpoints=27156 exceptions=8
      excepted_endpoints=250 max_delays_ns=5
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

These are run 49's figures, and ``--record`` left the engine's rows of
runs/signoff.csv unchanged. The engine is release 1.0's.

``signoff run --release`` then ran at eb722ed on the same files, in a clone of
its own, and passed (16 of 16 record items, the rows above)::

    SIGNOFF PASS engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its bench check took 40 s in all on a machine loaded with two layout runs and
CI, and noted that this is the budget's edge. The release 1.0 run took 25 s.

Run 52: the top at eb722ed, two nets round engine 0
---------------------------------------------------

``make gds-spectrometer THREADS=4`` in a clone of eb722ed whose build folder
links run 51's engine (the clone's files dated before run 51's, so that no
engine stage was made again), from the top's synthesis on, 15:59 to 17:38.
Synthesis counted 11,678 cells without buffers and ties, and placement
(ideal clocks) read +1.991 ns of slow setup. Routing was clean. The repair
stage after routing then sized, buffered and put in 2,130 hold buffers, and
its own report ended at +0.516 ns of slow setup, on estimates for the nets
that it changed. The first round of the last repair read its extraction::

    extracted before repair slow setup WNS -16.846 TNS -41.337, hold WNS -0.162 TNS -0.435
    extracted before repair fast setup WNS 1.198 TNS 0.000, hold WNS -0.180 TNS -1.777

    14.017   28.562 v _12611_/Y (sg13g2_nand3_1)
     7.704   36.266 v wire13081/X (sg13g2_buf_8)
    ...
   -16.846   slack (VIOLATED)    u_reg_file.access_addr[0] to u_reg_file.read_data[26]

_12611_, a gate of the register file's read path at x = 1840 um in the south
band below engine 0, drove 1.63 pF into wire13081, a buffer that the repair
stage had put 400 um to the west of it. The wire of that net, _00476_, and of
_07192_ (_12919_ at x = 2023 um to _12920_ at x = 1272 um) ran from
x = 668 to 2551 um and from y = 38 to 1985 um: both went round engine 0. The
repair stage routes the nets that it changes with an incremental global route
under the routing stage's layer adjustments (Metal2 0.4, Metal3 0.25), and
the south band below engine 0, which carries the nets of all four engines,
had no track left for them there. The last repair's rounds met the same in
release 1.0's first run and route with the layers' full capacity
(touch_layer_adjustments) for that reason. No round mended these two nets:

.. list-table::
   :header-rows: 1

   * - After
     - Slow setup
     - Fast hold
   * - first round (sizing, hold repair)
     - -16.846 ns
     - +0.050 ns
   * - second round (setup repair)
     - -12.028 ns
     - +0.050 ns
   * - third and fourth rounds (hold)
     - -10.782 ns
     - +0.100 ns
   * - fifth round (slew, a sg13g2_buf_8 at both drivers)
     - -6.787 ns
     - +0.021 ns

The fifth round's buffers went in at the drivers, but the detoured wire stayed
on the driver's side (1.29 pF on _12611_/Y). The run was stopped there, as its
sign-off could only fail. Commit 64daae4 gives the repair stage's incremental
global route the same full capacity as the last repair's.

Run 53: the top again from its repair stage, with full capacity
---------------------------------------------------------------

Run 52's clone took commit 64daae4's two files, dated like its other files,
and made the top again from the repair stage on run 52's routed database,
with ``THREADS=8``. The top's stages do not read THREADS:
flow/spectrometer/settings.tcl fixes them at eight threads, so its figures are
those that ``make signoff`` gives, as run 55 later showed (:doc:`release_1_1`).
The repair stage made the same
edits as in run 52 (the same 145 buffers, one resized gate and 2,130 hold
buffers), and with the layers' full capacity its incremental global route
took no net round engine 0. The first round of the last repair then read::

    extracted before repair slow setup WNS 0.262 TNS 0.000, hold WNS -0.099 TNS -0.223
    extracted before repair fast setup WNS 4.073 TNS 0.000, hold WNS -0.146 TNS -1.076
    extracted after repair slow setup WNS 0.414 TNS 0.000, hold WNS 0.055 TNS 0.000
    extracted after repair fast setup WNS 3.989 TNS 0.000, hold WNS 0.050 TNS 0.000

against -16.846 ns of slow setup at the same point of run 52. Its detailed
route of the round's changes then ran on one thread for about 30 minutes at
70% of its first iteration (133 violations) with no line in the log, and then
went on. The next two rounds read, on their own extractions after repair:

.. list-table::
   :header-rows: 1

   * - After
     - Slow setup
     - Slow hold
     - Fast hold
   * - first round
     - +0.414 ns
     - +0.055 ns
     - +0.050 ns
   * - second round
     - +0.520 ns
     - +0.105 ns
     - +0.050 ns
   * - third round
     - +0.619 ns
     - +0.151 ns
     - +0.100 ns

The third round's detailed route ended with no violation. The run was stopped
in that round's antenna passes, at the end of this session's time, before the
fourth and fifth rounds and the finishing stages. So no top has been routed to
the end and signed off at the new RTL. What is still to do:

- ``make signoff THREADS=4`` from a clean clone of the current commit, which
  lays the top out from its synthesis with the repair stage's fix, and, if
  the detailed route stalls again, a look at the region that it works on.
- ``signoff run --release`` at both levels on its files (the engine's passed
  here on run 51's), runs/signoff.csv renewed from the top's sign-off,
  ``make handoff``, and the README's, release notes' and integration notes'
  figures.

Runs 54 and 55 did this (:doc:`release_1_1`).
