Grid clearance, cut resistances and the repair stage's estimates
=================================================================

Three workarounds that the closure of run 25 left were fixed at their cause and
tested stage by stage on copies of run 25's databases (build folder of run 25,
read only, copied into a build folder of their own). No level was taken through
the whole flow, and nothing here was signed off.

Grid stage
----------

The top's Metal5 mesh straps (2.0 um wide, 45.36 um apart) were centred 10.0 um
above the core's lower edge, 1.34 um from the nearest rail. A rail's via stack up
to TopMetal1 has a Metal5 pad 0.62 um high on the rail, so each pad stood 0.03 um
from the strap beside it: from a VSS strap at 1,517 places and from a VDD strap at
1,668. The last repair bridged the second kind and the finishing stage cut the VSS
straps back to 0.21 um round the first. The offset is now 9.45 um, which puts every
strap midway between two rails (the pitch is 12 rows), and each pad stands 0.58 um
from the strap. The engine's grid had no such place.

Both mendings are gone. ``flow/stages/grid_gaps.tcl`` now holds a check, run at the
end of both grid stages and before fill in the finishing stage, that stops the stage
on any two supply shapes of a routing layer closer than the technology LEF's spacing
table asks (with the wider shape's width and the length over which they face each
other, so 0.24 um for a strap facing a pad over more than 1.0 um), or overlapping
when they belong to different nets. Shapes of one net may touch; a gap between them
passes only where another shape of the net covers it. ``make check-grid-selftest``
(in ``make ci``) plants a VDD box 0.1 um above a VSS rail of the engine's grid and
must see the check fail.

