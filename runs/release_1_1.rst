Release 1.1: the mended top signed off (runs 54 to 56)
======================================================

Release 1.0's three faults are mended in the top's RTL at commit 54c5b3f
(:doc:`release_1_0_faults`, runs 50 to 53). The engine is unchanged. Run 54
is ``make signoff`` from a clean clone; run 55 lays out the top alone from
run 52's routed database, on run 51's engine, and reached the sign-off first.
Two faults of the flow met on the way are mended at commits 1be4f3d and
710f2bf. Run 54 was stopped before its end; run 56 is ``make signoff`` from a
clean clone of one commit, left unchanged, run to its end, and is the release's
sign-off run.

Run 54: ``make signoff`` from a clean clone
-------------------------------------------

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` started at 19:43 in a clean
clone of 7051630 beside the specification's limits, with an empty build
folder. While it ran, the clone was brought forward, before the top's layout
reached each file, to 1be4f3d (the reroute stage's fix, below), 710f2bf (the
crossing's register name, below) and edf699d (runs/signoff.csv with run 55's
top rows, and signoff/pending emptied). None of these changes a file that the
engine's stages read.

The engine's final stage records ``commit 1be4f3d``, ``tree clean``. Its final
database, netlist and Liberty views are byte for byte run 51's (release 1.0's
engine, built from 1095f71). Its GDS differs only in its date stamps (KLayout's
layout comparison finds the two identical) and its SPEF only in its date line.
Its sign-off, with ``--record``, gave run 49's figures and left the engine's
rows of runs/signoff.csv unchanged::

    figures: bench_channel_msps=5.5003 synth_cells=25279 die_area_um2=3.2474e+06 core_area_um2=3.2217e+06
      cell_area_um2=6.6047e+05 wire_length_um=1.9475e+06 power_mw=29.961 period_ns=11.363
      setup_slack_ns=0.68254 hold_slack_ns=0.050006 timed_endpoints=27156 exceptions=8
      excepted_endpoints=250 max_delays_ns=5
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's synthesized netlist and its databases up to the repair stage
(6_eco.odb) are byte for byte run 55's, and so are its databases after each
later stage, its final database, DEF and netlist. Its final GDS differs from
run 55's only in its date stamps (KLayout's layout comparison finds the two
identical) and its SPEF only in its date line. The top's final stage records
``commit edf699d``, ``tree clean``. The layout ended at 01:04, with exit status
0 for the engine's sign-off and for the top's layout
(build/signoff_steps/status). The top's sign-off then started on these files.
I stopped run 54 at 01:25, when this session's work was landed, before the
sign-off ended and before the project's scripts, which ``make signoff`` runs
last: 18 of the sign-off's checks had passed by then (lock, design, size,
structure, equiv, antenna, placement, crossings, grid, parasitics,
electrical, slack, corners, routing, macros, bench, constrained and clocks),
and none had failed. Run 55 ran the whole sign-off and every script on the
same files.

Run 55: the top from run 52's routed database
---------------------------------------------

Run 55 is ``make gds-spectrometer`` in a clone of 7051630 whose build folder
links run 51's engine and holds copies of run 52's top stages up to the
detailed route (6_route.odb), the clone's files dated before them so that make
began at the repair stage. Run 52 ran at eb722ed. No stage up to the detailed
route reads a file that differs between eb722ed and 7051630 (commit 64daae4
changes the repair stage and a comment of the closure settings), and run 54
later gave the same databases up to the repair stage from an empty build
folder. The top's stages run at eight threads, a count that
flow/spectrometer/settings.tcl fixes.

The repair stage and the first three rounds of the last repair repeated run
53's figures to the picosecond (:doc:`release_1_0_faults`). All five rounds,
on each round's own extraction after its repair:

.. list-table::
   :header-rows: 1

   * - After
     - Slow setup
     - Slow hold
     - Fast hold
   * - first round (sizing, 178 hold buffers)
     - +0.414 ns
     - +0.055 ns
     - +0.050 ns
   * - second round (setup repair, 72 hold buffers)
     - +0.520 ns
     - +0.105 ns
     - +0.050 ns
   * - third round (hold)
     - +0.619 ns
     - +0.151 ns
     - +0.100 ns
   * - fourth round (hold, 63 hold buffers)
     - +0.617 ns
     - +0.152 ns
     - +0.100 ns
   * - fifth round (slew and capacitance)
     - +0.610 ns
     - +0.152 ns
     - +0.014 ns

The fifth round's sizing took the fast corner's hold from +0.057 ns on its
extraction to +0.014 ns, as in release 1.0 (+0.048 to +0.021 ns there). No hold
repair follows that round. The first round's detailed route did not stall as
in run 53.

The reroute stage has no net to route at this layout (eb722ed). It wrote its
database and then stopped make with ``invoked "return" outside of a proc``: the
stage runs at the session's top level, where ``return`` is an error, and no
run had reached it with an empty list. Commit 1be4f3d writes the database in
one branch of an ``if`` instead. The stage's database was complete, so run 55
went on from the finishing stage with the fixed script in its working tree,
and its final stage records ``commit 7051630``, ``tree dirty`` with that one
file. The strict antenna reading of the first stream found no gate over the
kit's limit, so the diode stage put in no diode. The finishing stage read
+0.610 ns of slow setup and +0.011 ns of fast hold on its extraction. Hold
buffers came to 7.71% of the cell area (35,882 of 465,631 um2).

The top's sign-off
~~~~~~~~~~~~~~~~~~

The first sign-off of run 55 (``--record``, at 1be4f3d) failed one check:

.. code-block:: text

    FAIL  crossings    9 of 10 items passed, 237 s
            fail synchroniser/u_sample_fifo.write_gray: u_sample_fifo.read_binary[4]: matches no crossing
            that an earlier entry has not taken

Synthesis merges each FIFO pointer's top Gray bit with its top binary bit.
Release 1.0's netlist kept the read side's register as read_binary[4]; the
netlist of the mended RTL keeps it as read_gray[4], which the entry's
``u_sample_fifo.read_gray`` already takes, so the listed read_binary[4] matched
nothing. Commit 710f2bf lists the two pointers' Gray registers and
write_binary[4], the names that this netlist has; the crossing and its three
stages are the same. ``--only crossings`` then passed (10 of 10), and the
first run was stopped at 23:14, after every other check it had reached had
passed, so that the whole run could start again at 710f2bf. That run passed,
with ``--record``::

    figures: bench_channel_msps=5.5003 synth_cells=12350 die_area_um2=1.6897e+07 core_area_um2=1.6821e+07
      cell_area_um2=4.6563e+05 wire_length_um=3.3464e+06 power_mw=135.91 period_ns=11.363
      setup_slack_ns=0.61037 hold_slack_ns=0.010543 timed_endpoints=23878 exceptions=15
      excepted_endpoints=6496 max_delays_ns=26.363
    SIGNOFF PASS spectrometer: 30 passed; not applicable: frozen, rebuilt, faults, record

Its levels check read run 51's engine report (SIGNOFF PASS at eb722ed, on the
same engine files). Worst paths (slack check)::

    top  setup/func/slow_1p08V_125C: 0.61037 ns, u_dump_seq.dump_state[2]$_DFFE_PN0P_/Q to
           u_predictor.u_gate_phase_high.u_cell/GATE
    top  hold/shift/fast_1p32V_m40C: 0.010543 ns, u_north0.return_data[5]$_DFF_PN0_/Q to
           u_dump_output.gen_entry[6].entry_word[5]$_DFF_P_/D
    top  hold/func/fast_1p32V_m40C: 0.010575 ns, the same path

Other figures of its report: 24,093 placed cells, 11,674 cells without
buffers and ties (4,131 registers), utilization 79.99% of the core with the
engines, static drop 0.105% (VDD, at block_diode_208 in the south band below
engine 0) and 0.088% (VSS), coverage 99.2% of lines and 98.6% of branches,
mutants 93.3% (95% in control) with the same three survivors as release 1.0,
clock skew 1.220 ns and port skew 0.267 ns at most.

The project's scripts
~~~~~~~~~~~~~~~~~~~~~

Each ran in run 55's clone on its final files with the routed engine's views,
as ``make signoff`` runs them, and passed:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - flat-timing (293 s)
     - FLAT TIMING PASS: slow setup +0.610 ns, fast hold +0.011 ns; at the
       engine boundary +0.380 ns (slow hold) and +0.106 ns (fast hold)
   * - scan-shift (118 s)
     - 8 of 8 engine chains (longest 812 flops), 38 of 38 top chains
       (longest 883 flops)
   * - fourstate (80 s)
     - FOURSTATE PASS
   * - check-cells (159 s)
     - 52 files hold only approved cells
   * - antenna-strict (1811 s)
     - no gate shape over the kit's limit on either GDS
   * - targets
     - TARGETS PASS, 19 rows: hold buffers 3.76% (engine) and 7.71% (top),
       static drop 0.352% (VDD) and 0.411% (VSS) in all, phase latency 4 at
       every engine, channels 40.00 um

The release runs
~~~~~~~~~~~~~~~~

Commit edf699d records the top's rows of runs/signoff.csv from run 55's
sign-off and empties signoff/pending. ``signoff run --release`` ran at that
commit in two clean clones whose build folders link run 51's engine and run
55's top; the top's levels check read run 51's engine report, as its sign-off
had. The engine's ran from 00:13 to 00:56 and the top's from 00:13 to
01:05, side by side with run 54's layout::

    SIGNOFF PASS engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS spectrometer: 31 passed; not applicable: frozen, rebuilt, faults

Each record check compared 16 of 16 items with runs/signoff.csv. Their bench
checks read 47.8 s (engine, noted over the budget) and 40.1 s (top). The bench
checks noted 41 s (engine) and 44 s (top) for the twelve runs, over the 40 s
budget, on the loaded machine. Neither run found anything open.

The hand-off
~~~~~~~~~~~~

``make handoff`` ran in run 55's clone at edf699d (4 min 56 s)::

    HANDOFF COMPLETE: 32 views and VIEWS.txt, 354.9 MB in build/handoff

VIEWS.txt names commit 1095f71, tree clean, for the engine's final database
(run 51), commit 7051630 with flow/stages/eco_reroute.tcl changed for the top's
(run 55, the reroute stage's fix of 1be4f3d in its working tree), and
edf699d, tree clean, for the hand-off. ``make handoff`` then ran again in run
54's clone on its final databases (4 min 49 s, the same line). Its VIEWS.txt
names 1be4f3d (engine) and edf699d (top and hand-off), each with a clean
tree. 24 of its 32 views have the SHA-256 of run 55's hand-off; the GDS files
and SPEF of both levels differ, in their date stamps only. ``make integration-figures`` and
``make boundary-figures`` on that hand-off gave the figures of the
integration notes. The pins and straps are those of release 1.0. The engine's
models against flat timing at its pins (``make boundary-figures``, 2 threads)
give margins of 0.05 ns (slow hold out of an engine), 0.07 ns (setup out of an
engine) and 0.32 ns (setup into an engine), against 0.33 ns in run 49, and
fast hold into an engine now needs 0.01 ns: at u_engine2/sample_data[5] the
fast models read 0.0007 ns more slack than flat timing.

Against run 49
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Run 49 (release 1.0)
     - Run 55
   * - setup at the sign-off (slow)
     - +0.392 ns
     - +0.610 ns
   * - hold at the sign-off (fast)
     - +0.015 ns
     - +0.011 ns
   * - flat timing: engine boundary, slow and fast hold
     - +0.320, +0.105 ns
     - +0.380, +0.106 ns
   * - synthesized cells; without buffers and ties
     - 11,953; 11,298
     - 12,350; 11,674
   * - placed cells
     - 21,689
     - 24,093
   * - cell area; hold buffers
     - 425,460 um2; 6.23%
     - 465,631 um2; 7.71%
   * - power (workload run)
     - 134.47 mW
     - 135.91 mW
   * - static IR drop, VDD and VSS
     - 0.086%, 0.084%
     - 0.105%, 0.088%
   * - wire length
     - 3.215 m
     - 3.346 m
   * - scan chains of the top's clk_core domain
     - 798 and 799 flops
     - 882 and 883 flops

The mends add 376 cells without buffers and ties, of which 331 are the
configuration's copy at the start write. The hold buffers' share rose from
6.23% to 7.71% of the cell area; the rise was not traced path by path. The
worst setup path moved from the predictor to the dump sequencer's enable of a
clock gate of the predictor.

.. figure:: ../doc/images/spectrometer_layout.png
   :width: 100%

   Run 55's top, drawn from its final GDS at 1600 pixels by
   flow/stages/layout_picture.py: the west end, then the four engines.

Run 56: ``make signoff`` to its end
-----------------------------------

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` started at 02:10 in a clean
clone of 5c23f25 (the design and flow of 710f2bf) beside the specification's
limits, with an empty build folder. Nothing in the clone was changed while it
ran. Each stage's database was compared with run 54's as it was written
(SHA-1 of the file): the engine's synthesized netlist, every database of its
stages and its final database, DEF and netlist are byte for byte run 54's, and
so are the top's synthesized netlist, every database of its stages, its final
database, DEF and netlist. Both final stages record ``commit 5c23f25``, ``tree
clean``.

