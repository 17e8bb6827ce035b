Top: trunks, balanced regions and the first routed top
======================================================

Run 13 took the top from a new floorplan (commit e8425ee's flow, with the engine
views of run 8 copied to build/engine/final_run8; the rebuilt engine's views
differ from them by 17 ps of clock latency and a 0.145 um narrower obstruction)
through its clock tree and global route. Its detailed route was started at the
end of this pass; it has no GDS and no sign-off run yet. Figures are the stages' own reports on
eight threads, at slow_1p08V_125C for setup and at both corners for hold.

Clock tree
----------

Three attempts on the way, each stopped at the tree once its figures were read:

- Taps given to the tree builder as its nets: the builder skips a net that a
  buffer of its own list drives (CTS-0105), so no tree was built under them, and
  the taps' nets carried up to 646 registers behind one fan-out split.
- Thirteen chains from the clock pin, one for each tap and engine: on global
  routes the south taps' registers came 3.5 ns later than on the placement
  estimate (5.93 against 2.42 ns at the fast corner), since the chains detoured
  in the south band, and the balancing set every region to that target.
- Balancing pads inserted on a trunk net delayed every region after it (engine 3
  at 14.3 ns); the pads now go in front of each tap's and engine's own pin.

The tree of run 13 (flow/stages/5_cts.tcl, flow/stages/clock_balance.tcl):

- One trunk along each band from the clock pin's buffer, a sg13g2_buf_16 every
  300 um (31 in the south band to x = 7345.9 um, 26 in the north band to x =
  6971.8 um). Each tap and each engine's clock pin hangs on the nearest trunk
  buffer by a short chain.
- Ten regions, each with its own tap: every engine's south and north band, and
  the west end in thirds of its height (two of which hold registers). Under each
  tap a tree is built by clustering its loads in groups of at most eight, with
  clock gates in groups of their own at the first level; the builder makes the
  trees under the clock gates.
- Balancing on global routes: each tap's reference is its latest branch of at
  least four registers, every branch under the tap is padded towards that
  reference, and every tap and engine towards one target, the latest engine's
  registers (clock pin arrival plus the latency inside the engine from its
  views), 3.635 ns fast and 7.589 ns slow. 1,837 sg13g2_buf_4.

After balancing, the ungated registers of every region lie between 3.60 and 3.74 ns
at the fast corner and between 7.51 and 8.80 ns at the slow one: the pads' delay
grows 2.4 times from fast to slow, the trunks' and the engine's about 2.1 times,
so one corner is matched and the other keeps 1.3 ns. After the tree, setup WNS is
+2.980 ns (slow) and +4.572 ns (fast); hold WNS is -2.884 ns (slow) and -1.171 ns
(fast) on the stage's mixed parasitics, and its hold repair stopped (RSZ-0064).

Read on the placement estimate, 337 endpoints miss hold at the slow corner and 487
at the fast one. The worst start at the register file, whose 155 registers under
its activity gate (u_reg_file.clk_active) sit 3.7 ns below the sequencer's padded
leaf at the slow corner: that branch set its tap's reference on global routes at
3.217 ns fast and 5.475 ns slow, a wire-bound ratio that no buffer chain follows
at both corners.

Global route
------------

The stage added 851 diodes at the engines' edges and routed with no overflow
(Metal2 12.5%, Metal3 24.8%, Metal5 16.8% and TopMetal1 0.7% used; 4.56 m of
wire, 20,332 nets). Before repair setup WNS was -16.609 ns (slow) and -4.862 ns
(fast): the worst path ran through the core reset's distribution, whose buffer
place6780 drove 1.286 pF along the strip with an 8.1 ns wire delay. repair_design
inserted 195 buffers on 94 nets and resized 18 cells, and setup repair brought
WNS to +0.037 ns (slow) and +3.686 ns (fast). Hold was not repaired: it misses by
4.105 ns (slow, TNS -306.3 ns) and 3.688 ns (fast, TNS -254.4 ns). A first hold
repair of the 1,062 endpoints with up to 60% more buffers had not ended after 25
minutes and was stopped. 47 antenna diodes on the guides left 0 violations.

Open at the end of run 13: hold at the top, its detailed route, the repair stage (set to skip its
repair at the top in this pass), GDS, sign-off run, and the scripts on the top's
routed files.

Run 14: detailed route, repair on extracted parasitics and GDS
--------------------------------------------------------------

