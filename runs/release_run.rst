Release run from a clean checkout (run 16) and the top on the sign-off's extraction (run 17)
============================================================================================

Run 16: ``make signoff`` from a clean checkout
----------------------------------------------

``make signoff`` ran whole at commit 8c26951 on a new machine, with an empty
build folder, from 02:43 to 04:31 (1 hour 48 minutes; four threads a stage, the
sign-off runs at ``-j 4``). Step results, from build/signoff_steps/status:

.. list-table::
   :header-rows: 1

   * - Step
     - Exit status
     - What it gave
   * - engine layout and views
     - 0
     - synthesis 29,672 cells; finishing stage (own extraction) setup +1.688 ns,
       hold +0.097 ns (slow) and +0.032 ns (fast), hold buffers 13,100 of
       756,882 um2 (1.73%): run 15's figures to the picosecond, so the engine's
       stages repeat exactly from the committed files at four threads
   * - signoff-engine
     - 0
     - **SIGNOFF PASS**, 30 checks passed (frozen, rebuilt, levels and faults
       not applicable): setup +0.763 ns (shift, slow), hold +0.058 ns, 33.475
       mW, 27,929 timed endpoints
   * - layout-spectrometer
     - 2
     - the top's global-route stage stopped on its own floor: setup WNS
       -0.304 ns (TNS -0.527 ns) at slow_1p08V_125C after repair, below the
       floor of -0.100 ns, with no overflow (14.08% of the resources used). The
       stage had written 6_groute.odb before the check.
   * - signoff-spectrometer
     - 1
     - no top layout: SIGNOFF FAIL on missing files
   * - flat-timing, scan-shift, fourstate, targets
     - 2
     - no top layout to read
   * - check-cells
     - 0
     - the files that existed hold only approved cells

Run 15's top had not come from the committed flow in one pass: its global route
was run 13's, made on run 8's engine views and eight threads (+0.037 ns at
global route, :doc:`top_route`). On run 15's engine views the same stages read
-0.304 ns there.

What run 16 and its files showed
--------------------------------

- The flow's own extraction (flow/stages/extract.tcl and the finishing stage)
  took each via's resistance from the database, where the estimate's
  ``set_layer_rc -via`` had written 2 ohms a Via1 to Via4 cut, against the
  technology LEF's 20 ohms, and read the nominal capacitance at every corner.
  The sign-off extracts with the LEF's cut resistances and scales capacitance by
  1.12 at the slow corner (max RC) and 0.88 at the fast one (min RC). Run 15's
  top had read +0.141 ns on the flow's extraction and -0.405 ns in the
  sign-off, on a path along the strip; run 17's reads +0.107 and +0.204 ns
  (below).
- The extraction now does the same (flow/stages/kit.tcl: ``extract_corners``,
  ``read_extraction``), and every stage that reads an extraction reads each
  corner's copy: the repair stage, both rounds of the last repair stage, the
  finishing stage, the engine's views and the flat timing. On run 16's final
  engine database, in one session: the old extraction read setup +1.688 ns
  (slow) and hold +0.032 ns (fast) and +0.097 ns (slow); the new one and the
  sign-off run's own parasitics files both read +1.696, +0.022 and +0.100 ns.
- The top's floor for detailed routing is now -0.35 ns (flow/spectrometer/closure.tcl),
  with the reason beside it: the global route reads setup worse than the
  extraction after routing, and run 16's global route had no overflow.
- The second round of the last repair stage at the top lifts the case analysis
  from scan_enable and scan_mode while it sizes and buffers, and sets it again
  before hold repair (``touch_later_free_ports``): the resizer had left the
  scan_mode net unbuffered in both rounds of run 15 while the constraints held
  it constant. At placement that net ran from one sg13g2_buf_8 at x = 974 um
  to the four engines' pins at x = 703 to 6,435 um; the engines' pins carry no
  slew limit, and the antenna diodes beside them, which do, come only at the
  global-route stage.

An RTL change that was tried and not taken
-------------------------------------------

