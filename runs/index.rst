Runs
====

Each row is one run of the flow on the commit named, with the RTL at 4 lag units up to run 27 and at 2
lag units from run 28.
Timing is at slow_1p08V_125C (setup) and slow and fast (hold) with the
functional constraints, 5% derates and the specification's uncertainty, from the
placement stage's own report (ideal clocks, placement parasitics), and from
each later stage's own report from run 6 on. Hold before the clock tree is not a
sign-off figure. Overflow is global-route overflow, where a trial route was made.
DRC counts are the detailed router's own.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - 1
     - 88b02a9
     - engine
     - placement
     - +1.222
     - 0
     - -0.690
     - 9 (trial route)
     - not run
     - 702,117
     - :doc:`place_outline`
   * - 2
     - 88b02a9
     - spectrometer
     - placement
     - -2.700
     - -29.4
     - +0.092
     - not run
     - not run
     - not measured
     - :doc:`place_outline`
   * - 3
     - 48d94e6
     - engine
     - placement
     - +1.220
     - 0
     - -0.693
     - not run
     - not run
     - 701,868
     - :doc:`place_outline`
   * - 4
     - 48d94e6
     - spectrometer
     - placement
     - +0.729
     - 0
     - +0.100
     - not run
     - not run
     - 323,852
     - :doc:`place_outline`
   * - 5
     - 31c18f2
     - engine
     - global route
     - +1.605
     - 0
     - -0.399 (fast)
     - 0
     - not run
     - about 760,000
     - :doc:`engine_cts_route`
   * - 6
     - 4ba33bf
     - engine
     - clock tree, balanced on global routes
     - +1.527
     - 0
     - -0.104 (fast), -0.235 (slow)
     - not run
     - not run
     - 756,000 (with tree)
     - :doc:`engine_clock_balance`
   * - 7
     - 4ba33bf
     - engine
     - global route
     - +1.470
     - 0
     - +0.050 (fast), +0.052 (slow)
     - 0
     - not run
     - 756,000
     - :doc:`engine_clock_balance`
   * - 8
     - 2c1a986
     - engine
     - detailed route, repair, fill, GDS
     - +1.325
     - 0
     - -0.033 (fast), -0.087 (slow)
     - 0
     - 60, then 3 after the repair stage
     - 756,122
     - :doc:`engine_clock_balance`
   * - 9
     - a833df4
     - spectrometer
     - clock tree (engine views from run 7)
     - +0.333
     - 0
     - -5.171 (fast), -7.054 (slow)
     - 511 (trial route)
     - not run
     - not measured
     - :doc:`top_first_pass`
   * - 10
     - a833df4
     - spectrometer
     - global route, before repair
     - -20.958
     - -11,926
     - -4.439 (fast), -5.601 (slow)
     - 0
     - not run
     - not measured
     - :doc:`top_first_pass`
   * - 11
     - 5dd3299, a25010b
     - engine
     - power grid to GDS, repair on extraction
     - +1.697
     - 0
     - +0.024 (fast), +0.097 (slow)
     - 0
     - 0 after detailed route and after the repair stage
     - 755,879
     - :doc:`engine_rerun`
   * - 12
     - c1f5024
     - engine
     - repair stage of run 11 again, with slew and capacitance margins, to GDS
     - +1.689
     - 0
     - +0.022 (fast), +0.095 (slow)
     - 0
     - 0 after the repair stage
     - 756,002
     - :doc:`engine_rerun`
   * - 13
     - e8425ee, c1f5024
     - spectrometer
     - trunks, clock tree, global route, repaired for setup
     - +0.037
     - 0
     - -3.688 (fast), -4.105 (slow), no hold repair
     - 0
     - not run
     - not measured
     - :doc:`top_route`
   * - 14
     - 50152b3
     - spectrometer
     - detailed route, repair on extraction, GDS, sign-off run without drc
     - -1.351 (stage), -2.512 (sign-off)
     - -3.661 (stage)
     - -0.184 (fast), -0.336 (slow) at the stage; -0.209 (fast), -0.237 (slow) in the sign-off run
     - 0
     - 0 after detailed route and after the repair stage
     - 449,628
     - :doc:`top_route`, :doc:`top_signoff`
   * - 15
     - 05fc77b to d6e07b9
     - engine
     - last repair stage in two rounds, GDS, whole sign-off run: SIGNOFF PASS
     - +1.688 (stage), +0.763 (sign-off, shift), +1.727 (sign-off, func)
     - 0
     - +0.032 (fast), +0.097 (slow) at the stage; +0.058 (fast), +0.160 (slow) in the sign-off run
     - 0
     - 0 after each round
     - 756,882
     - :doc:`last_repair`
   * - 15
     - 05fc77b to d6e07b9
     - spectrometer
     - last repair stage in two rounds, GDS, whole sign-off run
     - +0.141 (stage), -0.405 (sign-off)
     - 0 (stage)
     - +0.026 (fast), +0.023 (slow) at the stage; passes at every corner in the sign-off run
     - 0
     - 0 after each round; 1 Metal1 minimum-area marker in the sign-off's check
     - 451,359
     - :doc:`last_repair`, :doc:`top_signoff`
   * - 16
     - 8c26951
     - engine
     - ``make signoff`` from a clean checkout: GDS, views, whole sign-off run: SIGNOFF PASS
     - +1.688 (stage), +0.763 (sign-off, shift)
     - 0
     - +0.032 (fast), +0.097 (slow) at the stage; +0.058 in the sign-off run
     - 0
     - 0
     - 756,882
     - :doc:`release_run`
   * - 16
     - 8c26951
     - spectrometer
     - ``make signoff`` from a clean checkout: stopped at the global-route floor
     - -0.304 (global route)
     - -0.527
     - not repaired at global route
     - 0
     - not routed
     - not measured
     - :doc:`release_run`
   * - 17
     - 61c0cd2
     - engine
     - run 16's last repair database through the finishing stage and views on the extraction as the sign-off takes it; whole sign-off run: SIGNOFF PASS
     - +1.696 (stage), +0.763 (sign-off, shift)
     - 0
     - +0.022 (fast), +0.100 (slow) at the stage; +0.058 in the sign-off run
     - 0
     - 0
     - 756,882
     - :doc:`release_run`
   * - 17
     - 61c0cd2 to e7d40f4
     - spectrometer
     - run 16's global route through detailed route, repair, last repair in two rounds, GDS, whole sign-off run: SIGNOFF OPEN (gatesim)
     - +0.107 (stage, on the extraction as the sign-off takes it), +0.204 (sign-off)
     - 0
     - +0.035 (fast), +0.088 (slow) at the stage; +0.067 (fast) in the sign-off run
     - 0
     - 0 after each stage
     - 432,112
     - :doc:`release_run`
   * - 18
     - dec3de0
     - spectrometer
     - make from the top's synthesis on run 17's engine views: stopped at the global-route floor
     - -0.613 (global route)
     - -10.0
     - not repaired at global route
     - 0
     - not routed by make
     - not measured
     - :doc:`release_run`
   * - 19
     - 284e898 to 051d70e
     - spectrometer
     - run 18's second last-repair round through two hold-only rounds (by hand) and the finishing stage; flat timing; the top's gate simulation with the new bench (--only gatesim)
     - +0.150 (finishing stage)
     - 0
     - +0.052 (fast), +0.069 (slow) at the finishing stage
     - 0
     - 0
     - 433,188
     - :doc:`release_run`
   * - 20
     - 051d70e
     - engine
     - make signoff from a clean checkout: engine to GDS and views, whole sign-off run: SIGNOFF PASS
     - +1.710 (stage), +0.735 (sign-off)
     - 0
     - +0.042 (fast), +0.091 (slow) at the stage; +0.068 in the sign-off run
     - 0
     - 0
     - 757,810
     - :doc:`release_run`
   * - 20
     - 051d70e
     - spectrometer
     - make signoff: stopped in the global-route stage (GRT-0116, congestion in the incremental route after repair)
     - -7.345 (global route, after repair)
     - -307.8
     - -9.392 (slow, global route before repair)
     - congestion after repair
     - not routed
     - not measured
     - :doc:`release_run`
   * - 21
     - 051d70e
     - spectrometer
     - run 19's layout with net9413 routed again (ECO), finishing stage, GDS; whole sign-off run: SIGNOFF PASS; engine sign-off again on run 17's engine: SIGNOFF PASS
     - +0.150 (stage), +0.270 (sign-off)
     - 0
     - +0.052 (fast), +0.069 (slow) at the stage; +0.053 (fast) in the sign-off run
     - 0
     - 0 after the ECO
     - 433,188
     - :doc:`release_run`
   * - 22
     - b73d828
     - spectrometer
     - run 20's placement with the tree and global-route stages' detour repair, to GDS; sign-off: SIGNOFF FAIL (electrical, 2 pins over the slew limit)
     - -0.538 (global route, after repair), +0.050 (finishing stage), +0.144 (sign-off)
     - 0
     - +0.051 (fast) at the stage; +0.065 (fast) in the sign-off run
     - 0
     - 0
     - 429,485
     - :doc:`release_run`
   * - 23
     - b73d828
     - both
     - make signoff from a clean checkout: every step; engine SIGNOFF PASS; top SIGNOFF FAIL (electrical, 2 pins; record); scripts pass
     - engine +1.710 (stage), +0.735 (sign-off); top +0.050 (stage), +0.144 (sign-off)
     - 0
     - engine +0.042 (fast) at the stage; top +0.051 (fast) at the stage, +0.065 (fast) in the sign-off run
     - 0
     - 0
     - 757,810 (engine), 429,485 (top)
     - :doc:`release_run`
   * - 24
     - 4c4697a
     - spectrometer
     - fifth last-repair round (slew) on run 22's layout, finishing stage, GDS; whole sign-off run: SIGNOFF PASS
     - +0.050 (stage), +0.144 (sign-off)
     - 0
     - +0.051 (fast) at the stage; +0.065 (fast) in the sign-off run
     - 0
     - 0
     - 429,514
     - :doc:`release_run`
   * - 25
     - c31e64d
     - both
     - make signoff from a clean checkout: every step passes; engine SIGNOFF PASS, top SIGNOFF PASS; layouts equal runs 23 and 24
     - engine +1.710 (stage), +0.735 (sign-off); top +0.050 (stage), +0.144 (sign-off)
     - 0
     - engine +0.042 (fast) at the stage; top +0.051 (fast) at the stage, +0.065 (fast) in the sign-off run
     - 0
     - 0
     - 757,810 (engine), 429,514 (top)
     - :doc:`release_run`
   * - 26
     - 0209c52
     - both
     - strict antenna reading (make antenna-strict) on run 20's engine GDS and run 24's top GDS: PASS, worst ratio 213.6 against 200, within the tolerance of 220
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`strict_antenna`
   * - 27
     - e623e74
     - both
     - make handoff on run 25's final files: 30 views, 375 MB, every view present
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`handoff`
   * - 28
     - f1d7247
     - engine
     - placement at 2 lag units with shared tie cells and the old growth factor (1.07), to measure the growth (1.006)
     - +1.216
     - 0
     - -0.700
     - not run
     - not run
     - 601,290
     - :doc:`freeze_l2`
   * - 29
     - f1d7247
     - both
     - placement at the frozen outline: engine 1847.52 x 1757.70 um (51.89%), top 8217.12 x 2056.32 um (4.00:1), floorplan checks and the early sign-off pass
     - engine +1.216, top +0.224
     - 0
     - engine -0.692, top +0.086
     - not run
     - not run
     - engine 601,298; top 343,889
     - :doc:`freeze_l2`
   * - 30
     - 5b4190c (layout), 0c4bbd6 (sign-off steps)
     - both
     - make signoff from a clean checkout at 2 lag units: engine SIGNOFF FAIL (slew, port skew, TopVia1); top SIGNOFF FAIL (27 passed; drc killed out of memory, lvs and levels refuse the failed engine)
     - engine +1.716 (flow), +1.254 (sign-off); top +0.852 (flow), +1.055 (sign-off)
     - 0
     - engine +0.044 (flow, fast), +0.070 (sign-off); top +0.050 (flow, fast), +0.062 (sign-off)
     - 0
     - 0
     - engine 654,688; top 420,826
     - :doc:`closure_l2`
   * - 31
     - 1f3c107
     - engine
     - global route with the technology LEF's cut resistances: GRT-0232 after the antenna repair, stopped
     - +0.734 (global route)
     - 0
     - -0.435 (global route, before repair)
     - 0, then 1 track in 4 gcells after the antenna repair
     - not run
     - n/a
     - :doc:`closure_l2`
   * - 32
     - 6c0b1fa
     - engine
     - make gds-engine with the slew round and the grid's via clearance, and the engine's sign-off: SIGNOFF FAIL on port skew alone (28 passed)
     - +1.714 (flow), +0.782 (sign-off)
     - 0
     - +0.043 (flow, fast), +0.070 (sign-off)
     - 0
     - 0
     - 654,937
     - :doc:`closure_l2`
   * - 33
     - c9b77d4 (the diode stage's branch)
     - engine
     - diode stage on run 30's engine: one diode at an SRAM's A_ADDR[6], strict antenna reading 238.3 before, no gate over 200 after
     - +1.715 (flow)
     - 0
     - +0.044 (flow, fast)
     - n/a
     - 0
     - n/a
     - :doc:`closure_l2`
   * - 34
     - c2279f7 (repair rounds on run 32's database after its repair stage)
     - engine
     - the repair rounds with the port registers' clock arrival, the flow's finishing steps and the engine's sign-off: SIGNOFF FAIL on capacitance at the sample store's B_DOUT[0] and the port skew row that no longer fails (28 passed); port skew 0.316 ns
     - +1.720 (flow, before the diode stage), +0.740 (sign-off)
     - 0
     - +0.044 (flow, fast), +0.071 (sign-off)
     - n/a
     - 0
     - 655,214
     - :doc:`release_l2`
   * - 36
     - 7480e5b (diode stage on run 34's first finish), 5781393 (sign-off)
     - engine
     - the diode stage with buffers at SRAM outputs, final finish and the engine's sign-off: SIGNOFF PASS (30 passed); strict antenna reading of the final GDS: no gate over 200
     - +1.720 (flow), +0.740 (sign-off)
     - 0
     - +0.043 (flow, fast), +0.071 (sign-off)
     - n/a
     - 0
     - 655,385
     - :doc:`release_l2`
   * - 35
     - 1c7f8d0 (through the engine's repair stage), c2279f7 (repair rounds), 7480e5b and 5781393 (diode stage on)
     - both
     - make signoff from a clean checkout: engine SIGNOFF PASS (29 passed); top SIGNOFF FAIL on fanout at two clock repeaters (29 passed, drc, lvs and levels among them); flat timing FAIL (fast hold -0.026 ns); scan shift, four-state, targets, check-cells and the strict antenna reading of both levels pass
     - engine +1.720 (flow), +0.740 (sign-off); top +0.696 (flow), +0.916 (sign-off)
     - 0
     - engine +0.043 (flow, fast), +0.071 (sign-off); top -0.006 (flow, fast), +0.052 (sign-off)
     - 0
     - 0
     - engine 655,385; top 428,841
     - :doc:`release_l2`
   * - 37
     - d4c1047
     - top
     - the top again from its clock tree on run 35's engine and placement, with the tap repeaters taken off: tree stage with no pin over the fanout limit; its sign-off passed 20 checks, electrical and slack among them, and was stopped with its session before its verdict (lvs had errored for want of the engine's sign-off folder in the clone)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`release_l2`
   * - 38
     - d89987d
     - both
     - make signoff from a clean checkout: engine SIGNOFF PASS (29 passed, bit for bit run 35's engine), top SIGNOFF PASS (30 passed, the same databases as run 39); flat timing, scan shift, four-state, targets, check-cells and the strict antenna reading pass
     - engine +1.720 (flow), +0.740 (sign-off); top +0.723 (flow), +0.993 (sign-off)
     - 0
     - engine +0.043 (flow, fast), +0.071 (sign-off); top +0.009 (flow, fast), +0.057 (sign-off)
     - 0
     - 0
     - engine 655,385; top 425,319
     - :doc:`release_l2`
   * - 39
     - d89987d
     - top
     - the top from its floorplan on run 35's engine, with the engine's views written again with the sign-off derates and the hold-only rounds at 0.10 ns: top SIGNOFF PASS (30 passed); flat timing PASS (fast hold +0.016 ns)
     - +0.723 (flow), +0.993 (sign-off)
     - 0
     - +0.009 (flow, fast), +0.057 (sign-off)
     - 0
     - 0
     - 425,319
     - :doc:`release_l2`
   * - 40
     - 0334ff0
     - engine
     - global route with the LEF's cut resistances in the estimate, from run 38's synthesis: stopped by the antenna repair's incremental route, as in run 31
     - +0.734 (global route, before repair)
     - 0
     - -0.435 (slow, before repair)
     - 4 gcells, 1 track each
     - not run
     - n/a
     - :doc:`cut_resistance`
   * - 41
     - 5f0a9d4
     - engine
     - global route with the LEF's cut resistances and the south pin edge kept free: no overflow, no antenna violation
     - +0.851 (repaired)
     - 0
     - +0.030 (slow), -0.056 (fast)
     - 0
     - not run
     - n/a
     - :doc:`cut_resistance`
   * - 42
     - 5f0a9d4
     - engine
     - make gds-engine from a clean clone, sign-off at d2cd0a2 on the kit's Liberty: SIGNOFF FAIL, slack only
     - -0.143 (flow and sign-off)
     - -0.500
     - -0.086 (fast, flow and sign-off)
     - 0
     - 0
     - 660,057
     - :doc:`cut_resistance`
   * - 43
     - 5f0a9d4
     - top
     - the top on run 38's engine, sign-off at d2cd0a2: SIGNOFF FAIL on hold and clock slew at u_reg_file's flops after the slew round split a leaf net; flat timing fails on the same path
     - +0.089 (flow), +0.102 (sign-off)
     - 0
     - +0.010 (flow, fast), -0.017 (sign-off)
     - 0
     - 0
     - 428,084
     - :doc:`cut_resistance`
   * - 44
     - 4b6a882
     - engine
     - run 42 from its repair stage with the rounds' setup margin at 0.40 ns and hold margin at 0.15 ns: SIGNOFF FAIL, slack only (setup), hold buffers 9.72%
     - -0.107 (flow and sign-off)
     - -0.289
     - +0.034 (fast)
     - 0
     - 0
     - 704,138
     - :doc:`cut_resistance`
   * - 45
     - 0e885f1
     - top
     - run 43 from its fourth round with the slew round leaving the clock tree alone: sign-off slack and clocks pass
     - +0.088 (flow)
     - 0
     - +0.009 (flow, fast)
     - 0
     - 0
     - 428,059
     - :doc:`cut_resistance`
   * - 46
     - 03dc77c, 7eabe68
     - engine
     - run 42's stages up to the first round, then the second round with buffers at slow drivers of setup paths and the third round with hold repair: SIGNOFF PASS
     - +0.683 (flow and sign-off)
     - 0
     - +0.050 (fast, flow and sign-off)
     - 0
     - 0
     - 660,474
     - :doc:`release_1_0`
   * - 47
     - 7eabe68
     - engine
     - make signoff from a clean clone (the release run): SIGNOFF PASS, and SIGNOFF PASS with --release
     - +0.683 (flow and sign-off)
     - 0
     - +0.050 (fast, flow and sign-off)
     - 0
     - 0
     - 660,474
     - :doc:`release_1_0`
   * - 47
     - 7eabe68
     - top
     - make signoff from a clean clone (the release run), on run 47's engine: SIGNOFF FAIL on routing alone (one Metal1 minimum-area violation on net8720); every script passes
     - +0.392 (flow), +0.392 (sign-off)
     - 0
     - +0.015 (fast, flow), +0.015 (sign-off)
     - 0
     - 0
     - 425,460
     - :doc:`release_1_0`
   * - 48
     - 7135093
     - top
     - run 47's top from its fifth round with the metal-only reroute stage, on run 47's engine: SIGNOFF PASS
     - +0.392 (flow and sign-off)
     - 0
     - +0.015 (fast, flow and sign-off)
     - 0
     - 0
     - 425,460
     - :doc:`release_1_0`
   * - 49
     - 772e699
     - engine
     - make signoff from a clean clone (the release run of release 1.0): SIGNOFF PASS, and SIGNOFF PASS with --release; run 47's database byte for byte
     - +0.683 (flow and sign-off)
     - 0
     - +0.050 (fast, flow and sign-off)
     - 0
     - 0
     - 660,474
     - :doc:`release_1_0`
   * - 49
     - 772e699
     - top
     - make signoff from a clean clone (the release run of release 1.0), on run 49's engine: SIGNOFF PASS, and SIGNOFF PASS with --release; every script passes; run 48's database byte for byte
     - +0.392 (flow and sign-off)
     - 0
     - +0.015 (fast, flow and sign-off)
     - 0
     - 0
     - 425,460
     - :doc:`release_1_0`
   * - 50
     - eb722ed
     - both
     - make signoff from a clean clone, stopped in the engine's second repair round to free the cores for runs 51 and 52
     - not reached
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_0_faults`
   * - 51
     - 1095f71 (layout), eb722ed (sign-off)
     - engine
     - make gds-engine from a clean clone; sign-off with --record at eb722ed: SIGNOFF PASS, run 49's figures
     - +0.683 (sign-off)
     - 0
     - +0.050 (fast, sign-off)
     - 0
     - 0
     - 660,474
     - :doc:`release_1_0_faults`
   * - 52
     - eb722ed
     - spectrometer
     - the mended RTL on run 51's engine, stopped after the last repair's fifth round: two nets round engine 0 from the repair stage
     - -6.787 (flow, extracted)
     - -6.787
     - +0.021 (fast, flow)
     - 0
     - not measured
     - not measured
     - :doc:`release_1_0_faults`
   * - 53
     - 64daae4 (repair stage), eb722ed
     - spectrometer
     - run 52 again from the repair stage with the full-capacity incremental route (the top's stages run at 8 threads whatever THREADS says); no net round engine 0; stopped in the last repair's third round, after its detailed route (no violation)
     - +0.619 (flow, extracted, third round)
     - 0
     - +0.100 (fast, flow)
     - 0
     - not measured
     - not measured
     - :doc:`release_1_0_faults`
   * - 54
     - 7051630, brought forward to 1be4f3d, 710f2bf and edf699d
     - both
     - make signoff from a clean clone: the engine byte for byte run 51's, SIGNOFF PASS with --record and run 49's figures; the top's layout byte for byte run 55's; stopped at the landing, 18 checks into the top's sign-off (none failed), before the scripts
     - +0.683 (engine, sign-off)
     - 0
     - +0.050 (engine, fast, sign-off)
     - 0
     - 0
     - 660,474 (engine)
     - :doc:`release_1_1`
   * - 55
     - 7051630 (layout; reroute stage of 1be4f3d), 710f2bf (sign-off)
     - spectrometer
     - the mended top from run 52's detailed route on run 51's engine, to GDS; SIGNOFF PASS at 710f2bf after a first run failed crossings on a register name; every script passes; --release PASS at edf699d
     - +0.610 (sign-off)
     - 0
     - +0.011 (fast, sign-off)
     - 0
     - 0
     - 465,631
     - :doc:`release_1_1`
   * - 56
     - 5c23f25
     - both
     - make signoff from a clean clone left unchanged, to its end: every database byte for byte run 54's; SIGNOFF PASS at both levels with --record (run 49's and run 55's figures), every script passes; --release PASS at both levels and make handoff on its databases
     - +0.683 (engine), +0.610 (top), sign-off
     - 0
     - +0.050 (engine), +0.011 (top), fast, sign-off
     - 0
     - 0
     - 660,474 (engine), 465,631 (top)
     - :doc:`release_1_1`

:doc:`history` tells how runs 25 to 39 led from the last sign-off at 4 lag units
to the sign-off at 2, with what was closed and what was noticed and not fixed.

Sign-off: :doc:`engine_signoff` (run 8), :doc:`engine_rerun` (run 12), :doc:`last_repair` (run 15, engine) and :doc:`top_signoff` (runs 14 and 15), :doc:`release_run` (runs 16 to 25), :doc:`strict_antenna` (run 26). At 2 lag units: :doc:`freeze_l2` (runs 28 and 29), :doc:`closure_l2` (runs 30 to 33), :doc:`release_l2` (runs 34 to 39), :doc:`cut_resistance` (runs 40 to 45, the estimate's cut resistances), :doc:`release_1_0` (runs 46 to 49, release 1.0), :doc:`release_1_0_faults` (runs 50 to 53, the three faults of release 1.0 mended at the top), :doc:`release_1_1` (runs 54 to 56, release 1.1), :doc:`antenna_diodes` (the diode stage on run 25's files) and :doc:`handoff` (run 27). Other records: :doc:`boundary_hold` (the hold difference at the engine's pins, on run 38's files), :doc:`handoff_release` (the hand-off's listing and cell script, on run 38's files), :doc:`sizing` (lag units and cell counts), :doc:`bench_mutants`
(the testbench, coverage and mutants) and :doc:`grid_cuts_repair_estimates` (the grid stage, cut
resistances and the repair stage's estimates, stage runs on run 25's databases).