.. list-table:: Spacing check on each database (10 to 20 s each)
   :header-rows: 1

   * - Database
     - Result
   * - run 25, top, grid stage
     - fails: 4,853 pairs on Metal5 (1,517 VDD pad and VSS strap, 1,668 VDD pad
       and VDD strap, 1,668 VDD pad and the strap's own via to TopMetal1), 0.030 um
       against 0.240
   * - run 25, top, final (after the strap cutting)
     - fails: 1,517 VDD pads 0.210 um from a VSS strap piece, against 0.240
   * - run 25, engine, grid stage and final
     - passes
   * - new grid stage, top (on run 25's 2_scan.odb)
     - passes
   * - new grid stage, engine (on run 25's 2_scan.odb)
     - passes
   * - engine grid with a planted VDD box
     - fails: 2 pairs on Metal1, 0.100 um against 0.180 and 0.220

The second row is a finding about run 25: its mended top keeps 1,517 places where
the LEF's spacing table and the kit's rule M5.e ask 0.24 um and the cut left 0.21.
The sign-off's deck run passed it. It was not checked here whether that run reads
M5.e; the new grid has no such place.

.. list-table:: The grid before and after, from the databases
   :header-rows: 1

   * - Figure
     - Run 25
     - New
   * - top: straps (Metal5, TopMetal1, TopMetal2, each net)
     - 47, 238 and 239, 21 and 22
     - the same
   * - top: via stacks and vias, each kind
     - the same count at the same places, apart from 3,272 Metal5 to TopMetal1 vias
     - moved 0.55 um down with their 94 straps
   * - top: Metal5 after the finishing stage
     - VSS straps cut into 3,081 pieces (513 um2 less), 3,336 VDD bridges
     - 47 whole straps a net, nothing added
   * - engine: every supply shape
     - 52,762
     - the same shapes at the same places

The rail stacks, which carry the cells' current up to TopMetal1, are the same in
number and place, and no strap is cut, so the static drop is not expected to change
by a measurable amount. It was not measured.

Cut resistances
---------------

``set_wire_parasitics`` (flow/stages/kit.tcl) gave each Via1 to Via4 cut 2 ohms,
TopVia1 0.4 and TopVia2 0.22, a tenth of the technology LEF's values. It now reads
every cut layer's RESISTANCE from the LEF at run time and sets it with
``set_layer_rc -via``, which also writes it into the database. ``report_layer_rc``
on the engine's scan database, both corners: Via1 to Via4 2.00e-02 kohm, TopVia1
4.00e-03, TopVia2 2.20e-03, and the database's layers Cont 22.0, Via1 to Via4
20.0, TopVia1 4.0, TopVia2 2.2 ohms, as the LEF gives them. The extraction took
the LEF's values before and is unchanged.

Repair stage after routing
--------------------------

The repair stage reads the extraction and then calls ``repair_design`` and
``repair_timing`` with no parasitics source set in the estimator (read_spef sets
none). The resizer then gives a net that it changes no parasitics at all and
times it on the wire load models, which here means pin capacitance only
(``[WARNING EST-0027] no estimated parasitics. Using wire load models.``, once
for each repair). ``repair_timing`` names the global-route source itself only
while every net is routed, which is no longer so after the first new buffer.

The stage now sets the placement source after the incremental global route
starts (``est::set_parasitics_src placement``). That makes no new estimate, so
every unchanged net keeps its extracted wire (the stage's slack figures and 42
sampled nets' wire capacitance were the same after it), and each net that the
repair changes is estimated on its Steiner tree with the kit's wire RC. The
global-route source was tried first: ``repair_design`` stopped with
``[ERROR RSZ-0074] Failed to build tree from global routes`` on
``g_acc_port[3].u_acc_port/net3813``, whose guides in the routed database do
not reach its pins. With the global-route source a single ``insert_buffer`` also
stopped OpenROAD (signal 8 in ``dpl::Opendp::pointOffMacro``); with the
placement source it does not.

The repair stage was run alone on run 25's routed database of each level, the
engine at its 4 threads and the top at its 8 threads on 4 cores. Each database it
wrote was then extracted (flow/stages/extract.tcl) and timed, and so was run 25's,
in the same way.

.. list-table:: Engine, repair stage
   :header-rows: 1

   * - Figure
     - Run 25
     - New
   * - before repair, extraction (slow setup, slow and fast hold)
     - +0.637, -0.165, -0.094 ns
     - the same
   * - repair_design
     - 51 resized, 16 buffers, every one sg13g2_buf_1
     - 50 resized, 16 buffers (6 sg13g2_buf_8, 8 buf_4, 1 buf_2, 1 buf_1)
   * - hold buffers in the database
     - 556
     - 473
   * - nets routed again, router violations at the end
     - 1,204, 4
     - 1,075, 0
   * - after the stage, extraction: setup slow; hold slow, fast, typical
     - +1.711; +0.097, +0.026, +0.078 ns
     - +1.702; +0.074, +0.016, +0.060 ns
   * - slew, capacitance and fanout misses on the extraction
     - 0, 4, 0
     - 0, 4, 0

.. list-table:: Top, repair stage
   :header-rows: 1

   * - Figure
     - Run 25
     - New
   * - before repair, extraction (slow setup, slow and fast hold)
     - -1.952, -0.439, -0.242 ns
     - the same
   * - repair_design buffers
     - 165 (150 sg13g2_buf_1, 14 buf_2, 1 buf_8)
     - 166, 157 of them sg13g2_buf_8
   * - setup repair, on its own estimate
     - from -1.806 to -0.268 ns, 5 endpoints left; 207 warnings RSZ-0075
       (makeBufferedNet failed)
     - from -1.806 to +0.063 ns, none left; no warning
   * - hold buffers in the database
     - 1,561
     - 1,292
   * - nets routed again, new cells
     - 2,868, 1,755
     - 2,505, 1,488
   * - after the stage, extraction: setup slow (TNS)
     - -3.601 ns (-20.162)
     - -0.101 ns (-0.101)
   * - hold slow, fast, typical
     - -0.189, -0.131, -0.151 ns
     - -0.014, -0.020, +0.006 ns
   * - slew, capacitance and fanout misses on the extraction
     - 83, 42, 8
     - 17, 3, 8

A second run of the engine's repair stage, and of the top's grid stage, wrote the
same database byte for byte.

Both levels' hold ends a little short of the stage's 0.03 ns margin on the new
extraction, and the last repair stage repairs hold on its own extraction as before.
The worst slew misses left at the top are at the loads of net10002 and its fanout
buffers (up to 10.5 ns, 11.7 in run 25), which run 25's last repair stage mended.

Not checked or open
-------------------

- Neither level was taken through placement, the tree, routing and the last repair
  with the new grid and cut resistances, and nothing was signed off. The cut
  resistances change every estimate from placement on, so the next full run's
  layouts will differ from run 25's.
- Under the placement source the resizer's own count of hold buffers
  (``RSZ-0032``) is lower than the number that it inserts: 76 against 473 in the
  engine, 1,249 against 1,292 at the top. The counts in the tables are from the
  databases.
- The changed nets are timed on Steiner estimates, not on their incremental global
  routes, for the reason above.
- Static IR drop was not measured on the new grid.
