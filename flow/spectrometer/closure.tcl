# Top closure settings

# Clock tree
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_tree_buffer sg13g2_buf_8
set clock_leaf_buffer sg13g2_buf_4
# Liberty's fanout limit of 8 holds on clock nets too
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 200
# Clock nets on Metal3 to Metal5, whose mean resistance the tree builder's estimate uses
set clock_layers Metal3-Metal5
set clock_wire_resistance 0.953E-03
set clock_wire_capacitance 1.45E-04
# The core clock's sinks hang on one tap for each region, the west end and each engine's two bands,
# and the builder makes a tree in each region. One tree over the strip put tree buffers over the engines,
# whose legalized places gave nets of up to 1 pF and latencies over 5 ns at the fast corner.
# Each tap and each engine hangs on its own buffer chain from the clock pin, and the balancing stage
# brings every region's registers and every engine's own registers to one latency on global routes,
# counting the latency inside the engine from its views. Balancing each region to its own engine
# left up to 2 ns of skew between regions, against the paths from the west end along the strip.
set clock_regions 1
set other_clock_ports {clk_link clk_reg}
set early_macros {engine}
set macro_clock_pins {clk_core}
set macro_clock_port clk_core
set macro_clock_buffer sg13g2_buf_16
set macro_clock_step 300.0
set macro_pin_clearance [expr {$keepout_edge + $row_height}]
set clock_balance 1
set balance_min_sinks 100
set balance_buffer sg13g2_buf_4
set balance_step_fast 0.050
set balance_step_slow 0.120
# The west end's tap waits about 3.5 ns at the fast corner for the far engine's registers
set balance_max_stages 100
# A tap's reference is its latest branch of at least this many registers
set balance_region_min_sinks 4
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
# Less room held back than in the engine, since the strip's buses run the length of the south band
set layer_adjustments {Metal2 0.4 Metal3 0.25 Metal4 0.1 Metal5 0.05 TopMetal1 0.1}
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
# The engine's abstract has no antenna values, so every net across its edge gets a diode at
# each engine input and at each gate that an engine output drives
set block_antennas 1
# Hold repair waits for the routed database at the top: after balancing on global routes, the
# register file's gated branch (155 registers, mostly wire) sits about 3 ns early at the slow corner,
# and a repair of the 1,062 endpoints on global routes with up to 60% more buffers had not ended
# after 25 minutes
set route_hold_repair 0
# The repair stage after routing first pads every clock group that is early at both corners by more
# than these tolerances on extracted parasitics, then repairs slew, capacitance and hold
set eco_repair 1
set eco_clock_rebalance 1
set rebalance_tolerance_fast 0.15
set rebalance_tolerance_slow 0.30
set eco_hold_repair 1
set hold_buffer_percent 60
# Setup repair on extracted parasitics, since routing took setup from +0.037 to -0.760 ns (slow)
set eco_setup_repair 1
# A clock net whose global route spans more than twice its pins' half perimeter plus 200 um has its
# loads moved behind a new buffer at its driver, and that net is routed anew with TopMetal1 open to
# clock nets: in the clock-tree stage before the balancing, after the global route, and in the repair
# stage before extraction. One clock net of the register file's tree ran round engine 0 after routing
# in an earlier run (3,931 um of route for 453 um of pins, 1.38 pF, 4 ns at the fast corner), and in
# run 20 another (gen_register_gate[4]'s first tree net, 8,993 um of guides for 8 loads within 400 um)
# in the clock-tree stage, whose balancing then padded the other branches to its 11.97 ns.
set clock_detour_factor 2.0
set clock_detour_slack 200.0
set clock_detour_layers Metal3-TopMetal1
# Detailed routing iterations. The engine reached 31 violations at the 7th and kept them through the 20th.
set route_iterations 10
# Setup slack at global route below which detailed routing does not start: a global route whose
# repair has failed outright, as the first top's -21 ns did. The stages after routing repair setup on
# the extraction: run 18's global route read -0.613 ns (TNS -10.0 ns, no overflow), its routed database
# -2.662 ns before the repair stage, and its finishing stage +0.149 ns; run 16's global route read
# -0.304 ns and run 17 took it to +0.204 ns at the sign-off
set route_setup_floor -1.0

