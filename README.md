# Concertina-CS

Concertina-CS is the four-engine cyclic spectrometer core of a pulsar-timing ASIC, built for IHP SG13G2 under the
product's approved cell list at 88 MHz. Four channels of complex samples (8-bit I and Q) arrive on a 16-bit valid
link. Each `engine`, a hardened partition placed four times under the top `spectrometer`, multiplies every sample by
the conjugates of itself and the 31 samples before it, and folds the products into 128 pulsar phase bins held in two
ping-pong sets of SRAM. A dump port streams each finished sub-integration to the host.

![Routed engine, streamed from its GDS: four accumulator SRAMs in the corners, the sample store in the channel](doc/images/engine_layout.png)

![Routed top, streamed from its GDS: the west end, four engines with their accumulator SRAMs, the south and north bands](doc/images/spectrometer_layout.png)

Both levels are routed, repaired on extracted parasitics, given a last repair stage in rounds
(flow/stages/6_touch.tcl) and streamed to GDS. **Both levels sign off: SIGNOFF PASS.** Run 25 ran `make signoff`
whole from a clean checkout at commit c31e64d, in 3 hours 51 minutes: both levels went to GDS, both sign-off runs
passed (engine 29 checks, top 30) and so did every one of the project's scripts
([runs/release_run.rst](runs/release_run.rst)). Both layouts repeat the earlier runs' exactly: the engine's files equal
runs 20 and 23's, and the top's final files equal run 24's, apart from the dates in the GDS and SPEF (the top's
placement differed from run 23's in the mirroring of two cells; every database from the tree stage on was the same).
Layout, sign-off and script figures come from run 25 (commit c31e64d); the worst paths quoted in runs/release_run.rst
come from run 24, on the same top files. The function figures come from the sign-off tool's function checks in run
25, on the testbench whose saturation run gained a core reset in a saturating flush
([runs/bench_mutants.rst](runs/bench_mutants.rst)).

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 88 MHz (11.363 ns) | engine setup +0.735 ns (slow) in its sign-off run; top +0.144 ns (worst setup or recovery, slow) in its sign-off run, +0.050 ns on the flow's own extraction | run 25 |
| engine setup and hold | 0 ns | setup +0.735 ns, hold +0.068 ns, every corner and mode | engine sign-off, run 25 |
| engine power | | 33.49 mW in the workload run | engine sign-off, run 25 |
| channel rate | 11.0 Msps | 11.001 Msps (`bench_channel_msps`) | signoff bench, workload run |
| testbench | twelve runs, under 40 s | twelve pass in 38.8 s (top run) and 36.5 s (engine run) of simulation CPU, with no note from the check; run 24 read 43.1 and 49.9 s on a more loaded machine (25.0 and 29.3 s before the saturation run's core reset) | signoff bench, run 25 |
| coverage | 90% lines and branches | 99.2% lines, 98.6% branches, checked in CI | signoff coverage |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 95.0% (three survivors, runs/bench_mutants.rst) | signoff mutants |
| engine cells | 17,000 estimate, 34,000 ceiling | 29,672 synthesized (28,119 without buffers and ties), 39,100 placed with 7,769 tie cells | runs/sizing.rst |
| engine utilization | 52% | 52.37% (701,868 of 1,340,086 um2) | targets script, run 25 |
| channels between engines | at most 40 um | 40.00 um | targets script, run 25 |
| engine outline | follows from 52% | 1870.56 x 1833.30 um, die 3.4293 mm2 | targets script, run 25 |
| top outline | 4:1 strip | 8309.28 x 2131.92 um, 3.90:1, die 17.71 mm2 | run 10 floorplan |
| top setup and hold | 0 ns | setup +0.144 ns (slow), hold +0.065 ns (fast), in both modes | top sign-off run, run 25 |
| top power | | 150.82 mW in the workload run, each engine counted with its own 33.49 mW | top sign-off run, run 25 |
| hold buffers | under 10% of cell area | engine 1.84% (13,949 of 757,810 um2), top 4.39% (18,861 of 429,514 um2) | targets script, run 25 |
| approved cells | no removed cell | none in both levels' synthesized and final netlists and databases (6 files in the targets script, 43 in check-cells) | targets script, check-cells, run 25 |
| phase latency | 4 cycles, equal | 4 cycles at every engine on the final netlists | targets script, run 25 |
| scan shift | every chain | engine 8 of 8, top 38 of 38 chains on the final netlists | scan shift script, run 25 |
| static IR drop | 2.0% engine, 1.0% top | engine 0.0955% (VDD) and 0.0998% (VSS), top 0.0958% and 0.0974%, 0.191% and 0.197% in all | targets script from both sign-off runs, run 25 |
| sign-off | SIGNOFF PASS at both levels | engine SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks (in a clone, lock has no lock folder to compare; it passed on the same files at commit 4c4697a and in run 24) | make signoff, run 25 |
| flat timing | both levels in one session | setup +0.050 ns, hold +0.091 ns (slow) and +0.015 ns (fast), every corner and mode | flat timing script, run 25 |
| antenna, strict reading | not measured by the sign-off | worst ratio 213.6 against the kit's 200, within 220 | make antenna-strict, run 26 |

## What is closed and what is open

RTL freeze: the RTL is frozen at commit 8c26951's tree, unchanged since. From here an RTL change needs a reason from a
report, a review or a failing test, and a change to the architecture a review by one fresh reviewer, recorded in
doc/design_review.rst. At freeze the engine's placed cell area is 701,868 um2, which at 52% utilization gives the
engine outline of 1870.56 x 1833.30 um (die 3.4293 mm2), and the top's outline is 8309.28 x 2131.92 um (die 17.71
mm2, 3.90:1) with 40 um channels, a 700 um west end, a 180 um south band and a 110 um north band. Two RTL changes
were tried for the gate simulation and not taken (runs/release_run.rst); the testbench change that closed it leaves
the RTL as it was.