The top's gate simulation fails because the engine's two RTL checks (the
accumulator port's and the sample store's) judge the random start before the
reset has acted. On a separate build, both checks were guarded by the engine's
core reset ahead of its synchronizer, brought to each checking module by a new
input port. With it, all 12 runs of the gate simulation on the top's
synthesized netlist passed (``signoff run signoff/spectrometer.toml --only
gatesim``), and design, bench, coverage and mutants passed with the same four
survivors. But the engine's netlist changed with the new port (the synthesis
keeps the module), and the engine rebuilt from it missed the sign-off's clocks
check: 13 of 203 port registers more than 0.5 ns after the mean clock arrival,
worst u_sample_reader/write_addr_pin[0] at 0.5186 ns (func, slow). There was no
time to rebuild the engine again and the top after it, so the RTL stays at its
freeze and the gate simulation stays open with this result in its pending row.

Run 17: the top on the sign-off's extraction
--------------------------------------------

Run 17 takes run 16's engine (its last repair stage's database) through the
finishing stage and the views again with the new extraction (the netlist and
DEF are unchanged, the LEF is identical, the views' delays move slightly), and
takes run 16's global route of the top, which the new floor passes, through
detailed routing, the repair stage, both rounds of the last repair stage, the
finishing stage and GDS, with the stage files of this commit. These are the
stages that ``make`` would run after the global route; the commands are in
the Makefile's rules and were run one by one, since the build folder held only
run 16's files.

The stages' own figures (slow corner setup, hold at slow and fast, on the
extraction as the sign-off takes it from the repair stage on):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - What it did
     - Result
   * - detailed route (6_droute.tcl)
     - 12 min
     - from run 16's global route
     - 0 violations
   * - repair (6_eco.tcl)
     - 9 min
     - before repair: setup -1.353 ns, hold -1.102 / -0.489 ns; clock groups
       padded; repair_design 157 buffers and 71 cells resized; setup repair
       20 cells resized and left -0.463 ns on one endpoint (RSZ-0062, its
       buffering failed on a net without parasitics); 1,533 hold buffers
     - 2,812 nets routed again, 0 violations, 95 antenna nets repaired
   * - last repair, round 1
     - 10 min
     - on the new extraction setup read -3.390 ns (TNS -263.9 ns): the repair
       stage's repeaters, sized on wire load models; 263 dangling buffers and
       the 32 scan_out repeaters taken out, 3,336 Metal5 gaps closed, 6 clock
       drivers upsized and 1 leaf buffer, 231 drivers upsized, 35 nets buffered,
       68 hold buffers
     - setup -0.808 ns, hold +0.122 / +0.050 ns; 1,133 nets routed again, 0
       violations, antenna 36, 3, then 0 nets
   * - last repair, round 2
     - 7 min
     - case analysis lifted from the scan ports while sizing: 44 buffers on 16
       long nets, scan_mode's among them; setup repair from -0.900 to +0.108 ns
       (11 cells resized, 2 buffers, on recovery paths of the core reset's
       distribution in the west end); 50 hold buffers
     - setup +0.108 ns, hold +0.098 / +0.050 ns; 292 nets routed again, 0
       violations, antenna 7, then 0 nets
   * - finishing (7_finish.tcl)
     - 1 min
     - fill, the VSS Metal5 straps cut back round the 1,517 VDD via pads under
       the spacing (47 straps; added after the first sign-off run below), final
       database, DEF, netlist and each corner's SPEF
     - setup +0.107 ns, hold +0.088 / +0.035 ns; hold buffers 18,465 of
       432,112 um2 of cell area (4.27%); no antenna violation; the worst slew
       2.07 ns against 2.507

The run 17 layout above took about 40 minutes from the global route to GDS on
four threads a stage.

Sign-off runs on run 17's top
-----------------------------

Each ran whole, ``signoff run signoff/spectrometer.toml -j 8``, on run 17's
top and on the engine views and GDS above, after the engine's own whole run on
the same files had ended SIGNOFF PASS (30 checks) in the same build folder.

