Top: first global routes and clock tree
=======================================

These runs took the top through a trial global route, a new floorplan and its
clock tree. They read engine views written from the engine's global-route
database with placement parasitics (run 7), since the routed engine's views did
not exist yet, so every top figure here is an estimate on those views.

Trial global route and the new outline
--------------------------------------

The first global route of the placed top (west end 450 um, bands 90 um) ended
with 79,359 overflow, almost all of it over the engines, where no layer up to
Metal5 is free. A count of the nets across a cut east of the west end gave 505 in
the south band against about 290 horizontal tracks on Metal3 and Metal5 with the
flow's adjustments. With a 700 um west end and 130 um bands the overflow was
35,700, most of it by engine 0, where the strip's buses, engine 0's pin escape
and its south stage meet. With a 180 um south band, a 110 um north band and
lower adjustments at the top (0.4, 0.25, 0.1 and 0.05 on Metal2 to Metal5), a
ten-iteration trial route left 511, 510 of it on Metal2.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Aspect
     - Trial overflow
   * - plan: west end 450, bands 90
     - 8059.20 x 2022.30
     - 3.99
     - 79,359
   * - west end 700, bands 130
     - 8309.28 x 2101.68
     - 3.95
     - 35,700
   * - west end 700, south band 180, north band 110
     - 8309.28 x 2131.92
     - 3.90
     - 511

The engine's abstract now leaves TopMetal1 free between its supply straps, so
that the 47 nets between the two bands can cross an engine; the global router
still used no TopMetal1 in the trial routes, which is not explained yet.

Synthesis had merged the four south stages into one set of 142 registers that
drove every engine along the strip (found by the targets script). The stages now
keep their hierarchy, 142 registers each.

Clock tree
----------

A single tree over the strip gave register latencies of 5.2 ns at the fast
corner and 8.6 ns at the slow one, with nets of up to 1 pF where the builder's
buffers, placed over the engines, were legalized far away. The core clock's sinks
now hang on one tap for each region (the west end and each engine's two bands),
the builder makes a tree under each tap, the taps and the four engine clock pins
hang on buf_16 chains from the clock pin's buffer, and the balancing stage pads
each branch towards its region's engine, counting the engine's own latency from
its view (1.44 ns fast, 3.06 ns slow).

.. list-table::
   :header-rows: 1

   * - Region
     - Target, fast (ns)
     - Target, slow (ns)
   * - west end
     - 1.021
     - 2.137
   * - engine 0 and its bands
     - 2.197
     - 4.605
   * - engine 1
     - 2.705
     - 5.593
   * - engine 2
     - 3.158
     - 6.471
   * - engine 3
     - 3.698
     - 7.505

The balancing took 3,097 buf_4. After the tree and repair, setup WNS is +0.333
ns at the slow corner and +3.303 ns at the fast one, but hold misses by 7.054 ns
(slow) and 5.171 ns (fast), TNS -2,826 and -1,936 ns. Hold repair inserted no
buffers (RSZ-0064). The 2,693 failing endpoints at the fast corner include 226
engine input pins (worst -5.17 ns), the reset pins of the south and north stages
(730, worst -1.84 ns), data pins in the register file and the stages, and scan
inputs whose chains run across regions. The engine pins' misses are larger than
the regions' skew explains, and the next step is to read one such path against
the view's hold arcs.

Not done: the top's detailed routing, GDS and sign-off run, and flat timing on
routed files.
