# Concertina-CS

Concertina-CS is the four-engine cyclic spectrometer core of a pulsar-timing ASIC, built for IHP SG13G2 under the
product's approved cell list at 88 MHz. Four channels of complex samples (8-bit I and Q) arrive on a 16-bit valid
link. Each `engine`, a hardened partition placed four times under the top `spectrometer`, multiplies every sample by
the conjugates of itself and the 31 samples before it, and folds the products into 128 pulsar phase bins held in two
ping-pong sets of SRAM. A dump port streams each finished sub-integration to the host.

![Routed engine, streamed from its GDS: four accumulator SRAMs in the corners, the sample store in the channel](doc/images/engine_layout.png)

![Placed top on the outline of RTL freeze: the west end, four engines, the 180 um south band and the 110 um north band](doc/images/spectrometer_place.png)

The engine is rebuilt from its power grid, routed clean, repaired on extracted parasitics and streamed to GDS,
and its sign-off run passes 26 checks with rtl, electrical and clocks open (run 12). The top has a new clock
(trunks along both bands, a clustered tree under each region's tap, every region balanced to one latency) and a
global route repaired for setup, but misses hold by up to 4.1 ns and has no detailed route, GDS or sign-off run
yet. Layout figures come from runs 11 to 13 in [runs/](runs/index.rst) (commits 5dd3299 to c1f5024, records
runs/engine_rerun.rst and runs/top_route.rst); the engine's sign-off figures from its run started at commit
c1f5024; the function figures from the sign-off tool's function checks in that run.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 88 MHz (11.363 ns) | engine setup +1.689 ns slow at its own extraction; top +0.037 ns slow at global route | runs 12, 13 |
| engine setup and hold | 0 ns | setup +0.766 ns, hold +0.036 ns, every corner and mode | engine sign-off run (run 12) |
| engine power | | 33.47 mW in the workload run | engine sign-off run (run 12) |
| channel rate | 11.0 Msps | 11.001 Msps (`bench_channel_msps`) | signoff bench, workload run |
| testbench | twelve runs, under 40 s | twelve pass, 34.9 s | signoff bench |
| coverage | 90% lines and branches | 99.2% lines, 98.6% branches, checked in CI | signoff coverage |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% (four survivors, runs/bench_mutants.rst) | signoff mutants |
| engine cells | 17,000 estimate, 34,000 ceiling | 29,672 synthesized (28,119 without buffers and ties), 39,100 placed with 7,769 tie cells | runs/sizing.rst |
| engine utilization | 52% | 52.37% (701,868 of 1,340,086 um2) | targets script |
| channels between engines | at most 40 um | 40.00 um | targets script |
| engine outline | follows from 52% | 1870.56 x 1833.30 um, die 3.4293 mm2 | targets script |
| top outline | 4:1 strip | 8309.28 x 2131.92 um, 3.90:1, die 17.71 mm2 | run 10 floorplan |
| hold buffers | under 10% of cell area | engine 1.63% (12,338 of 756,002 um2, run 12's final report); top not repaired for hold | run 12 |
| approved cells | no removed cell | none in the engine's netlists and databases; the top's final files do not exist | targets script |
| phase latency | 4 cycles, equal | 4 cycles at every engine on the placed netlists; not measured on final files | targets script |
| scan shift | every chain | engine 8 of 8 chains on its routed netlist; top not run | scan shift script |
| static IR drop | 2.0% engine, 1.0% top | engine passes (ir check, run 12), fed over its TopMetal1 pins; top not measured | engine sign-off run |
| sign-off | SIGNOFF PASS at both levels | engine SIGNOFF FAIL: 26 pass, rtl, electrical and clocks open, record failed only on its stale pending row (removed); top not run | engine sign-off run, started at commit c1f5024 |

## What is closed and what is open

RTL freeze: the RTL is frozen at the commit that carries this README. From here an RTL change needs a reason from a
report, a review or a failing test, and a change to the architecture a review by one fresh reviewer, recorded in
doc/design_review.rst. At freeze the engine's placed cell area is 701,868 um2, which at 52% utilization gives the
engine outline of 1870.56 x 1833.30 um (die 3.4293 mm2), and the top's outline is 8309.28 x 2131.92 um (die 17.71
mm2, 3.90:1) with 40 um channels, a 700 um west end, a 180 um south band and a 110 um north band.

Closed: the specification, interface and review table; the reference model; the RTL of both levels; the testbench,
coverage (in CI) and mutants; the approved-cell script and check; constraints for both modes at both levels; both
levels through placement with their checks; the engine's clock tree, balanced on global routes (runs/engine_clock_balance.rst),
its global and detailed routes, GDS and views written from the routed engine one corner per session; the project's
own scripts (flat timing, scan shift, four-state simulation, targets), written and each seen to fail on its planted
fault, and the `make signoff` target, which has not yet run whole.

The engine's sign-off run on run 12 (`signoff run signoff/engine.toml -j 6 --record`, 57 minutes, started at
commit c1f5024) passed lock, design, size, structure, grid, equiv, antenna, placement, crossings, parasitics, slack,
corners, bench, exceptions, constrained, coverage, sdc, macros, routing, power, lvs, ir, gatesim, mutants, drc and
goals (runs/engine_rerun.rst). The rail via stacks in front of the SRAM pin edges are gone from the power grid
(review row L8), and the repair stage now repairs slew, capacitance and hold on extracted wires and routes the
changed nets again. runs/signoff.csv holds the run's figures.

Open:
- Engine: the [[retimed]] entry for the booth recoder's constant offset bits matches no RTL register, so 120
  registers stay unproved in rtl; 8 pins over the capacitance limit at the slow corner and one SRAM output at the
  typical one; one clock pin at 162.91 ps slew against 150 ps.
- Top: hold misses by 4.105 ns (slow) and 3.688 ns (fast) at global route with no hold repair; deep gated branches
  and the slow corner's 1.3 ns between regions are the cause (runs/top_route.rst, review row L9). Its detailed
  route was started at the end of this pass; its repair stage, GDS, sign-off run, flat timing, four-state run and
  scan shift on routed files are not done, so `make signoff` has not run whole.
- The engine's cell count is far over the 17,000 estimate at every lag-unit count, and it keeps 4 lag units
  against the plan's rule (runs/sizing.rst). Mutant 98 survives.
Each open item stands in signoff/pending.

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
target that must see it fail on a planted fault. The step results land in build/signoff_steps/. It has not yet been
run whole: the top does not reach GDS yet.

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
