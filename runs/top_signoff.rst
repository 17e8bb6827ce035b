Top: first sign-off run on the routed top (run 14)
==================================================

The first complete pass of the top through the sign-off command, on run 14's
final files (build/spectrometer/final: database, GDS, netlist) and the rebuilt
engine's views and GDS (build/engine/final, run 12). It ran on the working tree
that commit 50152b3 recorded: the same flow files and configuration, with
signoff/pending written after the run from its results.

The run was split in two so that the deck check could go on by itself:

- ``signoff run signoff/spectrometer.toml --only`` every check but drc and record,
  ``-j 9``: 29 minutes. SIGNOFF FAIL with 20 checks passed.
- ``signoff run signoff/spectrometer.toml --only drc -j 1``: the kit's deck runs
  flat on one thread over the whole strip. A run of this check on the unrepaired
  layout (a scratch finish of the detailed route) was stopped after 2 hours
  without a result, and the run on the final GDS was stopped without a result
  after about 1.5 hours, to land this pass. drc has no result on the top.

record was not run: a split run is no sign-off, so the top has no row in
runs/signoff.csv yet.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What it found
   * - lock, design, size, equiv, grid, placement, bench, parasitics, corners,
       coverage, exceptions, constrained, sdc, routing, power, rtl, ir,
       mutants, lvs, goals
     - PASS
     - power 152.43 mW (133.88 mW of it in the four engines), static drop
       0.128% (1.54 mV), 0 router violations, 3.996 m of wire, rtl and equiv
       proved in functional mode
   * - slack
     - FAIL
     - setup -2.512 ns at slow_1p08V_125C in func (scan_in[28] to
       u_engine3/scan_in[4], 11 of 8,168 endpoints); hold -0.237 ns (slow,
       6 endpoints), -0.174 ns (typ, 5) and -0.209 ns (fast, 28), the same in
       shift
   * - electrical
     - FAIL
     - slew 78 pins over at the slow corner (block_diode_824/A 13.42 ns against
       2.507), capacitance 52 over (wire15137/X 856.9 fF against 300)
   * - clocks
     - FAIL
     - 10 of 3,794 register clock pins over 150 ps at typ_1p20V_25C
       (u_dump_seq.credits[1] at 328.31 ps)
   * - structure
     - FAIL
     - 32 nets with drivers that can fight: the scan_out ports (dangling
       repeaters whose nets carry the ports' names)
   * - crossings
     - FAIL
     - rst_core_n reaches the engines' rst_core_n inputs, which are no
       flip-flops at this level
   * - macros
     - FAIL
     - the engine's obstructions on Metal1 to Metal5 differ from the LEF the
       top was routed with (run 8's abstract)
   * - antenna
     - FAIL
     - 18 nets over the ratio (core_read_data[3] on Metal3 at 587.57 against
       200)
   * - gatesim
     - FAIL
     - 0 of 24: the engine is simulated from its RTL at this level, and its
       accumulator port's assertion fires from a random start before reset
   * - levels
     - FAIL
     - the engine's report said FAIL (its whole run of commit c1f5024)
   * - frozen, rebuilt, faults
     - N/A
     - nothing listed
   * - drc
     - no result
     - see above

Figures of the run: 11,985 synthesized cells, 23,734 placed cells, cell area
449,628 um2, die 8309.28 x 2131.92 um (17.71 mm2), clk_core's mean arrival
8.416 ns at the slow corner, clock_skew_ns 2.679 and port_skew_ns 0.265 as the
run reports them, bench 11.001 Msps.

The project's own scripts on the same final files (run after the sign-off run,
one by one, with the rebuilt engine's views):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - flat-timing
     - FAIL: setup WNS -1.570 ns (slow func, 8 endpoints), hold WNS -0.429 ns
       (slow, 24 endpoints) and -0.203 ns (fast, 113 endpoints); 32 drivers with
       partial parasitics (the dangling scan_out repeaters); 521 s
   * - scan-shift
     - PASS: 38 of 38 chains shift at the top and 8 of 8 in the engine; 159 s
   * - fourstate
     - PASS: no control output unknown after reset; 113 s
   * - check-cells
     - PASS: 35 files hold only approved cells, the final ones included; 139 s

Worst setup path
----------------

From the sign-off's report (timing/func/slow_1p08V_125C/setup.rpt), with the
clock tree's chain and pad stages left out. Two sg13g2_buf_1 repeaters that the
repair stage sized on wire load models drive 0.70 and 0.41 pF:

::

   Startpoint: scan_in[28] (input port clocked by clk_core)
   Endpoint: u_engine3 (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   19.1503    0.0546    0.0266    0.0266 ^ clk_core (in)
        2   34.7143    0.0356    0.1189    0.1455 ^ clock_pin_buffer10343/X (sg13g2_buf_16)
        2  343.3498    0.0978    0.1640    3.6574 ^ clock_tap_south_0/X (sg13g2_buf_16)
        1    5.2653    0.0621    0.2989    5.2171 ^ u_reg_file.gen_register_gate[5].u_gate.u_cell/GCLK (sg13
        8  180.0669    0.0907    0.1576    8.6458 ^ clkbuf_0_u_reg_file.gen_register_gate[5].u_gate.gated_cl
        4   46.2192    0.0565    0.1876    8.8334 ^ clkbuf_3_6_0_u_reg_file.gen_register_gate[5].u_gate.gate
                       0.0568    0.0031    8.8366 ^ u_reg_file.freq1_written[27]$_DFF_PN0_/CLK (sg13g2_sdfrb
                                 1.0000    9.8366 ^ input external delay
        1    4.4583    0.0349    0.0061    9.8427 ^ scan_in[28] (in)
        2  148.1957    0.2475    0.2791   10.1218 ^ input9065/X (sg13g2_buf_4)
        1  477.2708    0.2811    0.3646   10.4865 ^ wire9388/X (sg13g2_buf_8)
        1  450.3347    0.2130    0.7652   11.2517 ^ wire14948/X (sg13g2_buf_8)
        2  376.6017    0.2422    0.9519   12.2036 ^ wire14947/X (sg13g2_buf_8)
        1  698.8465    4.4070    3.2322   15.4358 ^ wire15169/X (sg13g2_buf_1)
        2  412.9054    2.6049    3.3391   18.7749 ^ wire15168/X (sg13g2_buf_1)
                       2.6449    0.2723   19.0472 ^ u_engine3/scan_in[4] (engine)
                                          19.0472   data arrival time
   
                                11.3630   11.3630   clock clk_core (rise edge)
                                 0.0000   11.3630   clock source latency
        1   19.1503    0.0546    0.0240   11.3870 ^ clk_core (in)
        2   34.7143    0.0356    0.1076   11.4946 ^ clock_pin_buffer10343/X (sg13g2_buf_16)
                       0.0754    0.0027   16.3376 ^ u_engine3/clk_core (engine)
                                -0.3410   15.9966   clock uncertainty
                                 0.0000   15.9966   clock reconvergence pessimism
                                 0.5383   16.5349   library setup time
                                          16.5349   data required time
   -------------------------------------------------------------------------------------
                                          16.5349   data required time
                                         -19.0472   data arrival time
   -------------------------------------------------------------------------------------
                                          -2.5123   slack (VIOLATED)

Worst hold path
---------------

From timing/func/slow_1p08V_125C/hold.rpt, with the same stages left out:

::

   Startpoint: u_engine2 (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_north2.return_data[40]$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   19.1503    0.0546    0.0240    0.0240 ^ clk_core (in)
        2   34.7143    0.0356    0.1076    0.1316 ^ clock_pin_buffer10343/X (sg13g2_buf_16)
                       0.0599    0.0013    4.4574 ^ u_engine2/clk_core (engine)
        2    5.7396    0.0504    3.0480    7.5054 v u_engine2/dump_data[40] (engine)
        1    3.2676    0.0336    0.0982    7.6036 v hold12922/X (sg13g2_buf_1)
        1  104.3563    0.5449    0.5387    8.1424 v _12070_/X (sg13g2_mux2_1)
                       0.5467    0.0241    8.1665 v u_north2.return_data[40]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           8.1665   data arrival time
   
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   19.1503    0.0546    0.0266    0.0266 ^ clk_core (in)
        2   34.7143    0.0356    0.1189    0.1455 ^ clock_pin_buffer10343/X (sg13g2_buf_16)
        7  136.7747    0.0713    0.1424    6.5766 ^ clock_tap_north_1/X (sg13g2_buf_16)
        6  233.5480    0.1131    0.2384    7.1373 ^ wire10129/X (sg13g2_buf_16)
        2  132.9957    0.1267    0.2992    7.4365 ^ clock_split_17274_510342/X (sg13g2_buf_8)
        1   17.9899    0.1294    0.2161    8.1528 ^ u_north2.u_gate_return.u_cell/GCLK (sg13g2_slgcp_1)
        2   94.1188    0.0587    0.1773    8.3302 ^ clkbuf_0_u_north2.clk_return/X (sg13g2_buf_16)
        4   77.2830    0.0784    0.1672    8.4973 ^ clkbuf_1_1_0_u_north2.clk_return/X (sg13g2_buf_8)
        2   38.7144    0.0504    0.1503    8.6476 ^ clkbuf_3_6_0_u_north2.clk_return/X (sg13g2_buf_8)
        4   29.2493    0.0336    0.1179    8.7654 ^ clkbuf_4_13__f_u_north2.clk_return/X (sg13g2_buf_16)
                       0.0336    0.0015    8.7669 ^ u_north2.return_data[40]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1
                                 0.0500    8.8169   clock uncertainty
                                -0.0139    8.8031   clock reconvergence pessimism
                                -0.4000    8.4031   library hold time
                                           8.4031   data required time
   -------------------------------------------------------------------------------------
                                           8.4031   data required time
                                          -8.1665   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.2366   slack (VIOLATED)

Run 15: the top after the last repair stage
===========================================

``signoff run signoff/spectrometer.toml -j 6`` on run 15's top files
(build/spectrometer/final) and run 15's engine views and GDS, whole, with the
kit's deck without its extra rules ([decks] extra_rules = false, as a release
run of over 10,000 cells takes it; the engine's own run keeps them). It ran
beside the engine's whole run, which empties build/signoff/engine while it
runs, so lvs, which looks there for the engine's passing run, stopped with an
error (see below). The pending rows were those of run 14, so the checks that
now pass (structure, antenna, macros, clocks) failed only on "nothing fails
under the pending row: remove the row"; the rows are gone now.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What it found
   * - lock, design, size, grid, placement, equiv, crossings, coverage,
       parasitics, corners, bench, constrained, exceptions, sdc, power, ir,
       rtl, mutants
     - PASS
     - crossings with the new entry for the engines' reset pins; ir 2 of 2
   * - structure, antenna, macros, clocks
     - pass, failed only on their stale pending rows
     - no dangling scan_out repeater, no antenna violation, the engines on
       the abstract that the sign-off reads, no clock pin over 150 ps
   * - slack
     - OPEN
     - setup -0.405 ns at slow_1p08V_125C in func, u_north3.status_ready to
       u_reg_file.read_data[0] (5 of 8,168 endpoints, 1.207 ns in all); hold
       passes at every corner in both modes
   * - electrical
     - OPEN
     - 3 pins over the slew limit at every corner, worst block_diode_824/A at
       5.99 ns (slow): net9400, scan_mode to all four engines
   * - routing
     - FAIL
     - one Metal1 minimum-area marker on net7392 at (569.28, 402.78) um
   * - gatesim
     - OPEN
     - 0 of 24: the engine's RTL assertion from a random start
   * - lvs
     - ERROR
     - inside/engine: no passing engine run was there while the engine's own
       run was going on
   * - drc, levels
     - no result
     - the run was stopped before its deck check ended, to land this stop; a
       separate lvs run (--only lvs) was stopped too
