# Concertina-CS

Concertina-CS is the four-engine cyclic spectrometer core of a pulsar-timing ASIC, built for IHP SG13G2 under the
product's approved cell list at 88 MHz. Four channels of complex samples (8-bit I and Q) arrive on a 16-bit valid
link. Each `engine`, a hardened partition placed four times under the top `spectrometer`, multiplies every sample by
the conjugates of itself and the 31 samples before it with 2 lag units in a 16-cycle slot (5.5 Msps a channel), and
folds the products into 128 pulsar phase bins held in two ping-pong sets of SRAM. A dump port streams each finished
sub-integration to the host. The core holds 20 SRAM macros, five in each engine.

![Routed top: the west end, then four engines, each with its accumulator SRAMs in the corners and its sample store in the middle channel](doc/images/spectrometer_layout.png)

The picture is drawn from run 55's final GDS of the top by flow/stages/layout_picture.py at 1600 pixels, as `make readme-picture` does.

## Status

**main is signed off: release 1.1**, the design and flow of commit 710f2bf, with records and documents after it.
Release 1.1 mends three faults of release 1.0 (commit 1095f71) in the top's RTL (commit 54c5b3f, each with a
testbench test that fails on release 1.0). Run 56, `make signoff THREADS=4 SIGNOFF_FLAGS=--record` from a clean
checkout of commit 5c23f25 left unchanged while it ran, built both levels from the RTL to GDS, gave SIGNOFF PASS at
both levels, and every project script passed. `signoff run --release` then passed at both levels on its databases,
and `make handoff` wrote every view from them. The engine is release 1.0's database, netlist and views, byte for
byte, and the top's databases are byte for byte those of run 55, the top's first sign-off of release 1.1.
[runs/release_1_1.rst](runs/release_1_1.rst) records runs 54 to 56, and
[runs/release_1_0_faults.rst](runs/release_1_0_faults.rst) the faults and runs 50 to 53.

The figures below are run 56's. [doc/release_notes.rst](doc/release_notes.rst) gives what release 1.1 delivers and
its known limitations, [runs/index.rst](runs/index.rst) holds the table of runs, and
[runs/history.rst](runs/history.rst) tells how runs 25 to 39 led to run 38, the sign-off before release 1.0.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | engine PASS (29 checks), top PASS (30 checks), each with `--record`; with `--release` engine PASS (30) and top PASS (31) | 56 (5c23f25) |
| setup, slow corner | clk_core 11.363 ns (88 MHz), clk_link 20 ns, clk_reg 50 ns and shift 40 ns, with 3% uncertainty and 5% OCV | engine +0.683 ns, top +0.610 ns, worst over clocks and modes | 56 (5c23f25) |
| hold, slow and fast corners | 50 ps uncertainty | engine +0.050 ns, top +0.011 ns | 56 (5c23f25) |
| port budgets of the top | link in 8 ns, dump out and dump_ready in 5.1 ns, register port 25 ns, shift 16 ns, sg13g2_buf_4 drive and 20 fF load | met within the top's setup and hold above | 56 (5c23f25) |
| timing across the hierarchy | both levels flat in one session | setup +0.610 ns (slow), hold +0.011 ns (fast); at the engine boundary +0.380 ns (slow hold) and +0.106 ns (fast hold) | 56 (5c23f25) |
| channel rate | at least 5.5 Msps | 5.5003 Msps in the workload run | 56 (5c23f25) |
| cells, buffers and ties aside | engine 34,000, top's own logic 22,000 | engine 23,944, top 11,674 (25,279 and 12,350 synthesized) | 56 (5c23f25) |
| engine macro area | at least 2,062,800 um2 | 2,062,801 um2 | 56 (5c23f25) |
| die area | engine at most 3,247,386 um2, top at most 16,897,029 um2 | 3,247,386 and 16,897,028 um2 (goals check passes at both levels) | 56 (5c23f25) |
| engine utilization at RTL freeze | 52% within one point | 51.90% (601,405 of 1,158,857 um2) | 56's targets script (5c23f25) |
| channels between engines | at most 40 um | 40.00 um | 56 (5c23f25) |
| outline | top a 4:1 strip with the link pins south, the dump pins north, register port and clocks west | top 8217.12 x 2056.32 um (4.00:1), engine 1847.52 x 1757.70 um | 56 (5c23f25) |
| pin sides, keep-outs, macro orientation | as in the floorplan | floorplan checks pass at both levels | CI at the release commit |
| routing layers | engine signals to Metal5 and its grid to TopMetal1, top signals to TopMetal1 and its grid to TopMetal2 | no net above those layers at either level | 56 (5c23f25) |
| static IR drop | engine 2.0%, top 1.0%, 3% in all | engine 0.247% (VDD) and 0.322% (VSS), top 0.105% and 0.088%, sum 0.352% and 0.411% | 56 (5c23f25) |
| hold buffers | under 10% of cell area | engine 3.76% (24,828 of 660,474 um2), top 7.71% (35,882 of 465,631 um2) | 56's targets script (5c23f25) |
| approved cells | no removed cell in any netlist or routed database | none in 52 files | 56 (5c23f25) |
| phase latency | at most 4 cycles, equal at every engine | 4 cycles at each of the four engines | 56 (5c23f25) |
| scan | full scan, every chain shifts | engine 8 of 8 chains, top 38 of 38, and the four-state reset run passes | 56 (5c23f25) |
| testbench | twelve runs in a 40 s budget, 90% of lines and branches, 85% of mutants (70% in control) | twelve pass; they took 37.9 s in the top's sign-off and 48.0 s in the engine's, which ran beside the top's layout and the engine's release run, over the 40 s budget, which the sign-off notes and does not fail (25 s in release 1.0's sign-off); coverage 100% and 99.3% (engine), 99.2% and 98.6% (top), mutants 93.3% at both levels, 80% and 95% in control | 56 (5c23f25) |
| antenna, strict reading | no gate over the kit's ratio of 200 | none on either level's final GDS | 56 (5c23f25) |
| power | no limit | engine 29.96 mW, top 135.91 mW with each engine at its own figure, in the workload run | 56 (5c23f25) |

## What is closed and what is open

The RTL was frozen at commit f1d7247, so an RTL change needs a reason from a report, a review or a failing test.
Closed in release 1.1 since release 1.0:

- A rotation that follows a dropped rotation starts 35 - 2S cycles after the previous rotation's last slot (3 at
  L = 2), so that the transfer at its first bin change finds a flush bank free; it lost a group and set OVERRUN.
