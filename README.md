# Concertina-CS

Concertina-CS is the four-engine cyclic spectrometer core of a pulsar-timing ASIC, built for IHP SG13G2 under the
product's approved cell list at 88 MHz. Four channels of complex samples (8-bit I and Q) arrive on a 16-bit valid
link. Each `engine`, a hardened partition placed four times under the top `spectrometer`, multiplies every sample by
the conjugates of itself and the 31 samples before it, and folds the products into 128 pulsar phase bins held in two
ping-pong sets of SRAM. A dump port streams each finished sub-integration to the host.

![Routed engine, streamed from its GDS: four accumulator SRAMs in the corners, the sample store in the channel](doc/images/engine_layout.png)

![Routed top, streamed from its GDS: the west end, four engines with their accumulator SRAMs, the south and north bands](doc/images/spectrometer_layout.png)

Both levels are routed, repaired on extracted parasitics, given a last repair stage in two rounds
(flow/stages/6_touch.tcl) and streamed to GDS. **The engine signs off: SIGNOFF PASS** (30 checks), in run 16, which
ran `make signoff` whole from a clean checkout at commit 8c26951, and again in run 17 on the same layout. The top's
whole sign-off run on run 17's files ends **SIGNOFF OPEN**: every check passes but the gate simulation, in which the engine's RTL check judges the random start before the reset (its pending row says why the RTL keeps it); setup, hold, electrical, clocks, routing, drc, lvs, ir and levels pass. Run 16's top stopped at its global-route floor; run 17
took that global route through the later stages one by one, with the flow's extraction now as the sign-off takes it
([runs/release_run.rst](runs/release_run.rst)). Layout and sign-off figures come from runs 16 and 17 (the top's stages
from commits 61c0cd2 to e7d40f4, whose flow files this commit keeps); the function figures from the sign-off tool's function
checks in those runs.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 88 MHz (11.363 ns) | engine setup +0.763 ns (shift) and +1.727 ns (func) at the slow corner in its sign-off run; top +0.204 ns (worst setup or recovery, slow) in its sign-off run, +0.107 ns on the flow's own extraction | runs 16 and 17 |
| engine setup and hold | 0 ns | setup +0.763 ns, hold +0.058 ns, every corner and mode | engine sign-off runs (runs 16 and 17) |
| engine power | | 33.48 mW in the workload run | engine sign-off run (run 16) |
| channel rate | 11.0 Msps | 11.001 Msps (`bench_channel_msps`) | signoff bench, workload run |
| testbench | twelve runs, under 40 s | twelve pass, 34.9 s | signoff bench |
| coverage | 90% lines and branches | 99.2% lines, 98.6% branches, checked in CI | signoff coverage |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% (four survivors, runs/bench_mutants.rst) | signoff mutants |
| engine cells | 17,000 estimate, 34,000 ceiling | 29,672 synthesized (28,119 without buffers and ties), 39,100 placed with 7,769 tie cells | runs/sizing.rst |
| engine utilization | 52% | 52.37% (701,868 of 1,340,086 um2) | targets script, run 17 |
| channels between engines | at most 40 um | 40.00 um | targets script, run 17 |
| engine outline | follows from 52% | 1870.56 x 1833.30 um, die 3.4293 mm2 | targets script, run 17 |
| top outline | 4:1 strip | 8309.28 x 2131.92 um, 3.90:1, die 17.71 mm2 | run 10 floorplan |
| top setup and hold | 0 ns | setup +0.204 ns (slow), hold +0.067 ns (fast), in both modes | top sign-off run (run 17) |
| top power | | 151.09 mW in the workload run, 133.90 mW of it in the macros (the engines) | top sign-off run (run 17) |
| hold buffers | under 10% of cell area | engine 1.73% (13,100 of 756,882 um2), top 4.27% (18,465 of 432,112 um2) | targets script, run 17 |
| approved cells | no removed cell | none in both levels' synthesized and final netlists and databases (6 files in the targets script, 22 in check-cells) | targets script, check-cells, run 17 |
| phase latency | 4 cycles, equal | 4 cycles at every engine on the final netlists | targets script, run 17 |
| scan shift | every chain | engine 8 of 8, top 38 of 38 chains on the final netlists | scan shift script, run 17 |
| static IR drop | 2.0% engine, 1.0% top | engine 0.0955% (VDD) and 0.0998% (VSS), top 0.105% and 0.0942%, 0.200% and 0.194% in all | targets script from both sign-off runs (run 17) |
| sign-off | SIGNOFF PASS at both levels | engine SIGNOFF PASS (30 checks); top SIGNOFF OPEN (gatesim open, every other check passes) | engine runs 16 and 17, top run 17 |

## What is closed and what is open

