Cut resistance in the estimate (runs 40 to 45)
==============================================

The estimate that placement, the clock tree and global routing time their
nets on gave a Via1 to Via4 cut 2 ohms, where the technology LEF and the
extraction give 20. Run 31 tried the LEF's values, and the engine's
global-route stage stopped after the antenna repair on one track of overflow
in four gcells by the south pins. The estimate was set back and the item
stood in signoff/pending until this fix.

Cause
-----

Run 40 repeated run 31 on the current flow: a worktree at commit 0334ff0
with only the estimate's cut resistances changed, from run 38's synthesis. For
this diagnosis its global-route stage also wrote its database before the
antenna repair and at the failure. It stopped exactly as run 31 did, on the
same four gcells::

    [INFO GRT-0015] Inserted 66 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Horizontal congestion  capacity:22 usage:23 overflow:1  (993.6, 0.0) - (1000.8, 7.2)
    Vertical congestion    capacity:15 usage:16 overflow:1  (1022.4, 28.8) - (1029.6, 36.0)
    Vertical congestion    capacity:17 usage:18 overflow:1  (1029.6, 28.8) - (1036.8, 36.0)
    Vertical congestion    capacity:17 usage:18 overflow:1  (1036.8, 28.8) - (1044.0, 36.0)

The engine's 127 south pins lie on Metal4 at a pitch of 1.92 um, from
x = 802.9 to 1044.8 um, across the 271.84 um spine between the two
accumulator SRAMs of set B. The first and last pins stand 15 um from the
SRAMs' sides. The SRAMs' own pin edges face the channel, 627 um north, and
play no part here. The 64 pins of cfg_offset and phase_frac sit between
x = 900.8 and 1023.7 um, at the east end of the row.

The overflowing gcells carry these port nets (cfg_offset, phase_frac,
phase_strobe, cfg_shift and the input buffers' outputs) and the nets of
u_phase_binner, which the inputs feed. The cells there were counted in a
window of x = 985 to 1055 um and y = 0 to 40 um, which holds 2,535 um2 of
rows, after each stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Clock tree
     - Global route, before the antenna repair
     - Hold buffers in the window
   * - 38 (2 ohms)
     - 1,134 um2
     - 1,584 um2
     - 2,235 um2 (88%)
     - 111
   * - 40 (20 ohms)
     - 1,101 um2
     - 1,497 um2
     - 2,460 um2 (97%)
     - 144
   * - 41 (20 ohms, pin edge kept free)
     - 909 um2
     - 1,872 um2
     - 1,851 um2 (73%)
     - 89

The window doubles between placement and global route, because the
inputs' hold chains are legalized beside their pins. Each chain is a string
of sg13g2_buf_1 (the approved list has no delay cell) that starts at the port
itself: in run 40, 27 of the window's hold buffers are driven by a cfg_offset
port, 10 by a phase_frac port and 103 by another hold buffer. The port budget
gives these inputs a minimum delay of zero from the mean clock arrival, so a
port register that is clocked late needs delay ahead of it. Placement was
not what the cut resistance moved. It left the window within 3% of run 38's.
The higher via resistance made the global-route stage's hold repair longer
(592 hold buffers in the engine against 328 in run 38), and the extra chains
filled the window to 97%. The antenna repair's diodes then displaced cells
into gcells with no room left. In run 38 the same window stood at 88% before
the antenna repair, and its global route had no overflow. How close its
gcells came to their capacity was not read.

Fix
---

Commit 5f0a9d4 takes the LEF's cut resistances into the estimate, and gives
the south pin edge room for the chains in two ways:

- The floorplan keeps the first two rows (7.56 um) over the spine free of
  cells, so that the pin wires reach the rows above without passing cell
  pins. The detailed placer and the antenna repair respect this hard
  blockage.
- Global placement holds the spine's first 100 um to 60% of its free area by
  a partial blockage, which spreads the phase binner and the input buffers
  upwards and leaves room for the later chains. The detailed placer takes any
  blockage that isn't soft for a hard one, so this one is removed before
  legalization.

The north edge carries mostly outputs, needs no hold chains at its pins, and
read up to 68% in the same window at global route, so it stays as it was.
Pin layers and pitch were not changed. The pitch is already close to the
spine's width, and both vertical layers that reach the edge (Metal2 and
Metal4) run through the same gcells.

Result at global route
----------------------

Run 41 is the fix in the same worktree from run 38's synthesis, with the
diagnostic writes still in the global-route stage and the extraction's own
cut-resistance procedure not yet folded into the estimate's, which commit
5f0a9d4 then did without changing what either sets. Its global-route stage
ended with no overflow at any step and no antenna
violation::

    Total           860907        270287           31.40%             0 /  0 /  0
    global route slow setup WNS 0.864 TNS 0.000, hold WNS -0.018 TNS -0.019
    global route fast setup WNS 4.126 TNS 0.000, hold WNS -0.148 TNS -2.213
    [INFO GRT-0302] Inserted 21 jumpers for 21 nets.
    [INFO GRT-0015] Inserted 47 diodes.
    [INFO GRT-0015] Inserted 4 diodes.
    [INFO GRT-0012] Found 0 antenna violations.
    repaired slow setup WNS 0.851 TNS 0.000, hold WNS 0.030 TNS 0.000
    repaired fast setup WNS 4.126 TNS 0.000, hold WNS -0.056 TNS -0.075

