# Concertina-CS

Concertina-CS is the four-engine cyclic spectrometer core of a pulsar-timing ASIC, built for IHP SG13G2 under the
product's approved cell list at 88 MHz. Four channels of complex samples (8-bit I and Q) arrive on a 16-bit valid
link. Each `engine`, a hardened partition placed four times under the top `spectrometer`, multiplies every sample by
the conjugates of itself and the 31 samples before it with 2 lag units in a 16-cycle slot (5.5 Msps a channel), and
folds the products into 128 pulsar phase bins held in two ping-pong sets of SRAM. A dump port streams each finished
sub-integration to the host.

![Routed engine at 2 lag units, streamed from its GDS in run 38: four accumulator SRAMs in the corners, the sample store in the channel](doc/images/engine_layout.png)

![Routed top at 2 lag units, streamed from its GDS in run 38: the west end, four engines with their accumulator SRAMs, the south and north bands](doc/images/spectrometer_layout.png)

The design moved from 4 lag units to 2 by the plan's sizing rule, and the RTL was frozen again at commit f1d7247
with a new outline. **Both levels are signed off at 2 lag units: `make signoff` from a clean checkout at commit
d89987d (run 38, [runs/release_l2.rst](runs/release_l2.rst)) gave SIGNOFF PASS for the engine (29 checks) and
the top (30 checks), and every script after them passed: flat timing, scan shift, four-state, targets, approved
cells and the strict antenna reading.** Figures in this README are run 38's unless a row names another run; the
commits after d89987d change text, comments and run records only.

- Run 35 is `make signoff` from a clean checkout (commits 1c7f8d0 to 5781393, [runs/release_l2.rst](runs/release_l2.rst)).
  Its engine passed its sign-off, and the strict antenna reading of its GDS finds no gate over 200. Its top failed
  fanout at two clock repeaters (mended in commit d4c1047) and the flat timing's fast hold (-0.026 ns).
- The engine's views now carry the sign-off derates (commit b2b9812). write_timing_model sets the constraints'
  derates aside and gives each output its latest arrival, so the top had read hold on the engine's boundary 0.04 to
  0.08 ns better than flat timing. Each setup and hold figure is now written from the engine's own session with its
  derates, and the fast view's clock-to-output arcs give the earliest derated arrival.
- The top's hold-only repair rounds repair to 0.10 ns (commit d89987d): the hold repair had left one net timed on
  an estimate that credited a scan path with 0.077 ns that routing took back (-0.001 ns in run 37).
- Run 39, the top alone on run 35's engine at d89987d, ran ahead of run 38 and gave the same databases; with both
  changes the top passed its sign-off (setup +0.993 ns, hold +0.057 ns, 133.57 mW) and flat timing (fast hold
  +0.016 ns, slow setup +0.829 ns), and `make handoff` wrote all 30 views.
