Engine clock balance on global routes
=====================================

Run 6 took the placed engine of run 3 through the clock tree again with the
changes below, and run 7 through global route and detailed routing
(``make route-engine``). This record gives the cause of run 5's hold misses, the
fix, and the figures before and after.

Cause
-----

Run 5 missed hold by 0.399 ns at the fast corner at global route. The latency of
every register clock pin was read on global-route parasitics
(``::clock_arrival::latencies``) and grouped by the clock gate above it:

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Fast, placement estimate (ns)
     - Fast, global route (ns)
   * - ungated registers
     - 1,581
     - 0.880
     - 0.929
   * - primary flush bank
     - 1,590
     - 1.081
     - 1.490
   * - lag window
     - 559
     - 1.116
     - 1.485
   * - pre-accumulator ring 1
     - 373
     - 1.081
     - 1.501
   * - spill flush bank
     - 1,268
     - 1.106
     - 1.321

The gated branches were 0.2 ns later than the ungated registers already on the
tree builder's estimate, and 0.4 to 0.57 ns later on global routes. The global
route guides of the tree's upper nets showed why: the sample store sits in the
middle of the channel and blocks Metal1 to Metal4, so a tree net from the root
(placed at the store's north edge) to a clock gate south of it detours about
350 um round the store's east end. Two such nets grew from 0.09 to 0.23 pF. The
store itself hung on a chain of 16 of the tree builder's delay buffers, which
clocked it 0.19 ns after its write registers at the slow corner, against a
library hold time of 0.98 ns on its data inputs.

Fix
---

- Both SRAM masters now leave the tree before it is built and hang on buf_16
  chains from the clock pin's buffer, so the sample store is clocked ahead of its
  port registers like the accumulator macros (flow/stages/5_cts.tcl).
- Clock nets route on Metal3 to Metal5, and the tree's wire estimate uses those
  layers' mean resistance (flow/engine/closure.tcl).
- After the tree, a global route measures every branch, and each early branch
  gets a chain of buf_4 at its root that brings it nearest the latest large
  branch at both corners, the slow residual counted in fast-corner units. The
  SRAM chains get the ungated registers' count, so that they stay ahead by the
  same amount (flow/stages/clock_balance.tcl).
- Setup and hold repair after the tree read the clock nets' parasitics from the
  global routes and the rest from the placement estimate, so that repair sees the
  routed skew without rerouting each net that it changes.

The builder's ``-balance_levels`` and ``-obstruction_aware`` options were tried
first: the installed OpenROAD reports both as obsolete (CTS-0132, CTS-0128) and
they changed nothing.

Figures
-------

Branch latency on global routes, before and after balancing (run 6):

.. list-table::
   :header-rows: 1

   * - Branch
     - Buffers added
     - Fast before / after (ns)
     - Slow before / after (ns)
   * - ungated registers
     - 7
     - 0.898 / 1.298
     - 2.033 / 2.992
   * - primary and spill flush banks
     - 0
     - 1.270 / 1.270
     - 2.711, 2.700
   * - pre-accumulator rings 0 to 3
     - 1 each
     - 1.250 to 1.255 / 1.263 to 1.271
     - 2.669 to 2.671 / 2.694 to 2.721
   * - lag window
     - 0
     - 1.310
     - 2.699
   * - dump reader
     - 0
     - 1.302
     - 2.763
   * - accumulator macros
     - 7 each
     - 0.343 to 0.680 / 0.753 to 1.093
     - 0.730 to 1.264 / 1.715 to 2.258
   * - sample store
     - 7
     - 0.270 / 0.677
     - 0.586 / 1.565

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS, slow (ns)
     - Hold WNS, slow (ns)
     - Hold WNS / TNS, fast (ns)
     - Hold buffers
   * - run 5, global route
     - +1.605
     - -0.194
     - -0.399 / -246.0
     - 2,336
   * - run 7, global route before repair
     - +1.470
     - +0.025
     - +0.017 / 0
     - 1,303
   * - run 7, global route after repair
     - +1.470
     - +0.052
     - +0.050 / 0
     - 1,303 and the repair's own

The tree has 628 buf_16, 660 buf_8 and 2,614 buf_4 on clock nets, with the 46
balancing buffers, and no other cell besides the 16 clock gates.

Detailed route, repair and finish (run 8)
-----------------------------------------

Detailed routing (``flow/stages/6_droute.tcl``, ten iterations) reached 31
Metal2 violations at the 7th iteration and kept them; a first, unbounded run had
kept the same number through its 20th iteration and was stopped. The antenna
check then found 8 violations, which 8 diodes cleared, and the second detailed
route after them ended with 60 Metal2 violations (38 spacing, 22 shorts).
Fifty-seven of them were signal wires against a supply via stack on the first
rail row in front of an accumulator SRAM's pin edge (y 631.1 and 1201.9 um),
where the SRAM's pins must cross that row on Metal2. The repair stage
(``flow/stages/6_eco.tcl``) takes those 21 stacks out of the grid, which leaves
the signal wires legal and the rails joined through their other stacks, and
lists the three other violations, against the SRAM obstruction and between two
signal nets. Two detailed routes on the read-back routed database came out of
their first iteration with 425 and 454 violations and were stopped, so the stage
reroutes nothing.

.. list-table::
   :header-rows: 1

   * - Figure (own extraction, typical RC)
     - Slow corner
     - Fast corner
   * - setup WNS (ns)
     - +1.325
     - +4.507
   * - hold WNS / TNS (ns)
     - -0.087 / -1.549
     - -0.033 / -0.683
   * - hold buffers
     - 1,748 cells, 12,686 um2, 1.68% of 756,122 um2
     -
