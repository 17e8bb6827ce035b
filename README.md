# Concertina-CS

Concertina-CS is the four-engine cyclic spectrometer core of a pulsar-timing ASIC, built for IHP SG13G2 under the
product's approved cell list at 88 MHz. Four channels of complex samples (8-bit I and Q) arrive on a 16-bit valid
link. Each `engine`, a hardened partition placed four times under the top `spectrometer`, multiplies every sample by
the conjugates of itself and the 31 samples before it, and folds the products into 128 pulsar phase bins held in two
ping-pong sets of SRAM. A dump port streams each finished sub-integration to the host.

![Routed engine, streamed from its GDS: four accumulator SRAMs in the corners, the sample store in the channel](doc/images/engine_layout.png)

![Placed top on the outline of RTL freeze: the west end, four engines, the 180 um south band and the 110 um north band](doc/images/spectrometer_place.png)

The engine is routed, streamed to GDS and has had its first complete sign-off run. The top has a new outline, a
clock tree and a global route, but no detailed route, GDS or sign-off run yet. The layout figures below come from
runs 6 to 10 in [runs/](runs/index.rst), made on commits 4ba33bf to a833df4 and recorded in runs/engine_clock_balance.rst
and runs/top_first_pass.rst; the function figures come from the sign-off tool's function checks on commit 13efc92.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 88 MHz (11.363 ns) | engine setup +1.325 ns slow at its own extraction; top +0.333 ns after its tree (estimate) | runs 9, 10 |
| engine setup and hold | 0 ns | setup +0.595 ns, hold -0.022 ns (26 of 13,767 endpoints at the fast corner) | engine sign-off run |
| engine power | | 33.5 mW in the workload run | engine sign-off run |
| channel rate | 11.0 Msps | 11.001 Msps (`bench_channel_msps`) | signoff bench, workload run |
| testbench | twelve runs, under 40 s | twelve pass, 34.9 s | signoff bench |
| coverage | 90% lines and branches | 99.2% lines, 98.6% branches, checked in CI | signoff coverage |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% (four survivors, runs/bench_mutants.rst) | signoff mutants |
| engine cells | 17,000 estimate, 34,000 ceiling | 29,672 synthesized (28,119 without buffers and ties), 39,100 placed with 7,769 tie cells | runs/sizing.rst |
| engine utilization | 52% | 52.37% (701,868 of 1,340,086 um2) | targets script |
| channels between engines | at most 40 um | 40.00 um | targets script |
| engine outline | follows from 52% | 1870.56 x 1833.30 um, die 3.4293 mm2 | targets script |
| top outline | 4:1 strip | 8309.28 x 2131.92 um, 3.90:1, die 17.71 mm2 | run 10 floorplan |
| hold buffers | under 10% of cell area | engine 1.68% (1,748 cells, 12,686 um2); top not measured | targets script |
| approved cells | no removed cell | none in the engine's netlists and databases; the top's final files do not exist | targets script |
| phase latency | 4 cycles, equal | 4 cycles at every engine on the placed netlists; not measured on final files | targets script |
| scan shift | every chain | engine 8 of 8 chains on its routed netlist; top not run | scan shift script |
| static IR drop | 2.0% engine, 1.0% top | engine 0.108% VDD, 0.090% VSS, fed over its TopMetal1 pins; top not measured | engine sign-off run |
| sign-off | SIGNOFF PASS at both levels | engine SIGNOFF FAIL (22 checks pass, 8 fail, each now a pending row); top not run | engine sign-off run, started at commit 2c1a986 |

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

The engine's sign-off run (`signoff run signoff/engine.toml`, 53 minutes, started at commit 2c1a986 on the layout of run 8, before the pending rows
for it were written) passed design, size, structure, grid, placement, antenna, equiv, crossings, bench, parasitics,
corners, sdc, constrained, exceptions, coverage, power, gatesim, ir, mutants and goals, and failed rtl, routing, drc,
lvs, slack, clocks, electrical and record. The DRC errors (15 on M2.b, 21 on M3.d) and the routing and LVS shorts sit
on the rail rows in front of the accumulator SRAMs' pin edges.

Open:
- The engine misses hold by up to 0.022 ns on 26 endpoints, and has 89 pins over the slew limit and 21 over the
  capacitance limit in the dump reader, flush chain and phase binner. Detailed routing left 60 Metal2 violations;
  the repair stage took out 21 supply via stacks and left three, on nets next to the accumulator SRAMs' pins.
- The top has a clock tree and a global route with no overflow, but its hold misses by up to 7 ns at the tree and
  its setup by 21 ns at global route, where long nets detour (runs/top_first_pass.rst). Its detailed route, GDS,
  sign-off run, flat timing and four-state run on routed files are not done.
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