- The engine's port skew is mended: the repair rounds on the routed database move port registers that arrive late
  against the mean clock arrival behind new leaf buffers higher up the register tree (0.316 ns against 0.5, where
  run 32 read 0.622). The diode stage also buffers SRAM outputs whose nets the first finish reads over their load
  limit less a margin (run 34 had failed the sample store's B_DOUT[0] at 72.99 fF against 64).

Layout figures come from runs 29 and 38 (commits f1d7247 and d89987d), each named in its row, and the layout
pictures are run 38's engine and top. The last sign-off of both levels, run 25 at 4 lag units, stays in runs/
and is not the product.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 88 MHz (11.363 ns) | engine setup +0.740 ns (slow), top +0.993 ns (slow), each in its sign-off | run 38 |
| engine setup and hold | 0 ns | setup +0.740 ns, hold +0.071 ns, every corner and mode | engine sign-off, run 38 |
| engine power | | 29.77 mW in the workload run | engine sign-off, run 38 |
| channel rate | 5.5 Msps | 5.5003 Msps (`bench_channel_msps`) | signoff bench, workload run, run 38 |
| testbench | twelve runs, under 40 s | twelve pass in 27.8 s of simulation CPU in run 30's engine sign-off and 38.2 s in a CI run on a loaded machine; the clamp run passes in 16 to 24 s outside them | signoff bench, [runs/bench_mutants.rst](runs/bench_mutants.rst) |
| coverage | 90% lines and branches | 99.2% lines, 98.6% branches, checked in CI | signoff coverage, commit f7d2b0b |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 95.0% (survivors 17, 26 and 101) | signoff mutants, commit f7d2b0b and run 30 |
| engine cells | 17,000 estimate, corrected to about 25,000 | 25,284 synthesized, 28,079 placed, 32,383 final (see Size) | runs/sizing.rst, runs 29 and 35 |
| engine utilization | 52% | 51.89% (601,298 of 1,158,865 um2) | floorplan at freeze, run 29 |
| channels between engines | at most 40 um | 40.00 um | floorplan check, run 29 |
| engine outline | follows from 52% | 1847.52 x 1757.70 um, die 3.2474 mm2 | run 29 |
| top outline | 4:1 strip | 8217.12 x 2056.32 um, 4.00:1, die 16.90 mm2 | run 29 |
| top setup and hold | 0 ns | setup +0.993 ns (slow), hold +0.057 ns, worst over corners and modes, on the engine's views; flat timing of both levels in one session: setup +0.829 ns (slow), hold +0.081 ns (slow) and +0.016 ns (fast) | top sign-off and flat-timing, run 38 |
| top power | | 133.57 mW in the workload run, each engine counted with its own figure (29.77 mW) | top sign-off, run 38 |
| hold buffers | under 10% of cell area | engine 2.79% (18,262 of 655,385 um2), top 6.12% (26,040 of 425,319 um2), on the flow's own report | finishing stage, run 38 |
| approved cells | no removed cell | none in both levels' synthesized and final netlists and databases (6 files in the targets script, 51 in check-cells) | run 38 |
| phase latency | 4 cycles, equal | 4 cycles at every engine on the final netlists (targets script, 19 rows pass) | targets script, run 38 |
| scan shift | every chain | engine 8 of 8, top 38 of 38 chains on the final netlists; the four-state reset run passes | run 38 |
| static IR drop | 2.0% engine, 1.0% top | engine 0.121% (run 36), top 0.086% (VDD; VSS 0.084%) | sign-off ir, runs 36 and 38 |
| sign-off | SIGNOFF PASS at both levels | **engine: SIGNOFF PASS** (29 passed), **top: SIGNOFF PASS** (30 passed), from a clean checkout | runs/signoff.csv, run 38 |
| antenna, strict reading | every gate within 200 | engine: none over 200 on the final GDS, after one diode at an SRAM address pin; top: no gate over 200 on its first stream, so no diode, and none on the final GDS | strict antenna reading (`make antenna-strict`), run 38 |

## Size

The plan's rule sets the lag-unit count after trial synthesis to the one whose engine count lies nearest the 17,000
estimate. That is 2 lag units, and the planned engine size is corrected to about 25,000 synthesized cells, since about
4,800 of its 6,491 flops are storage that every lag-unit count needs ([runs/sizing.rst](runs/sizing.rst)).

| cells | estimate | corrected | synthesized | placed (run 29) | final (run 38) |
|---|---|---|---|---|---|
| engine | 17,000 | about 25,000 | 25,284 | 28,079 | 32,383 |
| top's own logic | 11,000 | | 11,953 | 15,056 | 21,672 |
| whole core (four engines and the top) | 79,000 | about 111,000 | 113,089 | 127,372 | 151,204 |

Synthesized counts are from `make synth-engine` and `make synth-spectrometer` at commit f1d7247, before scan, with
the five memories in the engine. Placed and final counts include buffers, tie cells and memories; final counts
include the clock tree, hold buffers and diodes, and leave out fill. The top's rows leave out its four engines.

## What is closed and what is open

RTL freeze: the RTL is frozen again at commit f1d7247, whose rtl/ tree is that of commit 614ebc6 (2 lag units).
From here an RTL change needs a reason from a report, a review or a failing test, and a change to the architecture a
review by one fresh reviewer, recorded in doc/design_review.rst. At freeze the engine's placed standard cells take
601,298 um2, which at 52% utilization gives an engine of 1847.52 x 1757.70 um (die 3.2474 mm2, 51.89%), and the top
is 8217.12 x 2056.32 um (die 16.90 mm2, 4.00:1) with 40 um channels, a 700 um west end, a 180 um south band and a
110 um north band ([runs/freeze_l2.rst](runs/freeze_l2.rst)). The freeze at 4 lag units (commit 8c26951) and its
sign-off in run 25 stay in runs/ as the earlier freeze; that design is not the product.

Closed at 2 lag units:
- The lag-unit choice and the corrected size ([runs/sizing.rst](runs/sizing.rst)); the specification, interface and
  integration notes; the review table with rows S1 and S2.
- The reference model and the generated cases, with sub-integrations of 9 rotations, the shortest in which a dump
  never delays a swap.
- The testbench, budgeted in core cycles: twelve runs under the 40 s budget, coverage in CI, mutants, and the
  clamped-set dump as a run of its own outside the twelve (`make bench-clamp`, in `make ci`)
  ([runs/bench_mutants.rst](runs/bench_mutants.rst)). `make lag-units` runs the short runs at 3 and 4 lag units.
- Shared tie cells at both levels' placement: one tie cell serves up to 8 loads within 75 um (1,126 in the engine
  where there had been 7,769).