.. list-table::
   :header-rows: 1

   * - Run
     - Cuts
     - Overflow after the antenna repair
     - Setup after repair (slow)
     - Hold after repair (slow / fast)
     - Hold buffers in the engine
   * - 38
     - 2 ohms
     - 0
     - +1.591 ns
     - +0.033 / +0.013 ns
     - 328
   * - 40
     - 20 ohms
     - 4 gcells, 1 track each (stage stopped)
     - not reached
     - not reached
     - 592
   * - 41
     - 20 ohms, pin edge kept free
     - 0
     - +0.851 ns
     - +0.030 / -0.056 ns
     - 894

Setup reads 0.74 ns worse than in run 38, as expected once the estimate sees
the cuts as the extraction does. The later stages already timed on the
extraction, so the sign-off figure need not move by as much. The first
attempt met the aim, so no second or third was made.

Two things were seen and are watched in the runs that follow. The spine
between 36 and 72 um above the core edge is now the densest part of it
(87% to 100% of the row area in 36 um squares over x = 852 to 1032 um), since
the chains were legalized just above the thinned rows. And the clock-tree
stage's hold repair inserted 797 hold buffers where run 38's inserted 169.
Its starting hold was worse at the phase binner's offset registers
(-0.710 ns against -0.477 ns), and it ran to the margin, where run 38's stopped
at -0.301 ns with RSZ-0064.

Run 42: the engine to GDS and sign-off
--------------------------------------

``make gds-engine`` in a clean clone of 5f0a9d4, beside the limits (lock
compared), in 1 hour 36 minutes at four threads, then the views and the
engine's sign-off, for which the clone was brought forward to d2cd0a2 (the
sign-off's standard cells at the kit's own Liberty revision, see the boundary
hold record). Synthesis gave run 38's netlist byte for byte, and the
global-route stage repeated run 41's exactly. Routing, antennas, DRC, LVS
and every other check passed, and slack failed::

    figures: ... cell_area_um2=6.6006e+05 wire_length_um=1.9449e+06 power_mw=29.952
      setup_slack_ns=-0.14268 hold_slack_ns=-0.086467
    SIGNOFF FAIL engine (not signed off): 28 passed; failed: slack

The flow's own figures went the same way through the last-repair rounds:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 38 setup (slow)
     - Run 42 setup (slow)
     - Run 42 hold (slow / fast)
   * - repair stage, routed, before repair
     - +1.027 ns
     - -0.051 ns
     - +0.087 / -0.023 ns
   * - first round, after sizing and hold repair
     - +1.718 ns
     - +0.276 ns
     - +0.096 / +0.050 ns
   * - second round
     - +1.718 ns
     - +0.076 ns
     - +0.085 / +0.050 ns
   * - third round (slew alone)
     - +1.720 ns
     - +0.085 ns
     - -0.015 / -0.086 ns
   * - finishing stage, after the diode stage
     - +1.720 ns
     - -0.143 ns
     - -0.015 / -0.086 ns

The worst setup path runs from u_preacc/add_restart to
u_preacc/lag_imaginary[773]. Global placement put u_preacc/_1390_
(sg13g2_xnor2_1) at y = 952.56 um, just north of the sample store, and the
nand3_1 that it drives (_1392_) at y = 793.80 um, just south of its pin edge's
keep-out. Neither layer that runs north and south (Metal2 and Metal4) may
cross the store, so the net goes round it. The extraction reads 0.115 pF and
1.53 ns of slew on it, and 0.139 pF and 1.97 ns on the next net, where the
global route had read 0.078 and 0.109 pF, and +1.385 ns of slack on the
path. Both slews lie under the 2.507 ns limit, so no slew repair took them,
and the engine's rounds repaired no setup on the extraction. In run 38 both
cells stood north of the store. The hold miss came from the second round's
rerouting and the slew round's sizing, which repairs no hold.

Run 44 continues from run 42's repair stage (the stages before it do not
read the changed settings, so they would repeat byte for byte) with the
engine's second round repairing setup on the extraction to 0.40 ns, as the
top's already does at 0.05 ns, and the rounds repairing hold to 0.15 ns in
place of 0.05 ns (commit 4b6a882).

Run 44: the engine's rounds with wider margins
----------------------------------------------

Run 44 gave the second round's setup repair its work: the round lifted the
slow corner from +0.076 ns to +0.781 ns on the extraction, and the rounds'
hold repair ended at +0.150 ns. Routing the round's changes then took the
setup back, and the diode stage a little more::

    first round   extracted after repair slow setup WNS 0.276, hold WNS 0.326 (fast 0.150)
    second round  extracted after repair slow setup WNS 0.781, hold WNS 0.292 (fast 0.150)
    third round   extracted after repair slow setup WNS 0.036, hold WNS 0.289 (fast 0.027)
    finishing     routed slow setup WNS -0.107 TNS -0.289, hold WNS 0.290
                  routed fast hold WNS 0.034
    hold buffers 68432 um2 of 704138 um2 cell area, 9.72%