- A run takes its configuration at the write that starts it; writes made while its start waited for a dump or a
  rotation reached it.
- The register file's read word has no reset, so a read acknowledged just before a core reset returns its value,
  not 0.
- `make bench` and `make bench-one` exit non-zero when a run fails.
- The specification, interface and integration notes state the start rules, READY, the clocks' conditions and the
  rule for rotation 0, and the design review has rows L10 to L12 for the three faults.
- The top's repair stage routes the nets that it changes with the layers' full capacity (64daae4), its metal-only
  ECO stage passes the database through when it names no net (1be4f3d), and the top's sign-off names the FIFO
  pointer register that the new netlist keeps (710f2bf).

Open: signoff/pending is empty. Known weaknesses are listed in the release notes.

The top's metal-only ECO stage (flow/stages/eco_reroute.tcl) routed net8720 of release 1.0's layout again; that
net list belongs to commit 1095f71, where the stage runs as part of `make signoff`. It names no net for release
1.1's layout.

## Tools

The project needs the installed `signoff` command, which is the sign-off. Only its SIGNOFF PASS counts as signed off.
It also uses OpenROAD, OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, KLayout (with a Python that has its
klayout module, named by `PYTHON_EXE`), Python 3 with NumPy and pytest, and the IHP SG13G2 PDK with its SRAMs.

## Test command

    make ci

This is what CI runs. It runs the model's tests, the sign-off's function checks (lock, design, bench, coverage,
mutants), the clamped-set dump run, both levels through placement with the floorplan, scan, flow-log and
approved-cell checks and their failure tests, the self-tests of the strict antenna check and of the grid's spacing
check, and the sign-off's early run on both placed databases.

## Sign-off and hand-off

    make signoff
    make handoff

`make signoff` builds both levels from a clean checkout to GDS, the engine first and its views from its routed
database. It then runs `signoff run` on the engine beside the top's layout, then on the top, and then the project's
own scripts: `flat-timing`, `scan-shift`, `fourstate`, `targets`, `check-cells` and `antenna-strict`. Each script
has a `-selftest` target that must see it fail on a planted fault. The step results land in build/signoff_steps/.
After a change that moves the main figures, `make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv, and
`make readme-picture` draws the picture above again.

`make handoff` writes both levels' GDS, abstract LEF, Liberty at slow, typical and fast, final netlist, SPEF at each
corner and each mode's SDC into build/handoff/ from the final databases that `make signoff` leaves. Beside them it
puts the approved-cell script with its usage and removed list (cells/) and VIEWS.txt, which lists every file with
its level, corner, mode and the commit that wrote it. It fails when a view is missing, empty or unlisted.
`make integration-figures` and `make boundary-figures` give the measured tables of the integration notes from
those files. `make help` lists the other targets.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| tb/ | the self-checking top-level testbench and the four-state reset simulation |
| model/ | the reference model and the generator of tests/cases/ |
| flow/ | synthesis settings, constraints and the floorplan, scan, power-grid, placement, clock-tree, routing and finishing stages |
| scripts/ | the approved-cell script and the project's own checks: flat timing, scan shift, targets, strict antenna |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the table of runs, their records and runs/signoff.csv |