- The freeze above, with both levels placed and their floorplan checks passing.
- The grid stage places every supply via stack clear of the other net's straps: the top's Metal5 straps run midway
  between two rails (offset 9.45 um), 0.58 um from each rail stack's pad, where they stood 0.03 um from it. The
  finishing stage no longer mends the grid. It checks, as both grid stages do, that no two supply shapes stand
  closer than the technology LEF's spacing table asks (`make check-grid-selftest` sees the check fail on a planted
  box). The engine's grid stage also takes out a TopMetal1 via that crowds a larger one of the same net.
- The repair stage after routing times the nets that it changes on placement estimates of their Steiner trees and
  every other net on its extraction, where it had timed the changed nets on wire load models
  ([runs/grid_cuts_repair_estimates.rst](runs/grid_cuts_repair_estimates.rst)).
- The engine's last repair has a third round for slew alone, which buffers at its driver each net that the
  extraction reads over the limit (run 32: no pin over the slew limit, where run 30 had 37).
- The diode stage (flow/stages/6_diodes.tcl): it traces each gate that the strict antenna reading finds over the
  kit's limit to its pin, SRAM pins included, and puts a diode on its net ([runs/antenna_diodes.rst](runs/antenna_diodes.rst)).
  Each level is now filled and streamed once, read strictly, given its diodes and finished again, and `make signoff`
  ends with the strict reading of both final GDS files.
- The engine's port registers: each repair round on the routed database reads the port registers' clock arrival
  against the mean of all registers, and the first two move the late ones behind new leaf buffers higher up the
  register tree (flow/stages/port_clocks.tcl; run 35: 7 registers moved, port skew 0.316 ns against 0.5).
- SRAM output loads: the diode stage, the last edit of the routed database, buffers each SRAM output whose net the
  first finish's extraction reads over its Liberty limit less 25% (run 35: 7 of the sample store's outputs).
- `make signoff` from a clean checkout at 2 lag units: both sign-offs and every script pass (run 38).
- The engine's sign-off: SIGNOFF PASS from a clean checkout (runs 35 and 38).
- The strict antenna reading of both levels' final GDS: no gate over the kit's limit (runs 35 and 38).
- The top's sign-off, drc, lvs and levels among its checks (runs 38 and 39).
- The top's fanout at the clock taps (run 35: 43 and 18 against 8): the tree stage takes the tree builder's
  repeaters off each tap before it clusters (commit d4c1047); runs 38 and 39 passed electrical.
- Flat timing of both levels: the engine's views carry the sign-off derates and the top's hold-only rounds repair to
  0.10 ns; runs 38 and 39 passed it (fast hold +0.016 ns).
- `make handoff` ([runs/handoff.rst](runs/handoff.rst)).

