Last repair stage on both levels (run 15)
=========================================

Run 14's sign-off of the top (:doc:`top_signoff`) and run 12's of the engine
(:doc:`engine_rerun`) left misses that the repair stage itself had made or could
not see. This run adds a last repair stage on the routed database,
flow/stages/6_touch.tcl, between the repair stage and the finishing stage, and
runs it on run 12's engine and run 14's top. The stage's file was run from a
copy, so that it could be edited while a run went on; the copies that made the
databases below match the committed file in what they do at each level (the
later edits add a second round and settings that the first round does not read).

What the sign-off runs had shown
--------------------------------

- At the top, the repair stage had sized the repeaters that it added on wire
  load models (EST-0027: a changed net has no parasitics left), so that
  sg13g2_buf_1 repeaters drove up to 0.86 pF: setup -2.512 ns on a scan
  pass-through, 78 slew and 52 capacitance misses.
- The top's 32 scan_out ports each kept a dangling repeater whose output net
  carried the port's name, so the written netlist had two drivers on each port
  (structure).
- The top had been routed with run 8's engine abstract, whose obstructions
  reached 0.145 um further than the rebuilt engine's (macros).
- The kit's deck, run on the top without its extra rules for the first time
  (25 minutes at -j 8, against over 2 hours for the whole deck on one thread),
  found one rule broken, M5.b, at 3,185 places: the Metal5 pad of each rail's
  via stack up to TopMetal1 stands 0.03 um from the edge of a Metal5 strap of
  VDD where the rail runs beside the strap. The engine's deck run passes.
- The engine had 8 output pins over their capacitance limit at the slow corner,
  an SRAM output over its 64 fF at the typical one, and one register clock pin
  at 162.91 ps against 150 ps.

What the stage does
-------------------

1. At the top, in a session of its own, reads this run's engine abstract as a
   library of its own, swaps the four engine instances to it and takes the old
   library out. A round trip through DEF was tried first and dropped: it lost
   the flat netlist's escaped names, so that 1,000 and more nets of the
   extraction were not found again (STA-1650) and hold read -0.79 ns.
2. Closes every gap of under 0.21 um between two Metal5 shapes of one supply
   net with a rectangle of that net (flow/stages/grid_gaps.tcl; at the top
   only). It closed 3,336 gaps on VDD and none on VSS; a second call finds
   none.
3. Takes out buffers whose output reaches no pin and no port, in rounds, since
   taking one out can strand the buffer before it, and gives each port's net
   the port's name again.
4. On a fresh extraction in a session of its own: register clock pins over
   0.125 ns at the typical corner get a larger tree buffer in front, or move
   behind a new leaf buffer where the driver is already the largest.
5. With the libraries' limits tightened by the margins (30% on slew and
   capacitance, and on an SRAM input's own slew limit 25% in the engine),
   each driver over its own cell's limit takes the next approved size of its
   kind, which leaves its net and so its extracted parasitics as they are. The
   nets whose driver can grow no more are buffered by the resizer on placement
   estimates, with every other net held. A repair on global-route parasitics
   was tried first and dropped: it read hold 0.4 ns worse than the extraction
   and could not build some nets' route trees (RSZ-0074).
6. Hold repair on the extraction with a 0.05 ns margin; the engine then grows
   drivers again.
7. Routes the changed nets again, reports nets whose new global route detours,
   and repairs antennas in up to three rounds.

A second round (TOUCH_ROUND=2, written as 6_touch2.odb) starts from the first
round's database on a new extraction.

Stage figures
-------------

From each round's own log (build/LEVEL/pnr/6_touch*.log); slack on the flow's
own extraction, slow setup and slow and fast hold, in ns.

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - Edits
     - After, before routing
     - Routed again
   * - engine, 1
     - setup +1.689, hold +0.095 / +0.022
     - 1 clock pin behind a new leaf buffer (u_flush_ctrl/u_spill/head_real[22]),
       26 drivers upsized, 1 buffer on the sample store's B_DOUT[26] net,
       38 hold buffers
     - setup +1.689, hold +0.107 / +0.050
     - 315 nets, 106 new cells; 1 net detoured (648 um for 222 um of pins);
       0 router violations; antenna 2 nets, then 0
   * - engine, 2
     - setup +1.687, hold +0.097 / +0.032
     - 3 drivers upsized (both SRAM data inputs' buffers over the margin,
       A_DIN[21]'s among them)
     - setup +1.687, hold +0.101 / +0.050
     - 12 nets, 1 new cell; 0 violations; no antenna
   * - top, 1
     - setup -0.704, hold -0.313 / -0.172
     - engines on the rebuilt abstract, 3,336 Metal5 gaps closed, 273 dangling
       buffers taken out in rounds and 32 port nets renamed, 5 clock drivers
       upsized and 2 new leaf buffers, 189 drivers upsized, 3 nets buffered,
       593 hold buffers
     - setup +0.064, hold +0.059 / +0.050
     - 1,588 nets, 598 new cells; no detour; 0 violations; antenna 41, 4, then
       0 nets
   * - top, 2
     - setup +0.116, hold -0.313 / -0.075
     - 1 new leaf buffer, 25 drivers upsized, 2 long nets buffered (4
       buffers), 24 hold buffers
     - setup +0.116, hold +0.053 / +0.050
     - 233 nets, 84 new cells; no detour; 0 violations; antenna 5, then 0 nets

The first top round was run three times before these figures. Its first run
loaded the layout through DEF (see above). Its second, with the routing stage's
layer adjustments for the incremental route, sent 4 of the changed nets in the
south band round engine 0 (about 3,950 um of route for 500 um of pins, up to
1.54 pF), and its finished database missed setup by 2.543 ns: the top's
incremental route now has the layers' full capacity and reports detours. Hold
after the first round's routing read -0.311 ns (slow) on the flow's own
extraction, from the first round's buffers routed on wires that the repair had
not seen; the second round repairs it.

Finishing stage (own extraction): engine setup +1.688 ns, hold +0.097 ns
(slow) and +0.032 ns (fast), hold buffers 1.73% of cell area; top setup
+0.141 ns, hold +0.023 ns (slow) and +0.026 ns (fast), hold buffers 6.25% of
cell area (28,221 of 451,359 um2), no antenna violation. The top's report still
shows block_diode_824/A at 5.39 ns of slew: net9400 carries scan_mode to all
four engines along the south band, and neither round buffered it.

Engine sign-off (run 15)
------------------------

``signoff run signoff/engine.toml -j 9 --record`` on run 15's engine files
(build/engine/final), whole, with the kit's deck and its extra rules: 58
minutes, **SIGNOFF PASS**, 29 checks passed (frozen, rebuilt, levels, faults and
record not applicable; record wrote 14 figures to runs/signoff.csv). Figures of
the run:

- setup +1.727 ns (slow), +4.183 ns (typ), +4.691 ns (fast) in func; +0.763 ns
  in shift at the slow corner; hold +0.160 ns (slow), +0.108 ns (typ), +0.058 ns
  (fast);
- register clock slew at most 106.97 ps at the typical corner (limit 150); no
  slew, capacitance or fanout miss;
- power 33.48 mW in the workload run; static drop 0.0998% (1.20 mV);
- 42,967 placed cells, cell area 756,882 um2, 2.073 m of wire, 0 router
  violations, drc 0 markers (3,473 s), lvs, rtl, equiv, gatesim (24 of 24),
  mutants (93.3% and 80.0%) and coverage (100% lines, 99.3% branches) pass.
