Release 1.0: the engine closed with the LEF's cut resistances, and the release run (runs 46 and 47)
====================================================================================================

Runs 42 and 44 left the engine short of sign-off with the technology LEF's
cut resistances in the estimate (:doc:`cut_resistance`): setup -0.143 ns and
hold -0.086 ns in run 42, setup -0.107 ns in run 44. Two changes to the last
repair's rounds mend both, and the release run then built both levels from a
clean clone.

Setup: a buffer at each slow driver of a setup path
---------------------------------------------------

Run 44's worst path, read on its final database and extraction at the slow
corner (u_preacc/add_restart to u_preacc/lag_imaginary[772], -0.107 ns),
crosses the sample store twice. The cells of the cone lie north of the store
at y = 952 to 971 um, except u_preacc/_1392_ (sg13g2_nand3_1) at y = 793.80
um, south of it. _1392_ has two inputs and one load in the south
(_1388_, _1391_ and _1508_) and one input and two loads in the north, so
global placement, whose wire model is the pins' bounding box and cannot see
that no vertical layer crosses the store, had no reason to prefer either
side. The two nets between the sides run round the store's east end::

    2    0.130    1.715    1.425    9.193 ^ u_preacc/_1390_/Y (sg13g2_xnor2_1)
    3    0.121    1.820    2.176   11.369 v u_preacc/_1392_/Y (sg13g2_nand3_1)

(fanout, capacitance in pF, slew, delay and arrival in ns). Neither cell has a
larger size in the library, and the setup repair of run 44's second round,
timed on placement estimates that see these nets straight, gained 0.78 ns that
the routing of its changes took back.

A buffer at the driver makes the net's delay depend little on its wire. In the
same session, an sg13g2_buf_8 at the output of each of the two cells, with the
two new nets on placement estimates and every other net on the extraction,
read +0.693 ns for the worst path (lag_real[799], on the same cone), where the
path above had read -0.107 ns. Commit 03dc77c makes this a step of the
engine's second round: each driver on a slow-corner path under the round's
setup margin (0.40 ns) whose slew exceeds 1.0 ns and which has no larger
approved size gets the round's driver buffer at its output. Drivers with a
larger size are left to the setup repair, whose sizing keeps the extracted
net.

Hold: the slew round repairs hold
---------------------------------

In run 42 the second round's hold repair ended at +0.050 ns at the fast
corner, and the third round's extraction read -0.086 ns, which no later stage
repaired and the sign-off failed on. Run 46 (below) repeated it to the
picosecond with the setup fix in place. There the worst path is a scan path
with no cell between its flops, from u_phase_binner/phase_pin[26] to
u_sample_reader/index_pin[5], whose clock arrives 0.4 ns later than the
launch's::

    1.044 ^ u_phase_binner/phase_pin[26]$_DFF_P_/CLK
    1.191 v u_sample_reader/index_pin[5]$_DFF_P_/SCD
    1.439   clock network delay at the capture flop
   -0.086   slack (VIOLATED)

The second round moves late port registers behind new leaf buffers, on
estimates of the new clock nets, and its hold repair sees the moved clocks
only as estimated. Commit 7eabe68 lets the third round, which sizes and
buffers for slew and capacitance, repair hold after that at the same margin
(0.05 ns), so that the round which routes last is followed by a hold repair on
its own extraction. The top's rounds are unchanged.

Run 46: the engine from run 42's first round
--------------------------------------------

Run 46 tested both changes ahead of the release run, in a clean clone whose
build folder took run 42's stages up to the first round of the last repair.
Neither commit changes what those stages read (the second round's setup step
and the third round's hold repair are switched on by round), and run 47 below
repeated the first round's log line for line. The second round ran at 03dc77c,
the third round and everything after it at 7eabe68. The top was not run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup
     - Slow hold
     - Fast hold
   * - second round, extraction before repair
     - +0.076 ns
     - +0.043 ns
     - -0.020 ns
   * - second round, after the buffers at two drivers
     - +0.708 ns
     - 
     - 
   * - second round, after hold repair (69 hold buffers)
     - +0.708 ns
     - +0.085 ns
     - +0.050 ns
   * - third round, extraction before repair
     - +0.751 ns
     - -0.015 ns
     - -0.086 ns
   * - third round, after 15 driver buffers and hold repair (52 hold buffers)
     - +0.751 ns
     - +0.053 ns
     - +0.050 ns
   * - finishing stage, after the diode stage
     - +0.683 ns
     - +0.053 ns
     - +0.050 ns

The second round found four drivers over 1.0 ns on paths under 0.40 ns, buffered
the two without a larger size (u_preacc/_1392_ at 1.835 ns and _1390_ at
1.528 ns) and left u_preacc/place4537 (sg13g2_buf_1) and _1503_
(sg13g2_nor2b_1) to the setup repair, which had nothing to do once the slow
corner stood at +0.708 ns. The engine's sign-off passed::

    figures: bench_channel_msps=5.5003 synth_cells=25279 die_area_um2=3.2474e+06 core_area_um2=3.2217e+06
      cell_area_um2=6.6047e+05 wire_length_um=1.9475e+06 power_mw=29.961 period_ns=11.363
      setup_slack_ns=0.68254 hold_slack_ns=0.050006 timed_endpoints=27156 exceptions=8
      excepted_endpoints=250 max_delays_ns=5
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Hold buffers came to 3.76% of the cell area (24,828 of 660,474 um2). The
worst setup path is now u_preacc/add_restart to u_preacc/lag_real[799] at
+0.683 ns. The worst hold path at the fast corner runs from
u_flush_ctrl/u_spill/head_real[4] to g_acc_port[0].u_acc_port/addend_real[4]
(+0.050 ns), and at the slow corner from
g_acc_port[3].u_acc_port/command_data[7] to capture[5], a scan path
(+0.053 ns).