.. list-table::
   :header-rows: 1

   * - Step (build/signoff_steps)
     - Ran
     - Result
   * - engine layout (``make gds-engine``) and views
     - 02:10 to 04:47
     - final GDS and the three Liberty views written
   * - engine sign-off, beside the top's layout
     - 04:49 to 05:53
     - SIGNOFF PASS, 29 checks passed
   * - top layout (``make gds-spectrometer``)
     - 04:49 to 08:04
     - final GDS written
   * - top sign-off
     - 08:04 to 08:53
     - SIGNOFF PASS, 30 checks passed
   * - flat-timing, scan-shift, fourstate, targets, check-cells,
       antenna-strict
     - 08:53 to 09:34
     - each passed, with run 55's results

The engine's sign-off gave run 49's figures, so ``--record`` left its rows of
runs/signoff.csv as they were::

    figures: bench_channel_msps=5.5003 synth_cells=25279 die_area_um2=3.2474e+06 core_area_um2=3.2217e+06
      cell_area_um2=6.6047e+05 wire_length_um=1.9475e+06 power_mw=29.961 period_ns=11.363
      setup_slack_ns=0.68254 hold_slack_ns=0.050006 timed_endpoints=27156 exceptions=8
      excepted_endpoints=250 max_delays_ns=5
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's sign-off, whose levels check read the engine's report of this run,
gave run 55's figures::

    figures: bench_channel_msps=5.5003 synth_cells=12350 die_area_um2=1.6897e+07 core_area_um2=1.6821e+07
      cell_area_um2=4.6563e+05 wire_length_um=3.3464e+06 power_mw=135.91 period_ns=11.363
      setup_slack_ns=0.61037 hold_slack_ns=0.010543 timed_endpoints=23878 exceptions=15
      excepted_endpoints=6496 max_delays_ns=26.363
    SIGNOFF PASS spectrometer: 30 passed; not applicable: frozen, rebuilt, faults, record