Run 14 took run 13's global route through detailed routing, the repair stage and
the finishing stage to GDS, on eight threads. The detailed route used run 8's
engine abstract, as run 13 did; the repair and finishing stages read the rebuilt
engine's views (build/engine/final), as the sign-off does. Figures are the
stages' own reports on the flow's extraction (flow/stages/extract.tcl).

Detailed route (flow/stages/6_droute.tcl, 40 minutes): 0 violations after the
fourth iteration; one antenna round left 3 nets over the ratio. On extracted
parasitics, setup WNS was -0.760 ns (slow, TNS -7.8 ns) and hold WNS -2.591 ns
(slow) and -2.653 ns (fast). A finish of this database in a scratch folder gave
the same figures and 1.75% hold buffers.

What the extracted parasitics showed:

- One clock net of the register file's tree (clknet_1_0_2_u_reg_file.clk_active,
  four loads within 453 um) had a global route of 3,931 um: from engine 0's south
  side round the engine through the west channel, the north band and the channel
  to engine 1, and back. It carried 1.38 pF and 5.8 kohm, and 3.97 ns of delay at
  the fast corner. It was the only net, clock or signal, whose route spans more
  than twice its pins' half perimeter plus 200 um.
- Global routing in an ECO takes no new route for a net edited from Tcl (it
  reported "rerouting 0 nets" after a load was disconnected and connected again,
  on a signal net too). A net that insert_buffer creates is routed anew: the same
  four loads behind a new buffer at the driver routed within their own box
  (x 1864 to 2282 um, y 136 to 180 um).
- Once that net was routed anew, the register file's gated branch sat at 2.464 ns
  (fast) and 5.505 ns (slow) against a median sink latency of 3.541 and 8.239 ns,
  so the global-route balancing had left it early at both corners, as the
  placement estimate of run 13 showed.

Repair stage (flow/stages/6_eco.tcl with flow/stages/clock_rebalance.tcl, 95
minutes): the detoured net's loads moved behind a new buffer and that net was
routed with TopMetal1 open to clock nets; then, on a new extraction, 60 pads
(sg13g2_buf_4) went in front of eight clock groups that were early at both
corners by more than 0.15 ns (fast) and 0.30 ns (slow): the register file's active
and read gates (22 and 3), two return gates in the north band (3 and 7), the taps
of engine 3's south and north bands and engine 2's north band (6, 7 and 4) and
engine 3's clock pin (8). Hold went from -2.602 to -1.066 ns (slow) and from
-1.104 to -0.362 ns (fast) on the stage's timing. repair_design then inserted 124
buffers and resized 16 cells, setup repair resized 8 cells (+0.073 ns on the
stage's estimate), and hold repair inserted 2,179 buffers. 3,576 nets were routed
again to 0 violations; one antenna round inserted 216 diodes and left 18 nets.

A first repair stage that padded clock groups without routing the detoured net
anew was stopped during its detailed route: the group means it read mixed the
detoured loads (4 ns late at the fast corner) with the rest, its 52 pads made hold
worse (-3.161 ns slow, -3.407 ns fast), and its hold repair needed 4,454 buffers.

Finishing stage (flow/stages/7_finish.tcl): on its own extraction setup WNS is
-1.351 ns (slow, TNS -3.7 ns) and +3.618 ns (fast), hold WNS -0.336 ns (slow,
TNS -1.6 ns) and -0.184 ns (fast, TNS -2.5 ns). Hold buffers are 23,333 um2 of
449,628 um2 cell area (5.19%). GDS: build/spectrometer/final/spectrometer.gds,
doc/images/spectrometer_layout.png.

Weaknesses this run shows, read from its paths:

- New and changed nets in the repair stage have no extracted parasitics, so
  repair_design sized them on wire load models (EST-0027). Two repeaters it
  inserted on the scan_in[28] pass-through to engine 3 are sg13g2_buf_1 driving
  0.62 and 0.37 pF, with a 3.94 ns slew; that path is the setup miss (-1.351 ns).
  The next repair stage should estimate the changed nets from their global routes
  before it repairs.
- Legalizing the repair's cells moved one cell by 905 um (total 32,415 um).
- The 32 scan_out ports each keep a dangling repeater (for example wire1642) whose
  output net carries the port's own name and no load or wire, while the port's
  real net is named scan_out[N]9149 and so on. The written netlist then has two
  drivers on each scan_out port; the sign-off's structure check and flat timing
  report them.
