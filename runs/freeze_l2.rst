RTL freeze at two lag units (runs 28 and 29)
============================================

The engine moved from 4 lag units to 2 by the plan's sizing rule
(:doc:`sizing`), and the RTL was frozen again at commit f1d7247, whose rtl/ tree
is that of commit 614ebc6. The outline had to be derived again for two reasons:
the engine is smaller at 2 lag units, and the placement now shares tie cells.

Shared tie cells
----------------

Every flop without a reset has its reset pin tied high. The resizer's tie repair
gave each pin a tie cell of its own, 7,769 in the engine at 4 lag units
(56,384 um2, 8% of its cell area). Its ``-max_fanout 8`` option did not change
that in this OpenROAD build: a trial on run 25's grid database still inserted
7,777 tie cells. The placement stage now regroups the loads itself after global
placement (flow/stages/ties.tcl). It walks the loads of each tie kind along a
serpentine of 20 um bands, cuts a group at 8 loads or at a bounding box of 60 um
half perimeter, and puts one tie cell on the load nearest the group's centre.
After detailed placement it fails if any tie cell is more than 75 um
(Manhattan) from one of its loads. On run 25's database this gave 1,199 tie
cells for the same 7,769 loads, with the farthest load 62.5 um away; a limit of
40 um gave 1,731 and 45.3 um.

The growth factor
-----------------

The floorplan sizes the free area as the synthesized cell area with every flop
counted as its scan twin, times the growth from synthesis to placement, over
0.52. The factor of 1.07 had been measured with a tie cell for each flop.

Run 28 (commit f1d7247's flow with the old factor) placed the engine at 2 lag
units with shared tie cells::

    cell area with scan 597509 um2, macro area 2062801 um2
    sg13g2_tielo: 828 loads on 111 tie cells
    sg13g2_tiehi: 6673 loads on 1010 tie cells
    Design area 2664091 um^2 81% utilization.

The placed standard cells take 2,664,091 less 2,062,801 um2 of macros, 601,290 um2,
so the growth is 1.006. That is the factor now set in the engine's settings.

The strip
---------

The engine's width less its height is set so that four engines make a 4:1 top.
The engine's floorplan had used the plan's 450 um west end and 90 um bands,
while the top had widened them to 700 um and 180 and 110 um, so the top of the
last freeze came out at 3.90:1. The engine now derives its shape from the top's
present west end, bands and channels and from both levels' margins.

Run 29: the frozen outline
--------------------------

Run 29 (commit f1d7247, ``make place-engine place-spectrometer`` and
``make check-floorplan-engine check-floorplan-spectrometer``, the top on the
engine's early views from its placement):

.. list-table::
   :header-rows: 1

   * - Figure
     - Last freeze (4 lag units, run 25)
     - This freeze (2 lag units, run 29)
   * - engine die (um)
     - 1870.56 x 1833.30
     - 1847.52 x 1757.70
   * - engine die area
     - 3.4293 mm2
     - 3.2474 mm2
   * - engine core (um)
     - 1863.84 x 1825.74
     - 1840.80 x 1750.14
   * - spine, channel (um)
     - 294.88, 572.34
     - 271.84, 496.74
   * - utilization, core less macros
     - 52.37%
     - 51.89% (601,298 of 1,158,865 um2)
   * - engine placed cells (tie cells)
     - 39,105 (7,769)
     - 28,079 (1,126)
   * - engine setup WNS at placement
     - +1.220 ns
     - +1.216 ns
   * - top die (um)
     - 8309.28 x 2131.92
     - 8217.12 x 2056.32
   * - top die area, aspect
     - 17.71 mm2, 3.90:1
     - 16.90 mm2, 4.00:1
   * - top placed cells, engines included
     - 16,084 (1,116 tie cells)
     - 15,060 (194 tie cells)

The floorplan checks pass at both levels: utilization 51.9% (50% to 54%),
channel 496.74 um (at least 320), spine 271.84 um (at least 160), channels
between engines 40.00 um, strip aspect 4.00 to 1, and every scan chain (8 in the
engine, 6,491 flops; 3,794 flops at the top). The tool's early run passes its
four checks on both placed databases. The engine's placement database is the same byte for byte
in run 30, which started from a clean checkout.
