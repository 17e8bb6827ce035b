Release 1.0: the engine closed with the LEF's cut resistances, and the release runs (runs 46 to 49)
===================================================================================================

Runs 42 and 44 left the engine short of sign-off with the technology LEF's
cut resistances in the estimate (:doc:`cut_resistance`): setup -0.143 ns and
hold -0.086 ns in run 42, setup -0.107 ns in run 44. Two changes to the last
repair's rounds mend both, and the release run then built both levels from a
clean clone.

Setup: a buffer at each slow driver of a setup path
---------------------------------------------------

Run 44's worst path, read on its final database and extraction at the slow
corner (u_preacc/add_restart to u_preacc/lag_imaginary[772], -0.107 ns),
crosses the sample store twice. The cells of the cone lie north of the store
at y = 952 to 971 um, except u_preacc/_1392_ (sg13g2_nand3_1) at y = 793.80
um, south of it. _1392_ has two inputs and one load in the south
(_1388_, _1391_ and _1508_) and one input and two loads in the north, so
global placement, whose wire model is the pins' bounding box and cannot see
that no vertical layer crosses the store, had no reason to prefer either
side. The two nets between the sides run round the store's east end::

    2    0.130    1.715    1.425    9.193 ^ u_preacc/_1390_/Y (sg13g2_xnor2_1)
    3    0.121    1.820    2.176   11.369 v u_preacc/_1392_/Y (sg13g2_nand3_1)

(fanout, capacitance in pF, slew, delay and arrival in ns). Neither cell has a
larger size in the library, and the setup repair of run 44's second round,
timed on placement estimates that see these nets straight, gained 0.78 ns that
the routing of its changes took back.

A buffer at the driver makes the net's delay depend little on its wire. In the
same session, an sg13g2_buf_8 at the output of each of the two cells, with the
two new nets on placement estimates and every other net on the extraction,
read +0.693 ns for the worst path (lag_real[799], on the same cone), where the
path above had read -0.107 ns. Commit 03dc77c makes this a step of the
engine's second round: each driver on a slow-corner path under the round's
setup margin (0.40 ns) whose slew exceeds 1.0 ns and which has no larger
approved size gets the round's driver buffer at its output. Drivers with a
larger size are left to the setup repair, whose sizing keeps the extracted
net.

Hold: the slew round repairs hold
---------------------------------

In run 42 the second round's hold repair ended at +0.050 ns at the fast
corner, and the third round's extraction read -0.086 ns, which no later stage
repaired and the sign-off failed on. Run 46 (below) repeated it to the
picosecond with the setup fix in place. There the worst path is a scan path
with no cell between its flops, from u_phase_binner/phase_pin[26] to
u_sample_reader/index_pin[5], whose clock arrives 0.4 ns later than the
launch's::

    1.044 ^ u_phase_binner/phase_pin[26]$_DFF_P_/CLK
    1.191 v u_sample_reader/index_pin[5]$_DFF_P_/SCD
    1.439   clock network delay at the capture flop
   -0.086   slack (VIOLATED)

The second round moves late port registers behind new leaf buffers, on
estimates of the new clock nets, and its hold repair sees the moved clocks
only as estimated. Commit 7eabe68 lets the third round, which sizes and
buffers for slew and capacitance, repair hold after that at the same margin
(0.05 ns), so that the round which routes last is followed by a hold repair on
its own extraction. The top's rounds are unchanged.

Run 46: the engine from run 42's first round
--------------------------------------------

