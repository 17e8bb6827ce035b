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
