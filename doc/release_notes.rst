===============================
Concertina-CS release 1.1 notes
===============================

Release 1.1 is the four-engine cyclic spectrometer core ``spectrometer`` with
its hardened partition ``engine``, at 2 lag units, for IHP SG13G2 under the
product's approved cell list at 88 MHz. It mends three faults of release 1.0
(commit 1095f71) in the top's RTL. The design and flow are those of commit
710f2bf; the commits after it change records and documents only. The engine is
release 1.0's, byte for byte in its database, netlist and views.

Every figure below comes from run 56 (runs/release_1_1.rst): ``make signoff``
from a clean checkout of commit 5c23f25, left unchanged while it ran, beside
the specification's limits. It built both levels from the RTL to GDS, gave
SIGNOFF PASS at both levels, and every project script passed.
``signoff run --release`` then passed at both levels on its databases, and
``make handoff`` wrote every view from them. Its engine is byte for byte
release 1.0's, and its top byte for byte run 55's, the top's first sign-off of
release 1.1.

What is delivered
=================

- The RTL of both levels (rtl/), the self-checking testbench and the
  four-state reset simulation (tb/), and the reference model (model/).
- The flow that builds both levels from the RTL to GDS (flow/), the sign-off
  configurations with the specification's limits (signoff/), and the project's
  own checks (scripts/).
- From ``make handoff`` on the final databases, for each level: GDS, abstract
  LEF, Liberty models at the slow, typical and fast corners, the final netlist
  with scan, SPEF at each corner, and the ``func`` and ``shift`` constraints
  with their sources. Beside them, the approved-cell script with its usage and
  the removed cells, and VIEWS.txt, which lists every file with its corner,
  mode, size, SHA-256 and the commit that wrote it.
- The specification, the interface document, the design review and the
  integration notes (doc/).

Sign-off
========

Both levels signed off, and both passed the release bars. The figures are
those of each level's sign-off report unless the row names a script.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - engine (run 56)
     - spectrometer (top, run 56)
   * - verdict
     - SIGNOFF PASS (29 checks and record); with ``--release`` PASS (30)
     - SIGNOFF PASS (30 checks and record); with ``--release`` PASS (31)
   * - setup, slow corner, worst over clocks and modes
     - +0.683 ns
     - +0.610 ns
   * - hold, worst over corners and modes
     - +0.050 ns (fast)
     - +0.011 ns (fast)
   * - flat timing of both netlists (script)
     - \-
     - setup +0.610 ns, hold +0.011 ns; at the engine boundary +0.380 ns
       (slow hold) and +0.106 ns (fast hold)
   * - clock
     - clk_core 11.363 ns (88 MHz)
     - clk_core 11.363 ns, clk_link 20 ns, clk_reg 50 ns; shift 40 ns
   * - die
     - 1847.52 x 1757.70 um (3,247,386 um2)
     - 8217.12 x 2056.32 um (16,897,028 um2)
   * - cells (placed; logic without buffers and ties)
     - 33,286; 23,944
     - 24,093; 11,674
   * - cell area; hold buffers
     - 660,474 um2; 3.76%
     - 465,631 um2; 7.71%
   * - utilization at RTL freeze (script)
     - 51.90%
     - \-
   * - power in the workload run
     - 29.96 mW
     - 135.91 mW, the four engines included
   * - static IR drop, VDD and VSS (share)
     - 0.247%, 0.322% (2.0%)
     - 0.105%, 0.088% (1.0%)
   * - wire length
     - 1.948 m
     - 3.346 m
   * - channel rate in the workload run
     - 5.5003 Msps
     - 5.5003 Msps
   * - scan shift (script)
     - 8 of 8 chains
     - 38 of 38 chains
   * - strict antenna reading (script)
     - no gate over the kit's ratio of 200
     - no gate over the kit's ratio of 200

Changes since release 1.0
=========================

The RTL (commit 54c5b3f, top only). Each mend has a testbench test that fails
on release 1.0:

- A rotation that follows a dropped rotation starts 35 - 2S cycles after the
  previous rotation's last slot (3 cycles at L = 2), so that the transfer at
  its first bin change finds a flush bank free. In release 1.0 such a
  rotation, complete before the engines needed it, could lose its first group
  and set OVERRUN, with a link within 22 Msps (test: overrun).
- A run takes its configuration at the write that starts it: the register
  file copies the configuration then (331 flops), and the start clear loads
  from the copy. In release 1.0, configuration written while the start waited
  for a dump or for an ended run's last rotation reached the run (test:
  dump_stall).
- The register file's read word has no reset. In release 1.0 a read
  acknowledged by the core just before a core reset returned 0 on
  ``reg_rdata`` (test: resets).

The flow and sign-off configuration:

- The top's repair stage routes the nets that it changes with the layers'
  full capacity, as the last repair already did (64daae4). With the routing
  stage's adjustments two register-read nets went round engine 0 at the new
  RTL (-16.8 ns).
- The top's metal-only ECO stage names no net for the new layout, and with
  none it writes its database through (1be4f3d). Release 1.0's net list
  (net8720) stays in the history at commit 1095f71.
- The top's sign-off lists the sample FIFO's read pointer by the register name
  that the new netlist keeps, read_gray[4] (710f2bf).
- ``make bench`` and ``make bench-one`` exit non-zero when a run fails.
- The specification, interface and integration notes state the start rules,
  READY, the clocks' conditions and the rule for rotation 0, and the design
  review has rows L10 to L12 for the three faults.

Known limitations
=================

- The top's fast-corner hold is thin: +0.011 ns (u_north0.return_data[5] to
  u_dump_output.gen_entry[6].entry_word[5]). The top's last repair round
  repairs slew alone and took it from +0.057 ns on its own extraction; no hold
  repair follows that round.
- The twelve testbench runs took 48.0 s of simulation in run 56's engine
  sign-off, which ran beside the top's layout and the engine's release run,
  and 37.9 s in its top sign-off. 48.0 s is over their 40 s budget, which the
  sign-off notes and does not fail. Release 1.0's sign-off took 25 s; the
  three new tests add about 1.7 s of CPU time, and the rest follows the
  machine's load. No run on an idle machine was made.
- The top's metal-only ECO stage routes again only the nets that its closure
  settings name, and names none at this release. A minimum-area violation
  that the router does not report, as net8720 had in release 1.0, would fail
  the sign-off's routing check and need its net added there.
- The crossing list names the one of two merged registers that synthesis
  keeps (write_binary[4] and read_gray[4]). An RTL change can move the name,
  and the crossings check then fails on the listed name.
- The engine's static drop is 0.247% (VDD) and 0.322% (VSS), worst at the hold
  buffers by the south pins, within the engine's 2.0% share of the 3% budget.
- The engine's second round leaves one detoured net (u_preacc/_0288_, pins
  208 um apart, route 626 um) after its incremental global route.
- On the engine's Liberty models the top needs margins at the engine's pins
  (integration notes, Timing on the engine's models), measured at the slow and
  fast corners in the ``func`` mode. Flat timing of both netlists needs none.
  The typical corner and the ``shift`` mode were not compared, and no
  ``shift`` model is written.
- Only the ``shift`` mode of scan is constrained and simulated. No test
  patterns are delivered and no fault coverage is measured.
- At L = 4 with clk_core at 88 MHz, a 50 MHz link cannot bring in the
  rotation after a drop before the engines need it, so the test of the first
  fault reports itself skipped there, and no run at L = 4 makes the wait
  delay a rotation.

Open items
==========

signoff/pending is empty: no item of the specification is open at this
release. The weaknesses above are listed for the integrator; none of them fails
a limit.