1. Before the finishing stage cleared the via pads: 23 checks passed, among
   them slack (setup +0.204 ns, hold +0.067 ns), electrical, routing, lvs and
   levels, which failed only on their pending rows from run 15 ("nothing fails
   under the pending row: remove the row"); those rows are gone. Open: gatesim
   (0 of 24, the engine's RTL check from the random start) and drc: 1,517
   M5.b markers, each between the Metal5 pad of a VDD via stack from Metal4 to
   TopMetal1 and a VSS Metal5 strap 0.03 um away, in the bands (rows at y =
   14.8, 60.1, 105.5, 150.9 um and 1,874.5 to 2,101.3 um, every 50.4 um along
   the strip) and the west end. record had no row for the top in
   runs/signoff.csv. Power 151.09 mW, 21,939 timed endpoints.
2. With those via stacks taken out (3,034 vias): stopped after grid failed:
   2,000 cell supply pins cut off VDD. The stacks are the rails' only way up to
   TopMetal1 there, so the finishing stage now cuts the VSS straps back round
   the pads instead.
3. With the straps cut back (``--record``): 28 checks passed; drc found no
   marker (590 rules) and failed only on its pending row from run 14, which is
   gone; gatesim open as before. The figures went to runs/signoff.csv.
4. The same files again with that row gone (``--record``): **SIGNOFF OPEN**, 29 checks passed, gatesim open (0 of 24
   runs: the engine's RTL check, from the random start), frozen, rebuilt,
   faults and record not applicable (record wrote 14 figures to
   runs/signoff.csv). 28 minutes at ``-j 8``. Its summary, copied from its
   output (the last column is the time from the run's start):

   ::

       N/A   frozen       the configuration freezes nothing
       N/A   rebuilt      no [[rebuilt]] view is listed
       PASS  lock         2 of 2 items passed, 0 s
       PASS  design       14 of 14 items passed, 1 s
       PASS  size         2 of 2 items passed, 2 s
       PASS  structure    6 of 6 items passed, 17 s
       PASS  equiv        6 of 6 items passed, 32 s
       PASS  placement    3 of 3 items passed, 193 s
       PASS  crossings    10 of 10 items passed, 211 s
       PASS  grid         7 of 7 items passed, 212 s
       PASS  antenna      1 of 1 items passed, 215 s
       PASS  parasitics   3 of 3 items passed, 217 s
       PASS  electrical   19 of 19 items passed, 218 s
       PASS  slack        39 of 39 items passed, 219 s
       PASS  corners      12 of 12 items passed, 220 s
       PASS  bench        17 of 17 items passed, 239 s
       PASS  coverage     3 of 3 items passed, 257 s
       PASS  macros       7 of 7 items passed, 446 s
       PASS  clocks       22 of 22 items passed, 451 s
       PASS  constrained  19 of 19 items passed, 451 s
       PASS  exceptions   3 of 3 items passed, 452 s
       PASS  sdc          22 of 22 items passed, 455 s
       PASS  power        5 of 5 items passed, 805 s
       OPEN  gatesim      0 of 24 items passed, 847 s
       PASS  routing      6 of 6 items passed, 1062 s
       PASS  ir           2 of 2 items passed, 1195 s
       PASS  lvs          10 of 10 items passed, 1331 s
       PASS  drc          3 of 3 items passed, 1344 s
       PASS  rtl          6 of 6 items passed, 1350 s
       PASS  mutants      2 of 2 items passed, 1475 s
       PASS  levels       1 of 1 items passed, 0 s
       PASS  goals        1 of 1 items passed, 0 s
       N/A   faults       no [[fault]] is listed for this run
       N/A   record       14 figures were written to runs/signoff.csv, not compared

Worst paths in the last run, from its items: setup at slow_1p08V_125C in func,
+0.524 ns, u_predictor.stage[1] to u_dump_seq.dump_state[0]; hold at
fast_1p32V_m40C, +0.067 ns, u_predictor.phase_frac[7] to
u_broadcast.phase_frac[7]; hold at slow_1p08V_125C, +0.137 ns,
u_reg_file.subint[17] to the scan input of u_sequencer.swap_due_q.

Figures of the last run: setup +0.204 ns (the worst setup or recovery slack,
slow), +0.524 ns on register paths (slow, func), hold +0.067 ns (fast) and
+0.137 ns (slow), in both modes; no slew, capacitance or fanout miss (worst
slew 2.064 ns against 2.507); clock pin slew at most 122.55 ps at the typical
corner; port registers within 0.348 ns of the mean arrival; power 151.09 mW in
the workload run, 133.90 mW of it in the engines; static drop 0.105% (VDD) and
0.094% (VSS); 22,262 placed cells, 432,112 um2 of cell area, 3.585 m of wire,
0 router violations, lvs on 252,488 instances. The flow's finishing stage read
setup +0.107 ns and hold +0.088 / +0.035 ns on its own extraction of the same
database, so the flow now reads the top within 0.1 ns of the sign-off and on
the safe side, where run 15's old extraction read +0.141 ns against -0.405 ns.

The project's scripts on run 17's files
---------------------------------------

- scan shift: 8 of 8 engine chains and 38 of 38 top chains shift (90 s).
- four-state: FOURSTATE PASS (55 s).
- approved cells: 22 files hold only approved cells.
- targets: TARGETS PASS, 19 rows: engine utilization 52.37%, channels
  40.00 um, hold buffers 1.73% (engine) and 4.27% (top, 2,541 cells), no
  removed cell in 6 files, phase latency 4 cycles at every engine, static drop
  0.0955% and 0.0998% (engine), 0.105% and 0.0942% (top), 0.200% and 0.194% in
  all.
- flat timing (each level's final netlist and each corner's parasitics, per
  corner and mode): FLAT TIMING FAIL. Setup +0.107 ns (slow, func), +0.203 ns
  (slow, shift); hold on paths across the engines' edges +0.153 ns (slow) and
  +0.009 ns (fast); hold -0.055 ns (slow, 3 endpoints) and -0.047 ns (fast, 2
  endpoints) from the input ports scan_in[33], scan_in[35] and dump_ready to
  registers of the top. The top's sign-off, with the engines as views, passes
  the same paths. Those ports' input delays count from the mean clock arrival
  at the registers, which in the flat session likely takes in the engines'
  26,744 registers too. This was not analysed further; the miss stands in
  signoff/pending.

Run 18: the top with make on this commit's files
------------------------------------------------

To see whether ``make`` now takes the top through, the top was made with
``make ENGINE_VIEWS=build/engine/final ... -o build/engine/final/engine.odb
gds-spectrometer`` at commit dec3de0, in a build folder that held only run
17's engine (its final database, GDS and SPEFs). make wrote the engine's views
again, synthesized the top and ran the top's stages from the floorplan. The
global-route stage stopped on its floor: setup WNS -12.504 ns before repair,
-0.613 ns (TNS -10.0 ns) after it, against -0.35 ns, with no overflow; the setup repair's last
pass read -0.394 ns on u_predictor.phase_high[28]. So ``make signoff`` on this
commit stops at the same place as run 16, and the top's global-route stage
needs work of its own: the stage's timing or its floor, judged from its paths.

Past the floor, the later stages were run one by one on that global route, as
in run 17 (6_droute, 6_eco, both rounds of 6_touch and 7_finish, about 40
minutes): 0 routing violations; the repair stage's setup repair reached
+0.056 ns on its own timing, with 1,722 hold buffers; the first last-repair
round read -3.944 ns before and -0.319 ns after sizing; the second read
+0.208 ns and left +0.205 ns; no antenna net left; 1,517 via pads cleared. The
finishing stage's own extraction read setup +0.149 ns (slow) and +3.950 ns
(fast), hold +0.039 ns (slow) and -0.090 ns at the fast corner (TNS -0.090 ns,
one endpoint), hold buffers 4.74% of 432,956 um2. No sign-off run was made on
these files and they are not the figures of this README; the fast hold miss
after the second round's rerouting is one more reason the top's stages need
another pass.

Run 19: hold-only last-repair rounds and flat timing on run 18's database
-------------------------------------------------------------------------

Run 18's fast hold miss was read on its finishing database, one corner loaded,
with its extraction: u_reg_file.gen_offset[2].channel_offset[1] to the scan
input of gen_offset[3].channel_offset[25], -0.090 ns, a path between two gated
branches of the register file with no cell between the two registers. Before
the second last-repair round the same path read +0.068 ns: the launching
register's output net then carried 0.345 pF, and the round's sizing put a
buffer in front of its other loads. The round's hold repair then read the
extraction again, in which that net still had its old, long wire, so the
register looked slow; once routed and extracted, its output net carried 0.120
pF and the path lost 0.158 ns.

So the top now has two more rounds of the last repair stage that repair hold
alone (``touch_hold_only_rounds``): each reads the routes of the round before,
extracts, repairs hold and routes the changed nets, with no sizing, buffering
or setup repair. Run 19 ran them by hand on run 18's second-round database with
commit 284e898's files:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (slow)
     - Hold (slow)
     - Hold (fast)
     - Nets routed again
   * - third round, extracted before repair
     - +0.149
     - +0.038
     - -0.090
     -
   * - third round, after hold repair
     - +0.149
     - +0.065
     - +0.051
     - 45 (27 new cells)
   * - finishing stage after the third round
     - +0.150
     - +0.069
     - +0.007
     -
   * - fourth round, after hold repair
     - +0.150
     - +0.069
     - +0.051
     - 9 (5 new cells)
   * - finishing stage after the fourth round
     - +0.150
     - +0.069
     - +0.052
     -

The third round's hold buffers split u_north0.return_data[8]'s net, whose other
loads then read +0.007 ns: the same effect, 0.044 ns this time; the fourth round
left 9 nets to route and no loss. Hold buffers are 4.79% of 433,188 um2. No
antenna net is left after either round. The global-route floor is now -1.0 ns
(flow/spectrometer/closure.tcl): run 18's global route at -0.613 ns ended at
+0.150 ns after the stages that repair setup on the extraction.

The flat timing script's port delays now count from the top's own registers
(scripts/flat_timing/session.tcl). In run 17's flat session, scan_in[33]'s
input delay counted from u_engine1/u_sample_reader/write_addr_pin[1], the
register nearest the mean arrival over all of about 30,000 registers (7.358 ns at the
slow corner), where the top's own timing counts from a top register near
8.8 ns; the capturing register's clock came at 8.775 ns, so the flat run read a
hold miss that the top's own sign-off does not. On run 19's files (the top after
the fourth round, run 17's engine views and final engine) the four flat sessions
pass (FLAT TIMING PASS, 4 minutes): setup +0.150 ns (slow, func), +1.361 ns
(slow, shift); hold +0.069 ns (slow) and +0.018 ns (fast); hold across the
engines' edges +0.180 ns (slow) and +0.018 ns (fast). The references chosen:
u_predictor.freq0[9] (slow, mean 8.298 ns) and u_distributor.drops[20] (fast,
3.498 ns) for clk_core. Self-test 5, a sourced file that calls at_mean_arrival
past the copy, fails the session as it must; the four older self-tests still
fail for their own reasons.

The top's gate simulation: the bench holds the design's checks off until the resets have acted
---------------------------------------------------------------------------------------------

The top's gate simulation runs the engine from its RTL, and the engine's two
RTL checks fired from the random start: at the top, the top's reset
synchronizer can start at 0, so the engine's core reset never falls and the
engine's own synchronizer keeps its random 1 until its first clock edge, over
random state. The testbench now calls ``$assertoff`` before anything else and
``$asserton`` once the second reset pulse has been low for 1 us, when every
synchronizer has seen a falling edge and its clock; the RTL is unchanged.
``signoff run signoff/spectrometer.toml --only gatesim`` on run 19's files and
the top's synthesized netlist: 24 of 24 runs pass (the pending row was then the
only failure, since nothing failed under it). The engine's design, bench and
coverage checks pass with the new bench (bench 15 of 15, 11.001 Msps).

Before that, a simulation-only guard in the two RTL checks was tried: a flag
set by the synchronized reset, behind ``ifndef SYNTHESIS`` with the directives
at line ends and SYNTHESIS defined for synthesis, so that the engine's
synthesized netlist stayed byte for byte the same. Its 24 runs passed too, but
the sign-off's design check fails any text that one tool reads and another
does not (rtl/tool_switches, six places), so it was not taken.