# Finish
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
set touch_hold_margin 0.05
# The hold-only rounds repair to a larger margin. The hold repair leaves some nets that it did not
# change timed on an estimate until the next round's extraction, and the estimate can
# credit their paths with delay that routing takes back: after run 37's fourth round's repair,
# u_reg_file.u_request_sync.stage1's output net, with the same three loads, read 0.070 pF against
# 0.035 pF extracted, and the scan path from it to u_dump_output.gen_entry[4].entry_word[37] went
# from -0.001 to +0.076 ns at the fast corner with no change of its own. Routed and extracted it
# read -0.001 ns again, which the slew round after it left, and flat timing failed on it. 0.10 ns
# lies above that 0.077 ns.
set touch_hold_only_margin 0.10
# Antenna repair and detailed routing rounds after the changed nets are routed
set touch_antenna_rounds 3
# The layout is loaded again from its DEF under this run's engine abstract, so that the top is made
# with the LEF that the sign-off reads
set touch_reload_abstract 1
# No SRAM at the top
set touch_macro_slew_ns {}
set touch_macro_slew_margin 15
# The repair stage's and the last repair's incremental global routes with the layers' full capacity.
# With the routing stage's adjustments, 4 of the 1,584 changed nets in the south band went round
# engine 0 (about 3,950 um of route for 500 um of pins, up to 1.54 pF) in the last repair's first run,
# and in the repair stage of the top laid out at eb722ed two nets of the register file's read path
# did the same (1.6 pF behind a sg13g2_nand3_1, slow setup -16.8 ns), which no later round mended.
set touch_layer_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
# The second round bounds the wire length of the nets that it buffers: net9400 runs past three engines'
# inputs and kept 5.4 ns of slew behind a sg13g2_buf_16 after the first round
set touch_later_max_wire_um 800
# The second round lifts the constraints' case analysis from the scan ports while it sizes, with the
# value that stands again before hold repair: the sign-off read the scan_mode net at 5.99 ns of slew
# after run 15's rounds, which the resizer had left unbuffered while the net was held constant
set touch_later_free_ports {scan_enable 0 scan_mode 0}
# The second round repairs setup with this margin on the extraction: on the extraction as the sign-off
# takes it, run 17's first round left -0.808 ns (slow) after sizing, where the repair stage had left
# buffers that it sized on wire load models
set touch_later_setup_margin 0.05
# The third and fourth rounds repair hold alone. In run 18 the second round buffered the output net of
# u_reg_file.gen_offset[2].channel_offset[1] (0.345 pF on the extraction), whose scan path to
# gen_offset[3].channel_offset[25] then read +0.05 ns of hold at the fast corner on the old extracted
# wire and -0.090 ns once routed and extracted again. On run 18's database (run 19), the third round's
# hold buffers left u_north0.return_data[8]'s other loads at +0.007 ns once routed, the fourth round
# took the fast corner to +0.052 ns, with 9 nets routed again
set touch_hold_only_rounds {3 4}
# A fifth round repairs slew and capacitance alone, after the hold-only rounds, and buffers each net
# left over the slow corner's limit less 10% at its driver. Run 22's sign-off read two pins of
# u_reg_file.read_word[12] at 2.589 ns against 2.507, which every round had left to the resizer's
# buffering on placement estimates.
set touch_slew_rounds {5}
set touch_driver_buffer sg13g2_buf_8
set touch_driver_buffer_margin 10

# Nets that the metal-only ECO after the fifth round routes again (flow/stages/eco_reroute.tcl), each
# where the sign-off's routing check read a violation that every round's detailed route had reported
# none of. Net names belong to one layout, so the list starts empty for a new one. Release 1.0's top
# (commit 1095f71) took net8720, a Metal1 minimum-area violation at the output of wire8726.
set reroute_nets {}