Run 46 tested both changes ahead of the release run, in a clean clone whose
build folder took run 42's stages up to the first round of the last repair.
Neither commit changes what those stages read (the second round's setup step
and the third round's hold repair are switched on by round), and run 47 below
repeated the first round's log line for line. The second round ran at 03dc77c,
the third round and everything after it at 7eabe68. The top was not run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup
     - Slow hold
     - Fast hold
   * - second round, extraction before repair
     - +0.076 ns
     - +0.043 ns
     - -0.020 ns
   * - second round, after the buffers at two drivers
     - +0.708 ns
     - 
     - 
   * - second round, after hold repair (69 hold buffers)
     - +0.708 ns
     - +0.085 ns
     - +0.050 ns
   * - third round, extraction before repair
     - +0.751 ns
     - -0.015 ns
     - -0.086 ns
   * - third round, after 15 driver buffers and hold repair (52 hold buffers)
     - +0.751 ns
     - +0.053 ns
     - +0.050 ns
   * - finishing stage, after the diode stage
     - +0.683 ns
     - +0.053 ns
     - +0.050 ns

The second round found four drivers over 1.0 ns on paths under 0.40 ns, buffered
the two without a larger size (u_preacc/_1392_ at 1.835 ns and _1390_ at
1.528 ns) and left u_preacc/place4537 (sg13g2_buf_1) and _1503_
(sg13g2_nor2b_1) to the setup repair, which had nothing to do once the slow
corner stood at +0.708 ns. The engine's sign-off passed::

    figures: bench_channel_msps=5.5003 synth_cells=25279 die_area_um2=3.2474e+06 core_area_um2=3.2217e+06
      cell_area_um2=6.6047e+05 wire_length_um=1.9475e+06 power_mw=29.961 period_ns=11.363
      setup_slack_ns=0.68254 hold_slack_ns=0.050006 timed_endpoints=27156 exceptions=8
      excepted_endpoints=250 max_delays_ns=5
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Hold buffers came to 3.76% of the cell area (24,828 of 660,474 um2). The
worst setup path is now u_preacc/add_restart to u_preacc/lag_real[799] at
+0.683 ns. The worst hold path at the fast corner runs from
u_flush_ctrl/u_spill/head_real[4] to g_acc_port[0].u_acc_port/addend_real[4]
(+0.050 ns), and at the slow corner from
g_acc_port[3].u_acc_port/command_data[7] to capture[5], a scan path
(+0.053 ns).

Run 47: ``make signoff`` from a clean clone
-------------------------------------------

Run 47 was the first release run. ``make signoff THREADS=4 SIGNOFF_FLAGS=--record``
started at 21:32 in a clean clone of commit 03dc77c beside the specification's
limits (``signoff lock``: LOCK PASS), with an empty build folder. While its
routing stage ran, the clone was brought forward to 7eabe68 (the slew round's
hold repair), before the last repair's first round, the first stage that
reads what that commit changed. The two files that 7eabe68 changes and that
the clock-tree and global-route stages also list as inputs
(flow/engine/closure.tcl and flow/stages/6_touch.tcl) took their clone date
again, so that those finished stages, which do not read the new setting,
stood. The final stage's source.txt records ``commit 7eabe68``, ``tree clean``
for the engine.

The engine's stage logs, leaving out the lines that give run times and
memory, equal run 42's from the floorplan to the first round and run 46's
from there on (the second and third rounds, the diode stage and the finishing
stage), and the final netlist and
the slow model are byte for byte run 46's. The engine's layout took 1 hour
32 minutes (final database at 23:04), and its sign-off, with ``--record``,
passed at 23:41 with run 46's figures, which renewed the engine's rows of
runs/signoff.csv::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its worst paths (slack check)::

    setup/func/slow_1p08V_125C: 0.68254 ns, u_preacc/add_restart$_DFFE_PP_/Q to u_preacc/lag_real[799]$_DFF_P_/D
    hold/func/fast_1p32V_m40C: 0.050006 ns, u_flush_ctrl/u_spill/head_real[4]$_DFF_P_/Q to
      g_acc_port[0].u_acc_port/addend_real[4]$_DFF_P_/D
    hold/func/slow_1p08V_125C: 0.053269 ns, g_acc_port[3].u_acc_port/command_data[7]$_SDFF_PP0_/Q to
      g_acc_port[3].u_acc_port/capture[5]$_DFF_P_/SCD

and from the same report: port skew 0.348 ns (at most 0.5) at the slow
corner, clock slew 123.6 ps (at most 150), static drop 0.247% on VDD and
0.322% on VSS (the engine's share is 2%), 29.96 mW in the workload run, no
DRC, LVS, antenna or routing fault.

.. figure:: ../doc/images/engine_layout_run47.png
   :width: 100%

   Run 47's engine, drawn from its final GDS at 1200 pixels by
   flow/stages/layout_picture.py: the four accumulator SRAMs in the corners,
   the sample store in the middle of the channel, and the spine that joins
   the channel to the south and north pin edges.

The engine's release run
------------------------

``signoff run signoff/engine.toml -j 4 --release`` ran at commit 8b65067,
which adds to 7eabe68 only records (the engine's rows of runs/signoff.csv,
signoff/pending without the engine's setup row, this record) and a correction
to doc/spec.rst. It ran in a second clone whose build folder links run 47's
engine, so that the release run's reports did not replace those of the record
run, which the top's levels check reads. It passed, with the record compared::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run 47's top
------------

Beside the engine's sign-off, the top's layout was built on run 47's routed
engine views (final database at 00:45; the top's source.txt records
7eabe68 with runs/signoff.csv changed, which the engine's ``--record`` had
written in the clone before the top's final stage ran). The flow's own
figures at the finishing stage: setup +0.392 ns (slow), hold +0.260 ns
(slow) and +0.015 ns (fast), hold buffers 6.23% (26,519 of 425,460 um2).
The fifth round, which repairs slew alone, had taken fast hold from +0.048 ns
to +0.021 ns on its extraction.

The top's sign-off failed on one item::

    FAIL  routing      5 of 6 items passed, 921 s
        fail rules/Min_Area/Metal1: 1 in .../routing/violations.txt: net8720 at 115.680 168.420 um
    figures: ... cell_area_um2=4.2546e+05 wire_length_um=3.2154e+06 power_mw=134.47
      setup_slack_ns=0.39176 hold_slack_ns=0.015187 ...
    SIGNOFF FAIL spectrometer (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, faults, record

net8720 runs from the repeater wire8726 (sg13g2_buf_8, at x = 113.76 um,
y = 162.54 um in the west end) to u_engine0/scan_in[1] and a block diode. The
detailed route of every round had reported no violation, and the rounds' DRC
reports are empty. Run 21 met the same kind of violation (Metal1 minimum area
on net9413) and cleared it by routing that net again. Every other check
passed, the levels check among them on run 47's engine. Its worst paths::

    setup/func/slow_1p08V_125C: 0.39176 ns, u_predictor.stage[7]$_DFF_PN0_/Q to u_dump_seq.guard_timer[5]$_DFFE_PN0P_/D
    hold/func/fast_1p32V_m40C: 0.015196 ns, u_north0.dump_set$_DFF_PN0_/Q to u_dump_seq.old_set_busy$_DFF_PN1_/SCD

``make signoff`` ended at 01:40, after 4 hours 7 minutes, with exit status 2.
Its step results (build/signoff_steps/status) were 0 for the engine's layout
and sign-off and the top's layout, 1 for the top's sign-off, and 0 for every
script: flat timing (slow setup +0.392 ns, fast hold +0.015 ns, and at the
engine boundary +0.320 ns of slow and +0.105 ns of fast hold), scan shift
(8 of 8 engine chains, 38 of 38 top chains), the four-state reset run, the
targets script (utilization 51.90%, hold buffers 3.76% and 6.23%, IR drop
0.334% and 0.406% in all, phase latency 4 at every engine), the approved-cell
check (51 files) and the strict antenna reading (no gate shape over the
kit's limit on either GDS). So ``make signoff`` at 7eabe68 does not pass, and
the release run is not complete: the top's release run was not started.

Run 48: the top with a metal-only ECO stage
-------------------------------------------

Commit 7135093 adds a stage to the top's flow after the fifth round:
flow/stages/eco_reroute.tcl (written for run 21) takes the wires of the nets
that the closure settings name (``reroute_nets``, now net8720) and routes them
again on their global-route guides, every other wire kept; the first finish
then reads its database. Run 48 took run 47's build folder up to the fifth
round, in a clean clone of 7135093, and ran ``make gds-spectrometer`` on run
47's engine views: the stage routed net8720 again on its 13 guides, with 0
violations after the router's last iteration and no antenna net.
The flow's figures at the finishing stage are run 47's (setup +0.392 ns,
fast hold +0.015 ns, hold buffers 6.23%). Its sign-off, with ``--record``,
passed::

    figures: bench_channel_msps=5.5003 synth_cells=11953 die_area_um2=1.6897e+07 core_area_um2=1.6821e+07
      cell_area_um2=4.2546e+05 wire_length_um=3.2154e+06 power_mw=134.47 period_ns=11.363
      setup_slack_ns=0.39176 hold_slack_ns=0.015187 ...
    SIGNOFF PASS spectrometer: 30 passed; not applicable: frozen, rebuilt, faults, record

and its figures renewed the top's rows of runs/signoff.csv. The project's
scripts on run 48's files passed: flat timing (the same figures as run 47's),
scan shift (8 of 8 and 38 of 38 chains), the four-state reset run, the
targets script, the approved-cell check (52 files, the reroute stage's
database among them) and the strict antenna reading (no gate shape over the kit's limit on either GDS).

Run 48 is not a whole ``make signoff``: its top took run 47's stages up to
the fifth round, which commit 7135093 does not change, and its engine is run
47's. The release still needs one whole ``make signoff`` at the current commit.

.. figure:: ../doc/images/spectrometer_layout.png
   :width: 100%

   Run 48's top, drawn from its final GDS at 1600 pixels by
   flow/stages/layout_picture.py: the west end, then the four engines.

The top's release run on run 48
-------------------------------

``signoff run signoff/spectrometer.toml -j 4 --release`` ran at commit
88c55bf (run 48's top rows in runs/signoff.csv, signoff/pending with the
release rows), in a third clone whose build folder links run 48's top, run
47's engine and the engine's sign-off report of run 47 that the levels check
reads. It passed, with the record compared::

    SIGNOFF PASS spectrometer: 31 passed; not applicable: frozen, rebuilt, faults

With the engine's release run above, both levels pass the release bars on
the layouts of runs 47 and 48. This is not release 1.0: the top's layout did
not come from one whole ``make signoff``, and no commit is tagged.

Run 49: the release run of release 1.0
--------------------------------------

Commit 772e699 carries the reroute stage and changes nothing that a stage
reads after 7135093: only records, documents, pictures, the README and
signoff/pending. Run 49 is ``make signoff THREADS=4`` without ``--record`` in
a clean clone of 772e699 beside the specification's limits (the lock check of
both sign-offs passed, 2 of 2 items each), with an empty build folder. It started at 02:40 and
ended at 06:55, after 4 hours 15 minutes, with exit status 0. Its step results
(build/signoff_steps/status)::

    0 signoff-engine
    0 layout-spectrometer
    0 signoff-spectrometer
    0 flat-timing
    0 scan-shift
    0 fourstate
    0 targets
    0 check-cells
    0 antenna-strict

Both final stages record ``commit 772e699``, ``tree clean``.

The engine's stage logs, leaving out the lines that give run times and
memory, equal run 47's line for line, and its final database and netlist are
byte for byte run 47's. The top's stage logs equal run 47's up to the fifth
round and run 48's from the reroute stage on, and its final database,
netlist and DEF are byte for byte run 48's. The GDS files and SPEF differ from
runs 47 and 48 only in their date stamps. So run 49 repeats runs 47 and 48
exactly, in one ``make signoff`` at one commit.

The sign-offs::

    figures: bench_channel_msps=5.5003 synth_cells=25279 die_area_um2=3.2474e+06 core_area_um2=3.2217e+06
      cell_area_um2=6.6047e+05 wire_length_um=1.9475e+06 power_mw=29.961 period_ns=11.363
      setup_slack_ns=0.68254 hold_slack_ns=0.050006 ...
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_channel_msps=5.5003 synth_cells=11953 die_area_um2=1.6897e+07 core_area_um2=1.6821e+07
      cell_area_um2=4.2546e+05 wire_length_um=3.2154e+06 power_mw=134.47 period_ns=11.363
      setup_slack_ns=0.39176 hold_slack_ns=0.015187 ...
    SIGNOFF PASS spectrometer: 31 passed; not applicable: frozen, rebuilt, faults

Each report.json gives the same figures as runs 47 and 48 (engine) and 48
(top), except the bench's simulation time (24.8 s and 25.2 s). The record
check compared them with runs/signoff.csv (16 of 16 items at each level).
Worst paths (slack check)::

    engine  setup/func/slow_1p08V_125C: 0.68254 ns, u_preacc/add_restart$_DFFE_PP_/Q to u_preacc/lag_real[799]$_DFF_P_/D
    engine  hold/func/fast_1p32V_m40C: 0.050006 ns, u_flush_ctrl/u_spill/head_real[4]$_DFF_P_/Q to
              g_acc_port[0].u_acc_port/addend_real[4]$_DFF_P_/D
    top     setup/func/slow_1p08V_125C: 0.39176 ns, u_predictor.stage[7]$_DFF_PN0_/Q to u_dump_seq.guard_timer[5]$_DFFE_PN0P_/D
    top     hold/shift/fast_1p32V_m40C: 0.015187 ns, u_north0.dump_set$_DFF_PN0_/Q to u_dump_seq.old_set_busy$_DFF_PN1_/SCD

Every script passed: flat timing (slow setup +0.392 ns, fast hold +0.015 ns,
and at the engine boundary +0.320 ns of slow and +0.105 ns of fast hold, the
same table as run 48's), scan shift (8 of 8 engine chains, 38 of 38 top
chains), the four-state reset run, the targets script (19 rows: utilization
51.90%, hold buffers 3.76% and 6.23%, IR drop 0.334% and 0.406% in all, phase
latency 4 at every engine), the approved-cell check (52 files) and the strict
antenna reading (no gate shape over the kit's limit on either GDS). So
``make signoff`` at 772e699 passes.

The release runs
~~~~~~~~~~~~~~~~

Commit ef1fa90 empties signoff/pending, and adds to 772e699 only
``make boundary-figures`` (a measurement that ``make signoff`` does not run)
and records. ``signoff run --release`` ran at that commit in two further
clean clones whose build folders link run 49's engine and top, so that the
release runs' reports did not replace those of run 49. The engine's ran
beside run 49's top sign-off and took 30 min 32 s. The top's started when run
49's top sign-off ended, read the engine's release report in its levels check,
and took 31 min 43 s::

    SIGNOFF PASS engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS spectrometer: 31 passed; not applicable: frozen, rebuilt, faults

Neither found anything open.

The hand-off
~~~~~~~~~~~~

``make handoff`` ran in run 49's clone on its final databases (2 min 51 s)::

    HANDOFF COMPLETE: 32 views and VIEWS.txt, 345.5 MB in build/handoff

VIEWS.txt names commit 772e699, tree clean, for both final databases and for
the hand-off itself. Every view but the GDS files and the SPEF, whose date
stamps differ, has the SHA-256 of a hand-off of runs 47 and 48 taken before
run 49 ended. ``make integration-figures`` on run 49's hand-off gave the same
pin, strap and clock tables as on that earlier hand-off, and
``make boundary-figures``, first on runs 47 and 48's files and then again on
run 49's in the top's release clone (ef1fa90, 8 min 33 s), gave
the same lines both times and the margins of the integration notes (0.05,
0.07 and 0.33 ns, the same as run 38's). The integration notes now give run
49's figures.

CI (``.ci/run`` with an empty HOME, on a clean clone of 0755507, the records
of this run) passed in 6 min 56 s.

Against run 38
~~~~~~~~~~~~~~

Run 38 (commit d89987d) was the last whole sign-off before this release. Its
sign-off read the platform's older copy of the standard-cell Liberty, which
read the top's hold 0.048 ns kinder (:doc:`boundary_hold`); run 49's reads the
kit's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 38 (engine; top)
     - Run 49 (engine; top)
   * - estimate's Via1 to Via4 cut resistance
     - 2 ohms
     - 20 ohms (technology LEF)
   * - sign-off
     - PASS; PASS
     - PASS; PASS, and PASS with ``--release``
   * - setup at the sign-off (slow)
     - +0.740; +0.993 ns
     - +0.683; +0.392 ns
   * - hold at the sign-off
     - +0.071; +0.057 ns
     - +0.050; +0.015 ns
   * - flat timing: slow setup, fast hold
     - +0.829, +0.016 ns
     - +0.392, +0.015 ns
   * - power (workload run)
     - 29.77; 133.57 mW
     - 29.96; 134.47 mW
   * - static IR drop, VDD and VSS
     - 0.121%, 0.110%; 0.086%, 0.084%
     - 0.247%, 0.322%; 0.086%, 0.084%
   * - die area
     - 3.2474; 16.8970 mm2
     - 3.2474; 16.8970 mm2
   * - cell area (sign-off)
     - 655,385; 425,319 um2
     - 660,474; 425,460 um2
   * - hold buffers
     - 2.79%; 6.12%
     - 3.76%; 6.23%
   * - wire length
     - 1.888; 3.242 m
     - 1.948; 3.215 m

The top's setup fell from +0.993 to +0.392 ns. The kit's Liberty alone
reads run 38's top at +0.829 ns (flat timing). The rest was not traced path by
path; run 49's worst setup path lies inside the top's own logic
(u_predictor.stage[7] to u_dump_seq.guard_timer[5]). Hold at the top is thin,
+0.015 ns; the fifth round, which repairs slew alone, took it from +0.048 ns.

.. figure:: ../doc/images/spectrometer_layout.png
   :width: 100%

   Run 49's top, drawn from its final GDS at 1600 pixels by
   flow/stages/layout_picture.py: the west end, then the four engines. The
   picture is byte for byte run 48's.

Run 49's engine, drawn from its final GDS at 1200 pixels, is byte for byte
the picture of run 47 above (doc/images/engine_layout_run47.png).

Noticed and left alone
----------------------

- ``make signoff SIGNOFF_FLAGS=--record`` writes runs/signoff.csv in the
  checkout when the engine's sign-off ends, before the top's final stage
  runs, so run 47's top source.txt reads "tree dirty" with that one file. A
  ``make signoff`` without ``--record``, on a committed record, avoids it, as
  run 49 did.
- The reroute stage names its nets. It mends the violation that run 47's
  sign-off found, and would not see a new one on another net; the routing
  checker that the sign-off reads did not report it in any round. The same
  kind of violation met run 21.
- The top's fifth round, which repairs slew alone, took the fast corner's hold
  from +0.048 ns to +0.021 ns on its extraction, and the sign-off read
  +0.015 ns. The top has no hold repair after that round.
- The engine's static drop rose from 0.121% and 0.110% (run 38) to 0.247% and
  0.322%, worst at hold buffers by the south pins, within its 2% share.
- The engine's second round leaves one detoured net (u_preacc/_0288_, pins
  208 um apart, route 626 um) after its incremental global route, as its log
  reports in runs 46 and 47.