The engine's sign-off failed only slack, on the same cone::

    fail setup/func/slow_1p08V_125C: -0.10732 ns (at least 0),
      u_preacc/add_restart$_DFFE_PP_/Q to u_preacc/lag_imaginary[772]$_DFF_P_/D; 4 of 13380 endpoints miss

The hold margin mended hold but took the hold buffers from 3.70% to 9.72% of
the cell area, just under the 10% target, so it went back to 0.05 ns
(commit 11445a0). The setup margin stays. The repair's new and resized
cells are timed on placement estimates of their Steiner trees, which cannot
see the detour round the sample store. That is the likely reason why the
credit of the second round did not survive its routing, and it was not
tested further. _1390_ and _1392_ are sg13g2_xnor2_1 and sg13g2_nand3_1,
the only sizes of those functions in the library, so sizing alone cannot mend
the two nets.

Run 43 and run 45: the top
--------------------------

Run 43 took the top through its flow in a clean clone of 5f0a9d4 on run 38's
engine (its views written again, since the estimate changed), with the
clone brought forward to d2cd0a2 before the sign-off. The first extraction
read the slow corner at -0.741 ns (run 38: +0.712 ns), on
u_predictor.stage[1] to u_dump_seq.guard_timer[5]. The second round's setup
repair brought it to +0.265 ns, and the rounds ended at +0.089 ns. The
sign-off failed two items::

    fail hold/func/fast_1p32V_m40C: -0.016688 ns (at least 0),
      u_reg_file.offset[97]$_DFF_PN0_/Q to u_reg_file.offset[77]$_DFF_PN0_/SCD
    fail slew/func/typ_1p20V_25C: 231.67 ps (at most 150), u_reg_file.offset[114]$_DFF_PN0_/CLK

The fifth round, which repairs slew alone and no hold, had split the leaf net
of clkbuf_5_13_0_u_reg_file.clk_active on the flow's figures of 0.127 and
0.126 ns for offset[77] and offset[87]. The new leaf buffer delayed
offset[77]'s clock, and the rerouted old net gave offset[114] its slew. The
flat-timing script failed on the same path (fast shift hold -0.017 ns), and
scan shift, four-state, targets, check-cells and the strict antenna reading
passed.

Commit 0e885f1 leaves the tree alone in a slew round. Run 38's slew rounds
and run 42's found no clock pin to mend, so those runs are unchanged by it.
Run 45 repeated run 43's top from its fourth round with that commit. The
fifth round found no clock pin to mend, the flow ended at +0.088 ns of setup
and +0.009 ns of fast hold, and the top signed off on run 38's engine::

    figures: ... cell_area_um2=4.2806e+05 wire_length_um=3.2508e+06 power_mw=133.78
      setup_slack_ns=0.088374 hold_slack_ns=0.00852
    SIGNOFF PASS spectrometer: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 38 (2 ohms, platform Liberty)
     - Run 45 (20 ohms, kit Liberty)
   * - setup, sign-off
     - +0.993 ns
     - +0.088 ns
   * - hold, sign-off
     - +0.057 ns
     - +0.009 ns
   * - cell area
     - 425,319 um2
     - 428,060 um2
   * - hold buffers
     - 6.12%
     - 6.51%
   * - power
     - 133.57 mW
     - 133.78 mW

The project's scripts on run 45's files: flat timing passed (slow setup
+0.088 ns, fast hold +0.008 ns, +0.017 ns at the engine boundary), and so did
scan shift (38 of 38 chains), the four-state reset run, the targets script
(19 rows), the approved-cell check (51 files) and the strict antenna reading
of both GDS files (no gate shape over the kit's limit; the engine's GDS is
run 38's).

Run 38's figures are on the platform's Liberty, which read its hold 0.048 ns
and its setup 0.16 ns kinder than the kit's (see the boundary hold record),
so the two columns differ in both the estimate and the reading.

Where this leaves the item
--------------------------

The estimate now takes the LEF's cut resistances, and the global route that
stopped run 31 and run 40 is clean at the engine (runs 41, 42 and 44). The
top signs off with it (run 45, on run 38's engine). The engine does not yet:
its setup misses by 0.107 ns at best (run 44) on the u_preacc cone that
global placement splits round the sample store. No ``make signoff`` has run
whole on a commit with the new estimate, so the design at this commit is
not signed off. Run 38 at d89987d, on the old estimate, is the last
sign-off of both levels. What was not tried: timing the repair's changed
nets on global routes in place of Steiner estimates, and keeping the cone
on one side of the store in placement.

Runs 46 and 47 then closed the engine with the new estimate, by a buffer at
each slow driver of a setup path that has no larger size and a hold repair in
the slew round (:doc:`release_1_0`).

.. figure:: ../doc/images/engine_layout_run44.png
   :width: 100%

   Run 44's engine, drawn from its final GDS at 1200 pixels by
   flow/stages/layout_picture.py. The south pins sit at the foot of the spine
   between the two lower accumulator SRAMs, and the sample store lies in the
   middle of the channel.
