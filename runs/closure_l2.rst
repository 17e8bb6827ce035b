First closure at two lag units (runs 30 to 33)
==============================================

Run 30: make signoff from a clean checkout
------------------------------------------

``make signoff`` ran in a clean clone of commit 5b4190c beside the specification's
limits, so that the lock check compares them. The engine's layout ran at that
commit until the repair stage after routing. The run was then stopped once by
mistake (a signal to the top-level make ended its child stages too), the clone
was brought forward to commit 0c4bbd6, whose flow files and RTL equal 5b4190c's
(the commits between change the testbench, documents, records and the
Makefile's sign-off step, which gained ``SIGNOFF_FLAGS``), and ``make signoff
SIGNOFF_FLAGS=--record`` went on from the routed engine. ``--record`` renews the
main figures in runs/signoff.csv, which still held the figures at 4 lag units.

The engine routed with no violation and closed on the flow's own extraction::

    routed slow setup WNS 1.716 TNS 0.000, hold WNS 0.108 TNS 0.000
    routed fast setup WNS 4.592 TNS 0.000, hold WNS 0.044 TNS 0.000
    hold buffers 18327 um2 of 654688 um2 cell area, 2.80%

Its sign-off run failed three checks (26 passed)::

    FAIL  electrical   17 of 19 items passed
      fail slew/func/slow_1p08V_125C: 37 pins over; worst g_acc_port[3].u_acc_port/_1310_/B 3.508 ns (at most 2.507)
    FAIL  clocks       9 of 10 items passed
      fail port_skew/func/slow_1p08V_125C/clk_core: 0.60945 ns (at most 0.5),
        u_sample_reader/write_data_pin[0]$_DFF_P_/CLK at 3.422, mean 2.812; 6 of 205 port registers over
    FAIL  drc          3 of 5 items passed
      fail rule/TV1.a: 1 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 µm' at (1276.49, 842.93) in engine
      fail rule/TV1.b: 2 of '5.21. TV1.b : Min. TopVia1 space: 0.42 µm' at (1276.07, 842.93) in engine, ...
    figures: bench_channel_msps=5.5003 synth_cells=25279 die_area_um2=3.2474e+06 cell_area_um2=6.5469e+05
      power_mw=29.755 setup_slack_ns=1.254 hold_slack_ns=0.070498
    SIGNOFF FAIL engine (not signed off): 26 passed; failed: drc, clocks, electrical

The other checks passed, among them bench (channel rate 5.5003 Msps), gatesim
(24 of 24 runs on the netlists at 2 lag units), mutants, coverage, slack, ir,
lvs and power.

Causes:

- Slew. The worst pins are the flush controller's ``issue_addr`` outputs,
  sg13g2_o21ai_1 gates above the sample store that drive two loads in set B's
  port rows below it, about 250 um away, and the route goes round the store.
  The flow's own extraction read the same 3.52 ns after the last repair
  round, but neither round buffers a net on the extraction: they size on it
  and buffer on estimates. The top had the same fault in run 22 and a fifth,
  slew-only round that buffers such nets at their drivers. The engine now has
  such a round as its third.
- TopVia1. At the sample store's east edge a TopMetal1 strap, a Metal5 strap of
  the store's grid and a Metal1 rail of the same net meet. The rail's via stack
  put a single TopVia1 cut 0.2 um inside the strap's 3 x 4 array. The grid stage
  now takes out a TopMetal1 via that lies within the cut spacing of a larger
  one of the same net (2 in this grid); the rail keeps its path through the
  Metal5 strap that it overlaps.
- Port skew. Six of the sample store's write-data registers, which take the
  sample bus from the south pins, hang on leaves of the register tree beside
  the store, 0.61 ns after the mean clock arrival of all registers (2.812 ns),
  from which the port budgets count. This was not fixed in this session
  (signoff/pending). (An earlier version of this record called the mean that of
  the 205 port registers; the sign-off's mean is that of all registers, as its
  clock_arrival figure shows, and is what runs/release_l2.rst measures against.)

The top was routed on run 30's engine views, with setup +0.852 ns and hold
+0.050 ns (fast) on the flow's own extraction and hold buffers at 5.57% of its
cell area. Its sign-off run passed 27 checks and failed three::

    ERROR lvs          10 of 11 items passed
      error inside/engine: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    ERROR drc          2 of 3 items passed
      error run: klayout exited with -9: ... Read in polygons from layers.
    FAIL  levels       0 of 1 items passed
      fail engine: build/signoff/engine/report.json says FAIL
    figures: ... die_area_um2=1.6897e+07 cell_area_um2=4.2083e+05 power_mw=133.48 setup_slack_ns=1.055 hold_slack_ns=0.062162
    SIGNOFF FAIL spectrometer (not signed off): 27 passed; failed: drc, lvs, levels

lvs and levels follow from the engine's failed sign-off. The drc run was killed
by the kernel when KLayout reached 31.5 GB, while the engine of run 32 and two
strict antenna readings ran beside it. The top's drc was therefore not
measured, and it must run with the machine to itself, as it did in run 25.
Electrical, slack, clocks, ir (0.094%), gatesim (24 of 24), mutants and the
bench passed. The flat timing of both levels in one session passed (setup
+0.852 ns, hold +0.108 ns slow and +0.026 ns fast). The strict antenna reading
of the top's GDS found no gate of the top's own over 200, and the engine's gate
at 238.3 in each engine. ``make handoff`` on run 30's final files wrote all 30
views (340.6 MB) in 2 minutes 41 seconds. The project's scripts in the same run passed: flat timing, scan
shift (8 of 8 engine chains, 38 of 38 top chains), the four-state reset run, the
targets script (19 rows, utilization 51.89%, phase latency 4 cycles at every
engine, hold buffers 2.80% and 5.57%) and the approved-cell check (43 files).
Its last step, the strict antenna reading of both final GDS files, reads the
engine's gate at 238.3, the same as the readings made beside the run on the same
files, and fails the step.

Run 31: the technology LEF's cut resistances
--------------------------------------------

Commit 1f3c107 brought in the estimate's cut resistances from the technology LEF
(20 ohms a Via1 to Via4 cut where the estimate had 2), the top's grid offset and
the repair stage's estimates (runs/grid_cuts_repair_estimates.rst). The engine
of a clean clone of that commit stopped in its global-route stage: the global
route had no overflow, but after the antenna repair (58 violations, 19 jumpers
and 66 diodes) the incremental route overflowed by one track in four gcells by
the south pins (around x = 1000 um, y = 0 to 36 um)::

    [INFO GRT-0302] Inserted 19 jumpers for 18 nets.
    [INFO GRT-0015] Inserted 66 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The only change ahead of that stage was the cut resistance, which moved the
timing-driven placement. The resistances were set back to the old values in
commit 6c0b1fa and the item is open.

Run 32: the engine with the slew round and the grid's via clearance
-------------------------------------------------------------------

``make gds-engine`` in a clean clone of commit 6c0b1fa, beside the limits, in
1 hour 48 minutes at four threads. The commit carries the grid's via clearance,
the engine's slew round, the top's grid offset, the repair stage's estimates
for the nets that it changes, and the old cut resistances. The grid stage took
out the two crowded TopMetal1 vias, and the slew round buffered 15 nets at their
drivers (the ``issue_addr`` and ``preacc_pending`` nets among them)::

    TopMetal1 vias: 2 taken out beside a larger via of the same net
    net issue_addr\[21\]: sg13g2_buf_8 at its driver u_flush_ctrl/_280_/Y
    15 buffers at drivers, 28 nets left as they are
    routed slow setup WNS 1.714 TNS 0.000, hold WNS 0.093 TNS 0.000
    routed fast setup WNS 4.695 TNS 0.000, hold WNS 0.043 TNS 0.000
    hold buffers 18037 um2 of 654937 um2 cell area, 2.75%

The finishing stage's report has no pin over the slew limit, where run 30's had
37. The engine's sign-off run (``signoff run signoff/engine.toml -j 4 --record``
in the same clone) passed 28 checks, electrical and drc among them, and failed
only on port skew, which the fixes did not touch::

    FAIL  clocks       9 of 10 items passed
      fail port_skew/func/slow_1p08V_125C/clk_core: 0.6217 ns (at most 0.5),
        u_sample_reader/write_data_pin[0]$_DFF_P_/CLK at 3.434, mean 2.812; 6 of 205 port registers over
    PASS  drc          3 of 3 items passed
    figures: ... cell_area_um2=6.5494e+05 power_mw=29.757 setup_slack_ns=0.78228 hold_slack_ns=0.070416
    SIGNOFF FAIL engine (not signed off): 28 passed; failed: clocks

