===============================
Concertina-CS release 1.0 notes
===============================

Release 1.0 is commit 1095f71, tagged v1.0. It is the four-engine cyclic
spectrometer core ``spectrometer`` with its hardened partition ``engine``, at
2 lag units, for IHP SG13G2 under the product's approved cell list at 88 MHz.
The RTL is the one frozen at commit f1d7247. The design and flow are those of
commit 772e699. The commits from there to the tag change records and
documents, and add ``make boundary-figures``, a measurement that
``make signoff`` does not run. Every figure below comes from run 49, the release run:
``make signoff`` from a clean checkout of commit 772e699 beside the
specification's limits, followed by ``signoff run --release`` at both levels
and ``make handoff`` on its final databases. runs/release_1_0.rst records the
run step by step.

What is delivered
=================

- The RTL of both levels (rtl/), the self-checking testbench and the
  four-state reset simulation (tb/), and the reference model (model/).
- The flow that builds both levels from the RTL to GDS (flow/), the sign-off
  configurations with the specification's limits (signoff/), and the project's
  own checks (scripts/).
- From ``make handoff`` on run 49's final databases, for each level: GDS,
  abstract LEF, Liberty models at the slow, typical and fast corners, the final
  netlist with scan, SPEF at each corner, and the ``func`` and ``shift``
  constraints with their sources. Beside them, the approved-cell script with
  its usage and the removed cells, and VIEWS.txt, which lists every file with
  its corner, mode, size, SHA-256 and the commit that wrote it.
- The specification, the interface document, the design review and the
  integration notes (doc/).

Sign-off
========

Both levels signed off in run 49, and both passed the release bars. The
figures are those of each level's sign-off report unless the row names a
script.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - engine
     - spectrometer (top)
   * - verdict
     - SIGNOFF PASS (30 checks); with ``--release`` PASS (30)
     - SIGNOFF PASS (31 checks); with ``--release`` PASS (31)
   * - setup, slow corner, worst over clocks and modes
     - +0.683 ns
     - +0.392 ns
   * - hold, worst over corners and modes
     - +0.050 ns (fast)
     - +0.015 ns (fast)
   * - flat timing of both netlists (script)
     - \-
     - setup +0.392 ns, hold +0.015 ns; at the engine boundary +0.320 ns
       (slow hold) and +0.105 ns (fast hold)
   * - clock
     - clk_core 11.363 ns (88 MHz)
     - clk_core 11.363 ns, clk_link 20 ns, clk_reg 50 ns; shift 40 ns
   * - die
     - 1847.52 x 1757.70 um (3,247,386 um2)
     - 8217.12 x 2056.32 um (16,897,028 um2)
   * - cells (placed; logic without buffers and ties)
     - 33,286; 23,944
     - 21,689; 11,298
   * - cell area; hold buffers
     - 660,474 um2; 3.76%
     - 425,460 um2; 6.23%
   * - utilization at RTL freeze (script)
     - 51.90%
     - \-
   * - power in the workload run
     - 29.96 mW
     - 134.47 mW, the four engines included
   * - static IR drop, VDD and VSS (share)
     - 0.247%, 0.322% (2.0%)
     - 0.086%, 0.084% (1.0%)
   * - wire length
     - 1.948 m
     - 3.215 m
   * - channel rate in the workload run
     - 5.5003 Msps
     - 5.5003 Msps
   * - scan shift (script)
     - 8 of 8 chains
     - 38 of 38 chains
   * - strict antenna reading (script)
     - no gate over the kit's ratio of 200
     - no gate over the kit's ratio of 200

Changes since the last sign-off (run 38, commit d89987d)
=========================================================

- The parasitic estimate that placement, the clock tree, global routing and
  the repairs time their nets on takes each cut's resistance from the
  technology LEF (20 ohms a Via1 to Via4 cut, where it took 2). The engine's
  south pin edge keeps two rows free and global placement holds the first
  100 um of the spine to 60% of its free area, so that the inputs' hold chains
  find room and global routing has no overflow.
- The sign-off reads the kit's own standard-cell Liberty (revision 0.1.4), as
  the flow and flat timing do. On the platform's older copy run 38's top read
  hold 0.048 ns kinder.
- The last repair's slew round leaves the clock tree alone.
- The engine's second round puts a buffer at each slow driver of a setup path
  that has no larger size, and its third round repairs hold after its slew
  repair. With the LEF's cut resistances the engine had missed setup by
  0.107 ns at best and hold by 0.086 ns.
- The top's flow ends with a metal-only ECO stage that routes again the nets
  that its closure settings name (net8720), which had met one Metal1
  minimum-area violation that no round's router reported.
- ``make handoff`` also delivers the approved-cell script and VIEWS.txt, and
  the integration notes give the margins for timing the top on the engine's
  models.

Known limitations
=================

- The top's fast-corner hold is thin: +0.015 ns (u_north0.dump_set to
  u_dump_seq.old_set_busy, scan data input). The top's last repair round
  repairs slew alone and took it from +0.048 ns on its own extraction; no hold
  repair follows that round.
- The top's metal-only ECO stage routes again only the nets that its closure
  settings name (net8720). A new minimum-area violation on another net, which
  the router did not report in any round of run 47, would fail the sign-off's
  routing check and need its net added there. Run 21 met the same kind of
  violation.
- The engine's static drop is 0.247% (VDD) and 0.322% (VSS), against about
  0.12% in run 38. It is worst at the hold buffers by the south pins, and
  within the engine's 2.0% share of the 3% budget.
- The engine's second round leaves one detoured net (u_preacc/_0288_, pins
  208 um apart, route 626 um) after its incremental global route.
- On the engine's Liberty models the top needs margins at the engine's pins:
  0.05 ns on slow hold out of an engine, 0.07 ns on setup out of an engine and
  0.33 ns on setup into an engine (integration notes, Timing on the engine's
  models, measured on run 49 at the slow and fast corners in the ``func``
  mode). Flat timing of both netlists needs none. The typical corner and the
  ``shift`` mode were not compared, and no ``shift`` model is written.
- Only the ``shift`` mode of scan is constrained and simulated. No test
  patterns are delivered and no fault coverage is measured.
- ``make signoff SIGNOFF_FLAGS=--record`` writes runs/signoff.csv in the
  checkout before the top's final stage runs, so that stage records its tree
  as dirty. A ``make signoff`` on a committed record, as run 49 was, avoids it.

Faults found after the release
==============================

Three faults of release 1.0 show at the block's ports. Each is mended in the
top's RTL on main at commit 54c5b3f, with a testbench test that fails on
release 1.0, but no signed-off layout carries the mends yet
(runs/release_1_0_faults.rst):

- A rotation that follows a dropped rotation and is complete before the
  engines need it can lose its first group and set OVERRUN, with a link
  within 22 Msps, when bin edges fall in the previous rotation's last slot
  and just after the new rotation's first slot.
- Configuration written after the write that starts a run, while the start
  waits for a dump or for the last rotation of an ended run, is used by that
  run.
- A register read acknowledged by the core just before a core reset returns
  0 on ``reg_rdata``.

Open items
==========

signoff/pending is empty: no item of the specification is open at this
release. The weaknesses above are listed for the integrator; none of them fails
a limit.