Open (each stands in signoff/pending with its figure):
- The estimate's cut resistances stay at 2 ohms against the technology LEF's 20: with the LEF's values the
  engine's global-route stage stopped on one track of overflow in four gcells by the south pins after the antenna
  repair (run 31).

Noticed and not fixed:
- The antenna repair in the engine's global-route stage inserts jumpers and diodes and then routes again with no
  room for overflow, which is where run 31 stopped; the pin area by the engine's south edge is the tightest part of
  its global route.
- Commit fc45128's message reads as if the saturation run had been tried on both faulty copies of the clamp; it
  was tried on the first only, as runs/bench_mutants.rst says.
- runs/signoff.csv holds the figures that `--record` wrote in run 38, where both sign-offs passed.
- The last repair round's detailed routing reroutes nets that no round changed, and no round reads them again:
  that is how the sample store's B_DOUT[0] grew from 48 to 63 fF (run 34). The diode stage now reads SRAM outputs on
  the first finish; other nets rest on the margins of the rounds.
- The port-register search finds 206 registers where the sign-off counts 205; the worst register at the slow corner
  is the same.
- The top's last repair round, which buffers for slew alone, took the flow's fast hold from +0.060 to +0.009 ns in
  run 38 (-0.006 ns in run 35); no hold repair follows it, so its margin rests on the hold-only rounds' 0.10 ns.
- The top's sign-off reads its worst hold path (u_engine1 to u_north1.return_data[11]) at +0.057 ns, where the
  flat session reads +0.016 ns and the flow's own report on the engine's views +0.009 ns; the sign-off's reading
  was not examined further.
- The fast views' clock-to-output arcs, moved to the earliest derated arrival, read setup at the fast corner up to
  about 0.05 ns early; flat timing reads setup on the netlists (fast +3.863 ns in runs 38 and 39).
- The flow's own report counts antenna diodes as fanout; the sign-off counts them as capacitance.
- A last-repair round reads a net that its own sizing or hold buffers split with the net's old extracted wire; the
  hold-only rounds at the top converge on it.

## Tools

The project needs the installed `signoff` command, which is the sign-off: only its SIGNOFF PASS counts as signed off.
It also uses OpenROAD, OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and
pytest, and the IHP SG13G2 kit with its SRAMs.

## Test command

    make ci

This runs the model's tests, the sign-off tool's function checks (lock, design, bench, coverage, mutants), the
clamped-set dump run, both levels through placement with the floorplan, scan, flow-log and approved-cell checks and
their failure tests, the self-tests of the strict antenna check and of the grid's spacing check, and the tool's
early run on both placed databases.

## Sign-off

    make signoff

This builds both levels from a clean checkout to GDS (the engine first, then its views from the routed database, one
corner a session), runs `signoff run` on the engine beside the top's layout, then on the top, then the project's own
scripts: `flat-timing`, `scan-shift`, `fourstate`, `targets`, `check-cells` and `antenna-strict`, each of which has a
`-selftest` target that must see it fail on a planted fault. Each level is streamed once before its final finishing
stage, so that the strict antenna reading of that stream can name the gates that get a diode. The step results land
in build/signoff_steps/. After a change that moves the main figures, `make signoff SIGNOFF_FLAGS=--record` renews
runs/signoff.csv. At 2 lag units it passed every step from a clean checkout at commit d89987d in 4 hours 45
minutes on 4 threads a stage (run 38, [runs/release_l2.rst](runs/release_l2.rst)).

`make handoff` copies or writes both levels' GDS, abstract LEF, Liberty at slow, typical and fast, final netlist,
SPEF at each corner, each mode's SDC and the removed-cell list from the final databases that `make signoff` leaves
into build/handoff/, and fails when a view is missing or empty ([runs/handoff.rst](runs/handoff.rst)).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| tb/ | the self-checking top-level testbench and the four-state reset simulation |
| model/ | the reference model and the generator of tests/cases/ |
| flow/ | synthesis settings, constraints and the floorplan, scan, power-grid, placement, clock-tree, routing and finishing stages |
| scripts/ | the approved-cell script and the project's own checks: flat timing, scan shift, targets, strict antenna |
| signoff/ | sign-off configurations and the specification's locked limits |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the table of runs and their records |