Closed: the specification, interface and review table; the reference model; the RTL of both levels; the testbench,
coverage (in CI) and mutants; the approved-cell script and check; constraints for both modes at both levels; both
levels through placement with their checks; the clock trees, global and detailed routes, repair stages, the last
repair stage (two rounds in the engine; at the top two rounds, two that repair hold alone and one for slew), GDS and views
written from the routed engine one corner per session; the flow's extraction as the sign-off takes it; the
project's own scripts (flat timing, scan shift, four-state simulation, targets, approved cells), each seen to fail on
its planted fault. The flat timing script now counts the top's port delays from the top's own registers, as the
top's timing does; it had read hold misses from the engines' earlier mean arrival.

**Both levels sign off, from a clean checkout.** `make signoff` at commit c31e64d (run 25) rebuilt both levels and
signed both off: the engine with 29 checks passed, the top with 30 (drc with the kit's deck without its extra
rules, as a release run of over 10,000 cells takes it; lock not applicable in a clone, and passed on the same files
at commit 4c4697a and in run 24). Both gate simulations pass 24 of 24 runs. Flat timing, scan shift (38 of 38 top
chains, 8 of 8 engine chains), the four-state run, the approved-cell check (43 files) and the targets script (19 rows)
pass in the same run.

The top's clock-tree and global-route stages now route a detoured clock net anew before they time it
(flow/stages/clock_detours.tcl), as the repair stage after routing already did. In run 20 one register-file tree
net had gone round engine 0 in the tree stage's global route and cost the top its tree. In run 23 each of the two
stages found one such net, and the top went from a clean checkout through every stage to its sign-off. Its layout
repeats exactly: run 22 and run 23 gave the same databases byte for byte.

A strict reading of the kit's antenna deck, which the sign-off does not make, passes on both levels' GDS
(`make antenna-strict`, run 26, [runs/strict_antenna.rst](runs/strict_antenna.rst)): the worst ratio is 213.6 against
the kit's limit of 200, within the 220 that the sign-off tool's notes on closing allow under that reading. It is not
part of `make signoff`; its self-test is part of `make ci`.

Open (each stands in signoff/pending with its figure):
- Engine: the cell count is far over the 17,000 estimate at every lag-unit count, and it keeps 4 lag units against
  the plan's rule (runs/sizing.rst).

Noticed and not fixed:
- The grid stage places each VDD via stack in the bands and the west end 0.03 um from a VSS Metal5 strap; the
  finishing stage mends it by cutting the straps back (flow/stages/grid_gaps.tcl). The grid stage itself should place
  them clear.
- The estimate's via resistance (set_layer_rc, 2 ohms a Via1 to Via4 cut) is a tenth of the technology LEF's, so
  placement, the clock tree and global routing see the vias lighter than the extraction does.
- The repair stage's setup repair sizes the nets that it changes on wire load models; the second last-repair round
  closes setup on the extraction after it.
- A last-repair round reads a net that its own sizing or hold buffers split with the net's old extracted wire; the
  hold-only rounds converge on it (0.158 ns lost in run 18, 0.044 ns after the third round, none after the fourth).
- The top's floor for detailed routing is -1.0 ns at global route; run 18 read -0.613 ns there and +0.150 ns at the end.
- The first last-repair round at the top reports one signal net detoured after its incremental route (net10002, 4,651
  um of route for 1,409 um of pins in runs 22 and 23); the later rounds leave it, and timing met on it.
- The flow's own report counts place7102's antenna diodes as fanout (24 against 8); the sign-off counts 7 loads.
- Under the strict antenna reading, two gates are over the kit's limit of 200 and within the tolerance: an input
  of the sample store's SRAM under its A_DIN[29] pin in every engine (213.6; its net reaches its driver only through
  Metal5) and the input of place7752 at the top (200.4). A diode at the SRAM pin would mend the first at the cost
  of a new engine layout.
- The fifth round's buffer at a driver serves nets whose driver has no larger size; the rounds before it still buffer
  such nets on placement estimates, which is where read_word[12] was missed.

## Tools

The project needs the installed `signoff` command, which is the sign-off: only its SIGNOFF PASS counts as signed off.
It also uses OpenROAD, OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and
pytest, and the IHP SG13G2 kit with its SRAMs.

## Test command

    make ci

This runs the model's tests, the sign-off tool's function checks (lock, design, bench, coverage, mutants), both
levels through placement with the floorplan, scan, flow-log and approved-cell checks and their failure tests, the
strict antenna check's self-test, and the tool's early run on both placed databases.

## Sign-off

    make signoff

This builds both levels from a clean checkout to GDS (the engine first, then its views from the routed database, one
corner a session), runs `signoff run` on the engine beside the top's layout, then on the top, then the project's own
scripts: `flat-timing`, `scan-shift`, `fourstate`, `targets` and `check-cells`, each of which has a `-selftest`
target that must see it fail on a planted fault. The step results land in build/signoff_steps/. It ran whole from a
clean checkout at commit c31e64d (run 25, 3 hours 51 minutes at four threads a stage) and every step passed. The strict
antenna check (`make antenna-strict`, about 22 minutes on the top's GDS) is not part of it, and runs on the GDS files
that `make signoff` leaves.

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
