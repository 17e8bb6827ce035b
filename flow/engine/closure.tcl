# Engine closure settings

# Clock tree
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_tree_buffer sg13g2_buf_8
set clock_leaf_buffer sg13g2_buf_4
# Liberty's fanout limit of 8 holds on clock nets too
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 200
# The SRAM macros hang on buffer chains from the root, which clock them ahead of their port registers
set early_macros {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set macro_clock_pins {A_CLK B_CLK}
set macro_clock_port clk_core
# Each chain ends a row outside the pin edge's keep-out
set macro_pin_clearance [expr {$keepout_pin_edge + $row_height}]
set macro_clock_buffer sg13g2_buf_16
set macro_clock_step 300.0
# Clock nets on Metal3 to Metal5, whose mean resistance the tree builder's estimate uses. The sample store blocks
# Metal1 to Metal4 in the middle of the channel, so tree nets that cross it detour round its ends.
set clock_layers Metal3-Metal5
set clock_wire_resistance 0.953E-03
set clock_wire_capacitance 1.45E-04
# Balance the branches on global routes with chains of buf_4, towards the latest branch of at least
# 100 sinks. A buf_4 in a chain takes 0.050 ns at the fast corner and 0.120 ns at the slow one,
# measured on the first balancing run.
set clock_balance 1
set balance_min_sinks 100
set balance_buffer sg13g2_buf_4
set balance_step_fast 0.050
set balance_step_slow 0.120
# Hold margin against the difference between estimated and extracted wires
set hold_margin 0.05
set setup_margin 0.05
# Hold margin of the repair on extracted parasitics after routing
set eco_hold_margin 0.03
# Slew and capacitance margins of that repair in percent: the sign-off's extraction at the slow
# corner reads capacitance 12% above the flow's nominal one, and the first routed engine's repair
# without margins left 9 pins over the slew limit and 16 over the capacitance limit there
set eco_slew_margin 20
set eco_cap_margin 20

# Routing
# Room left on Metal2 and Metal3 for pin escape, which keeps detailed routing short
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
# Hold repair on global-route parasitics, once the tree is balanced by levels
set route_hold_repair 1
# Detailed routing iterations. The engine reached 31 violations at the 7th and kept them through the 20th.
set route_iterations 10
# Setup slack at global route below which detailed routing does not start
set route_setup_floor -0.1

# Finish
# Plain fill only, since the decap cells break Metal1 spacing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Clock wire estimate on the clock layers
proc set_clock_wire_parasitics {} {
  set_wire_rc -clock -resistance $::clock_wire_resistance -capacitance $::clock_wire_capacitance
}

# Last repair after the repair stage. Clock pins over this slew at the typical corner on the flow's
# extraction get a larger driver or a buffer of their own: the sign-off's limit is 0.150 ns, and its
# extraction read u_flush_ctrl/u_spill/head_real[22] at 0.163 ns in the engine.
set touch_clock_slew_ns 0.125
# Slew and capacitance margins on global-route parasitics in percent, and the hold margin
set touch_slew_margin 30
set touch_cap_margin 30
# The standard cells' default limits at the slow corner, which the margins tighten for the search
set touch_max_slew_ns 2.507
set touch_max_capacitance_pf 0.3
# With the technology LEF's cut resistances in the estimate (run 42), the second round's rerouting and
# the slew round took the fast corner's hold from +0.050 ns to -0.086 ns. A margin of 0.15 ns mended
# that (+0.034 ns in run 44) but took the hold buffers to 9.72% of the cell area, against 3.70%.
set touch_hold_margin 0.05
# Antenna repair and detailed routing rounds after the changed nets are routed
set touch_antenna_rounds 3
# SRAM input pins' slew limit at the slow corner, with its own margin: the flow's extraction read
# 0.54 ns where the sign-off read 0.597 ns against 0.5952 on the sample store's A_DIN[21], whose net
# took a hold buffer in this stage; the drivers grow again after hold repair
set touch_macro_slew_ns {RM_IHPSG13_1P_2048x64_c2_bm_bist 0.5952 RM_IHPSG13_2P_256x32_c2_bm_bist 0.5952}
set touch_macro_slew_margin 25
set touch_grow_after_hold 1
# The second round grows the driver of this SRAM data input, which the sign-off read at 0.597 ns against
# 0.5952 after the first round, while the flow's extraction read 0.54 ns and the first round's checks
# less: the net's route after the first round's rerouting is longer than the check saw
set touch_later_grow_pins {u_sample_reader/u_sample_ram/u_macro/A_DIN[21]}
# The second round repairs setup with this margin on the extraction. In run 42 the first round left
# +0.276 ns after sizing, and the slew round and the diode stage then took the slow corner to -0.143 ns
# on u_preacc's nets that the placement had put on both sides of the sample store
set touch_later_setup_margin 0.40

# The second round first puts a buffer at each driver on a slow-corner path under that margin whose slew
# exceeds this limit and that has no larger size. Run 44's sign-off read 1.820 and 1.715 ns on the
# outputs of u_preacc/_1392_ (sg13g2_nand3_1) and _1390_ (sg13g2_xnor2_1), whose nets run round the
# sample store; no other driver on a path under 0.40 ns there had more than 1.06 ns without a larger
# size being approved. A buffer of touch_driver_buffer at each of the two read +0.693 ns of setup in
# place of -0.107 ns on run 44's final extraction, with the two new nets on placement estimates.
set touch_setup_buffer_rounds {2}
set touch_setup_buffer_slew_ns 1.0

# A third round repairs slew and capacitance, with no setup repair, and buffers each net left over the slow corner's
# limit less 10% at its driver. In the first engine at 2 lag units, sg13g2_o21ai_1 drivers in the
# flush controller reached the set B ports round the sample store at 3.52 ns against 2.507 on the
# flow's own extraction, which the first two rounds had left to buffering on estimates.
set touch_slew_rounds {3}
# The third round then repairs hold on its extraction, with the same margin. The second round moves
# port registers behind new clock buffers on estimates, and its hold repair ended at +0.050 ns (fast)
# in run 42 and again in run 46, but once its changes were routed the third round's extraction read
# -0.086 ns in both (in run 46 at u_sample_reader/index_pin[5], a scan path from
# u_phase_binner/phase_pin[26] to a register whose clock came 0.4 ns later), and no later stage
# repairs hold: run 42's sign-off failed on it.
set touch_slew_hold_rounds {3}
set touch_driver_buffer sg13g2_buf_8
set touch_driver_buffer_margin 10
