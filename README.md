# Concertina-CS

Concertina-CS is the four-engine cyclic spectrometer core of a pulsar-timing ASIC, built for IHP SG13G2 under the
product's approved cell list at 88 MHz. Four channels of complex samples (8-bit I and Q) arrive on a 16-bit valid
link. Each `engine`, a hardened partition placed four times under the top `spectrometer`, multiplies every sample by
the conjugates of itself and the 31 samples before it, and folds the products into 128 pulsar phase bins held in two
ping-pong sets of SRAM. A dump port streams each finished sub-integration to the host.

![Routed engine, streamed from its GDS: four accumulator SRAMs in the corners, the sample store in the channel](doc/images/engine_layout.png)

![Routed top, streamed from its GDS: the west end, four engines with their accumulator SRAMs, the south and north bands](doc/images/spectrometer_layout.png)

Both levels are routed, repaired on extracted parasitics, given a last repair stage in rounds
(flow/stages/6_touch.tcl) and streamed to GDS. **Both levels sign off: SIGNOFF PASS.** The engine passed in run 20,
which ran `make signoff` whole from a clean checkout at commit 051d70e, and again on run 17's engine, which the top
holds. The top passed in run 21 (30 checks), on a layout that was partly made by hand: run 18's top, two hold-only
repair rounds, and one net routed again by a metal-only ECO. `make signoff` itself does not yet take the top through.
In run 20 the top's clock-tree stage timed one register-file clock net on a global route round engine 0, and the
global-route stage then stopped ([runs/release_run.rst](runs/release_run.rst)). Layout and sign-off figures come from
run 21 (top, with run 17's engine) and run 20 (the rebuilt engine), all at commit 051d70e; the function figures come
from the sign-off tool's function checks in run 21, except the testbench and mutant rows. Those come from the bench and
mutants checks after the saturation run gained a core reset in a saturating flush. The gate simulation has not been
run on that bench ([runs/bench_mutants.rst](runs/bench_mutants.rst)).

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 88 MHz (11.363 ns) | engine setup +0.763 ns (shift, slow) in its sign-off run; top +0.270 ns (worst setup or recovery, slow) in its sign-off run, +0.150 ns on the flow's own extraction | run 21 |
| engine setup and hold | 0 ns | setup +0.763 ns, hold +0.058 ns, every corner and mode (the rebuilt engine of run 20: +0.735 ns, +0.068 ns) | engine sign-off runs 21 and 20 |
| engine power | | 33.48 mW in the workload run | engine sign-off run (run 21) |
| channel rate | 11.0 Msps | 11.001 Msps (`bench_channel_msps`) | signoff bench, workload run |
| testbench | twelve runs, under 40 s | twelve pass in 43.1 and 49.9 s of CPU on a shared machine (25.0 and 29.3 s before the saturation run's core reset), over the aim, which the check notes | signoff bench |
| coverage | 90% lines and branches | 99.2% lines, 98.6% branches, checked in CI | signoff coverage |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 95.0% (three survivors, runs/bench_mutants.rst) | signoff mutants |
| engine cells | 17,000 estimate, 34,000 ceiling | 29,672 synthesized (28,119 without buffers and ties), 39,100 placed with 7,769 tie cells | runs/sizing.rst |
| engine utilization | 52% | 52.37% (701,868 of 1,340,086 um2) | targets script, run 21 |
| channels between engines | at most 40 um | 40.00 um | targets script, run 21 |
| engine outline | follows from 52% | 1870.56 x 1833.30 um, die 3.4293 mm2 | targets script, run 21 |
| top outline | 4:1 strip | 8309.28 x 2131.92 um, 3.90:1, die 17.71 mm2 | run 10 floorplan |
| top setup and hold | 0 ns | setup +0.270 ns (slow), hold +0.053 ns (fast), in both modes | top sign-off run (run 21) |
| top power | | 150.82 mW in the workload run, each engine counted with its own 33.48 mW | top sign-off run (run 21) |
| hold buffers | under 10% of cell area | engine 1.73% (13,100 of 756,882 um2), top 4.79% (20,751 of 433,188 um2) | targets script, run 21 |
| approved cells | no removed cell | none in both levels' synthesized and final netlists and databases (6 files in the targets script, 28 in check-cells) | targets script, check-cells, run 21 |
| phase latency | 4 cycles, equal | 4 cycles at every engine on the final netlists | targets script, run 21 |
| scan shift | every chain | engine 8 of 8, top 38 of 38 chains on the final netlists | scan shift script, run 21 |
| static IR drop | 2.0% engine, 1.0% top | engine 0.0955% (VDD) and 0.0998% (VSS), top 0.0842% and 0.0927%, 0.18% and 0.192% in all | targets script from both sign-off runs (run 21) |
| sign-off | SIGNOFF PASS at both levels | engine SIGNOFF PASS (30 checks, run 21; 29 in run 20, where lock had no lock folder to compare); top SIGNOFF PASS (30 checks) | runs 20 and 21 |
| flat timing | both levels in one session | setup +0.150 ns, hold +0.069 ns (slow) and +0.018 ns (fast), every corner and mode | flat timing script, run 21 |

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
repair stage (two rounds in the engine; at the top two rounds and then two that repair hold alone), GDS and views
written from the routed engine one corner per session; the flow's extraction as the sign-off takes it; the
project's own scripts (flat timing, scan shift, four-state simulation, targets, approved cells), each seen to fail on
its planted fault. The flat timing script now counts the top's port delays from the top's own registers, as the
top's timing does; it had read hold misses from the engines' earlier mean arrival.

**Both levels sign off.** The engine: SIGNOFF PASS in `make signoff` from a clean checkout (run 20, on the engine
that it rebuilt), and on run 17's engine at the same commit (run 21). The top: SIGNOFF PASS in run 21, all 30
checks (drc with the kit's deck without its extra rules, as a release run of over 10,000 cells takes it). Its gate
simulation passes 24 of 24 runs: the testbench now holds the design's own checks off (`$assertoff`) until every reset
synchronizer has seen its reset, where the engine's RTL checks had fired from the random start. On run 21's files
flat timing, scan shift (38 of 38 top chains, 8 of 8 engine chains), the four-state run, the approved-cell check
(28 files) and the targets script (19 rows) pass.

How run 21's top was made (runs/release_run.rst): run 18's top, made with `make` from its synthesis to the global
route and by hand after it; two hold-only last-repair rounds (run 19), which took the fast corner's hold from -0.090
to +0.052 ns; then one net (net9413) routed again by a metal-only ECO (flow/stages/eco_reroute.tcl), since the
sign-off's routing check found a Metal1 minimum-area violation on it that the flow's router had not reported.

Open (each stands in signoff/pending with its figure):
- `make signoff` does not take the top through. In run 20 (clean checkout, commit 051d70e) the engine signed off,
  but the top's clock-tree stage timed one of the register file's tree nets (8 loads within 400 um) on a global route
  round engine 0 (8,993 um of guides). That gave 5.03 ns of slew, 11.97 ns of latency on its branch and twice the
  balancing buffers of run 18. The global-route stage then stopped at -7.345 ns with congestion after repair. The
  repair stage after routing already mends such detours; the clock-tree stage needs the same step. Until then
  `make` does not rebuild the signed-off top.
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

## Tools

The project needs the installed `signoff` command, which is the sign-off: only its SIGNOFF PASS counts as signed off.
It also uses OpenROAD, OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and
pytest, and the IHP SG13G2 kit with its SRAMs.

## Test command

    make ci

This runs the model's tests, the sign-off tool's function checks (lock, design, bench, coverage, mutants), both
levels through placement with the floorplan, scan, flow-log and approved-cell checks and their failure tests, and the
tool's early run on both placed databases.

## Sign-off

    make signoff

This builds both levels from a clean checkout to GDS (the engine first, then its views from the routed database, one
corner a session), runs `signoff run` on the engine beside the top's layout, then on the top, then the project's own
scripts: `flat-timing`, `scan-shift`, `fourstate`, `targets` and `check-cells`, each of which has a `-selftest`
target that must see it fail on a planted fault. The step results land in build/signoff_steps/. It ran whole from a
clean checkout at commit 051d70e (run 20, 2 hours 53 minutes from the engine's synthesis): the engine signed off, and
the top stopped at its global-route stage (above), so on this commit it does not reach the top's sign-off. The
signed-off top of run 21 came from run 18's and 19's files with the commands in runs/release_run.rst.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| tb/ | the self-checking top-level testbench and the four-state reset simulation |
| model/ | the reference model and the generator of tests/cases/ |
| flow/ | synthesis settings, constraints and the floorplan, scan, power-grid, placement, clock-tree, routing and finishing stages |
| scripts/ | the approved-cell script and the project's own checks: flat timing, scan shift, targets |
| signoff/ | sign-off configurations and the specification's locked limits |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the table of runs and their records |