``--record`` wrote both levels' rows of runs/signoff.csv again, and the file
is byte for byte the one committed. Coverage (99.2% of lines, 98.6% of
branches) and mutants (93.3%, 95% in control) are run 55's too.

The scripts gave run 55's results (above, under The project's scripts):

- flat-timing (08:53 to 08:58): FLAT TIMING PASS, slow setup +0.610 ns, fast
  hold +0.011 ns, at the engine boundary +0.380 ns (slow hold) and +0.106 ns
  (fast hold);
- scan-shift (114 s): 8 of 8 engine chains (longest 812 flops) and 38 of 38
  top chains (longest 883 flops) shift;
- fourstate: FOURSTATE PASS (53 s of simulation);
- targets: TARGETS PASS, 19 rows, with hold buffers 3.76% (engine) and 7.71%
  (top), utilization 51.90% and channels of 40.00 um;
- check-cells: 52 files hold only approved cells;
- antenna-strict (09:04 to 09:34): no gate shape over the kit's limit on either
  GDS, worst ratio 0.0 at each.

The twelve bench runs took 48.0 s of simulation in the engine's sign-off, over
the 40 s budget, which the sign-off notes and does not fail, with the top's
layout and the engine's release run beside it, and 37.9 s in the top's.

``signoff run --release`` ran at 5c23f25 in two clean clones whose build
folders link run 56's cells, engine and top; the top's clone holds a copy of
run 56's engine report for its levels check. The engine's ran from 04:54 to
05:43 and the top's from 08:05 to 08:53, each beside run 56's own sign-off
of the same level::

    SIGNOFF PASS engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS spectrometer: 31 passed; not applicable: frozen, rebuilt, faults