Setup at the sign-off fell from +1.254 ns to +0.782 ns against run 30, the cost
of the slew round's 15 buffers. The strict antenna reading of this engine's GDS
again reads 238.3 at the same SRAM pin, since the net was routed as in run 30;
the diode stage was not run on it. The top was not built on this engine.

.. list-table::
   :header-rows: 1

   * - Engine figure
     - Run 30
     - Run 32
   * - sign-off
     - FAIL: electrical, clocks, drc
     - FAIL: clocks
   * - pins over the slew limit (slow)
     - 37, worst 3.508 ns
     - 0
   * - TopVia1 spacing and width markers
     - 3
     - 0
   * - port skew (slow, func)
     - 0.609 ns
     - 0.622 ns
   * - setup, hold at the sign-off
     - +1.254, +0.070 ns
     - +0.782, +0.070 ns
   * - power (workload run)
     - 29.755 mW
     - 29.757 mW
   * - cells without fill
     - 32,361
     - 32,345

Against run 25, the last sign-off at 4 lag units, the engine is 5% smaller in die
area (3.2474 against 3.4293 mm2), its cell area fell from 757,810 to 654,937 um2
and its power from 33.49 to 29.76 mW. The top's power fell from 150.82 to
133.48 mW and its setup slack at the sign-off rose from +0.144 to +1.055 ns.

Run 33: diodes on run 30's engine
---------------------------------

The strict antenna reading of run 30's engine GDS failed: two shapes of one gate
at 238.3, over the tolerance of 220::

    engine                     1434.070    589.497  Ant.b_TopMetal2        238.3     200  FAIL
    FAIL: 2 gate shapes over the tolerance or under another rule, worst ratio 238.3

The diode stage (flow/stages/6_diodes.tcl, runs/antenna_diodes.rst) traced the
gate to the A_ADDR[6] pin of set B's second accumulator SRAM and put one diode
on its net, 14.2 um from the pin. Refilled and streamed again, the engine read
no gate over the kit's limit::

    strict antenna check of .../engine.gds (top engine): 0 markers, 0 gate shapes
    PASS: 0 gate shapes over the kit's limit, none over the tolerance; worst ratio 0.0

Timing on the flow's extraction moved by 1 ps (slow setup +1.715 ns). This was a
run of the stage on run 30's database. The sign-off was not run on the result,
and the engine's views were not written from it. Since then the flow streams
each level once, reads it strictly, puts in the diodes and finishes the level
again (flow/finish.mk and flow/diodes.mk), which no run has yet taken from end
to end.