RTL freeze: the RTL is frozen at commit 8c26951's tree, unchanged since. From here an RTL change needs a reason from a
report, a review or a failing test, and a change to the architecture a review by one fresh reviewer, recorded in
doc/design_review.rst. At freeze the engine's placed cell area is 701,868 um2, which at 52% utilization gives the
engine outline of 1870.56 x 1833.30 um (die 3.4293 mm2), and the top's outline is 8309.28 x 2131.92 um (die 17.71
mm2, 3.90:1) with 40 um channels, a 700 um west end, a 180 um south band and a 110 um north band. One RTL change was
tried for the gate simulation and not taken (below).

Closed: the specification, interface and review table; the reference model; the RTL of both levels; the testbench,
coverage (in CI) and mutants; the approved-cell script and check; constraints for both modes at both levels; both
levels through placement with their checks; the clock trees, global and detailed routes, repair stages, the last
repair stage in two rounds, GDS and views written from the routed engine one corner per session; the flow's
extraction as the sign-off takes it (each cut's resistance from the technology LEF, capacitance 1.12 times at the slow
corner and 0.88 times at the fast one), which on run 16's engine reads the sign-off's own slack to the picosecond; the
project's own scripts (flat timing, scan shift, four-state simulation, targets, approved cells), each seen to fail on
its planted fault and each run on run 17's files. **The engine signs off: SIGNOFF PASS**, in `make signoff` from a
clean checkout (run 16) and again on run 17's files.

The top's whole sign-off run on run 17's files (runs/release_run.rst) passes lock, design, size, structure,
placement, grid, equiv, antenna, crossings, parasitics, electrical, slack, corners, bench, coverage, constrained,
macros, clocks, exceptions, sdc, power, ir, lvs, drc (the kit's deck without its extra rules, as a release run of over
10,000 cells takes it; 590 rules, no marker), mutants, rtl, levels and goals. On the same files scan shift passes on
38 of 38 top chains and 8 of 8 engine chains, the four-state run passes, 22 files hold only approved cells and the
targets script passes all 19 rows.

Open (each stands in signoff/pending with its figure):
- Top gatesim: the engine's RTL checks (the accumulator port's and the sample store's) judge the random start before the
  reset has acted. A guard on the engine's core reset ahead of its synchronizer made all 12 runs on the top's
  synthesized netlist pass, but the engine rebuilt from that RTL missed its clocks check by 18.6 ps on 13 port
  registers, so the change was not taken (runs/release_run.rst).
- `make signoff` ran whole from a clean checkout once, at commit 8c26951 (run 16): the engine signed off, and the
  top stopped at its global-route floor (-0.304 ns against -0.100 ns), so the top's sign-off and the scripts had no
  layout. The floor, the extraction, the last repair round and the finishing stage changed after it; run 17 ran
  the top's stages after the global route one by one, from run 16's files. Run 18 made the top with `make` from its
  synthesis on this commit's files and run 17's engine views: its global-route stage stopped at -0.613 ns (TNS
  -10.0 ns) against the floor of -0.35 ns, so `make signoff` on this commit stops there too. It has not run whole on
  this commit.
- Flat timing: setup met (+0.107 ns), hold met across the engines' edges, and hold missed by 0.055 ns (slow) and
  0.047 ns (fast) on 3 and 2 paths from the input ports scan_in[33], scan_in[35] and dump_ready to top registers.
  The top's own sign-off, with the engines as views, passes these paths. Their input delays count from the mean clock
  arrival at the registers, which in the flat session likely takes in the engines' registers too; not analysed
  further.
- Engine: the cell count is far over the 17,000 estimate at every lag-unit count, and it keeps 4 lag units against
  the plan's rule (runs/sizing.rst). Mutant 98 survives.

Noticed and not fixed:
- The grid stage places each VDD via stack in the bands and the west end 0.03 um from a VSS Metal5 strap; the
  finishing stage mends it by cutting the straps back (flow/stages/grid_gaps.tcl). The grid stage itself should place
  them clear.
- The estimate's via resistance (set_layer_rc, 2 ohms a Via1 to Via4 cut) is a tenth of the technology LEF's, so
  placement, the clock tree and global routing see the vias lighter than the extraction does.
- With the extraction as the sign-off takes it, the top's repair stage left -0.463 ns after its setup repair and
  its repeaters sized on wire load models took the first last-repair round to -3.390 ns before sizing; the second
  round's setup repair closes it.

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
clean checkout at commit 8c26951 (run 16, 1 hour 48 minutes): the engine signed off and the top stopped at its
global-route floor, which has changed since (runs/release_run.rst). It has not run whole on this commit, and run 18
shows that the top's global-route stage on this commit's files still stops at its floor (-0.613 ns against -0.35).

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