Each record check compared 16 of 16 items with runs/signoff.csv. Their bench
checks read 47.8 s (engine, noted over the budget) and 40.1 s (top).

``make handoff`` ran at 5c23f25 in a clean clone whose build folder links run
56's cells, engine and top (08:04 to 08:09)::

    HANDOFF COMPLETE: 32 views and VIEWS.txt, 354.9 MB in build/handoff

Its VIEWS.txt names 5c23f25, tree clean, for both final databases and for the
hand-off. 24 of its 32 views have the SHA-256 of run 54's hand-off, the views
delivered with release 1.1 until now. The GDS files of both levels differ in
their date stamps only (KLayout's layout comparison finds each pair
identical), and the six SPEF files in their date line only. The figures of the
integration notes, made from run 55's hand-off, therefore stand.

Noticed and left alone
----------------------

- The fifth round, which repairs slew and capacitance alone, takes the top's
  fast hold from +0.057 ns to +0.014 ns on its extraction, and the sign-off
  reads +0.011 ns, as in release 1.0 (+0.015 ns). No hold repair follows that
  round.
- The reroute stage's ``return`` at the top level had stood since the stage
  was written; every run before run 55 named a net.
- Synthesis chooses which of two equal registers keeps its name, so the
  crossing's list followed the netlist. A later RTL change can move the name
  again, and the crossings check then fails on the listed name, as here.
