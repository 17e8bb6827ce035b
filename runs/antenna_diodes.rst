Diodes at the strict antenna reading's gates
============================================

Under the strict antenna reading (:doc:`strict_antenna`), run 25's layouts have two
gates over the kit's limit of 200: the input under the sample store's A_DIN[29] pin
in the engine (213.6) and the input of place7752 at the top (200.4). The diode
stage puts the kit's antenna diode at each such gate's pin in a level's final
database and routes the changed nets again. It finds its gates in the strict
check's own list, not by name, so it serves a rebuilt layout as it stands.

The stage
---------

The strict check writes ``over_limit.tsv`` beside its report, one row a gate shape
over the kit's limit (level, cell, x and y in um in that cell's frame, category,
layer, ratio, limit, verdict). Its verdict and its self-test are unchanged.

``flow/stages/6_diodes.tcl`` reads that list and the level's routed database:

- Markers in the level's own cell are its gates. Markers in a hardened block's cell
  (the engine's rows in the top's list) belong to that block's own run of the stage.
  A marker in any other cell stops the stage.
- The cell under each marker is found in the database, and
  ``scripts/antenna/diode_pins.py`` traces the gate in that master's own layout in
  the kit's GDS, from the poly under the marker through contacts, metals and vias,
  to the LEF shape of a pin. The nearest pin would not do: the sample store's gate
  lies 0.06 um from the shape of A_DIN[29] on one side and 0.06 um from that of
  A_BIST_DIN[29] on the other. A marker that reaches no pin, or more than one,
  stops the stage.
- The fill is taken out. One sg13g2_antennanp a pin is put at the pin and legalized
  with every other cell locked, and joined to the pin's net. The stage checks first
  that the cell is an antenna cell in the kit's LEF and is not in the build's
  removed-cell list.
- The nets that gained a diode lose their wires and are routed again (incremental
  global route, then detailed route), followed by up to three rounds of the flow's own
  antenna repair, as in the last repair stage. The stage stops when the router leaves
  a violation or the flow's antenna check finds a net.

``flow/stages/7_finish.tcl`` then fills the rows and writes the final files into a
folder of their own, which are streamed to GDS as ``flow/finish.mk`` streams them.
``flow/diodes.mk`` holds these steps. It must be included after ``flow/finish.mk`` and
``flow/antenna.mk``.

.. list-table:: Stage inputs
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``DIODES_IN``
     - the routed database, with or without fill (``make``: the level's final database)
   * - ``DIODES_MARKERS``
     - the strict check's ``over_limit.tsv`` for that database's GDS
   * - ``DIODES_OUT``
     - the stage's database in ``$PNR``, ``6_diodes.odb`` unless set
   * - ``PYTHON_EXE``
     - a Python with the klayout module, for the pin tracer
   * - ``LEVEL``, ``PNR``, ``SDC``, ``DONT_USE``, ``ENGINE_VIEWS``
     - as for every stage; ``removed.txt`` is read beside ``DONT_USE``

.. list-table:: Outputs
   :header-rows: 1

   * - File
     - Contents
   * - ``$PNR/6_diodes.odb``
     - the routed database with its diodes, without fill
   * - ``$PNR/6_diodes.rpt``
     - one line a diode: pin, net, diode, place, distance from the pin, markers and ratio
   * - ``$PNR/6_diodes_drc.rpt``, ``6_diodes_antenna.rpt``
     - the router's violations and the flow's antenna check after the diodes
   * - ``$PNR/6_diodes_query.tsv``, ``6_diodes_pins.tsv``
     - what the pin tracer was given and what it found
   * - ``build/LEVEL/diodes/``
     - the finished files (``make diodes-engine``, ``make diodes-spectrometer``)

``make diodes-engine`` reads ``build/antenna/engine/over_limit.tsv`` and
``build/engine/final/engine.odb``. ``make diodes-spectrometer`` reads the top's list
and database, and streams the top with the engine GDS from
``build/engine/diodes``. A later strict check of the new GDS needs another
``ANTENNA_FOLDER``, because a new list in ``build/antenna`` would put the stage out of
date.

Test on run 25's files
----------------------

The strict check at this branch's commit ran first on run 25's GDS files, read in
place. It gave run 26's result and the list that the stage then read. The stage ran
on run 25's final databases, each from its own scratch folder. The two
finishing stages, the streams and the strict check of the new GDS files followed. The
top was finished on run 25's engine views and streamed with the new engine GDS. Every
job ran on one thread, two at a time. Run 25's files were only read.

::

    engine  marker 0: RM_IHPSG13_2P_256x32_c2_bm_bist pin A_DIN[29] (traced within 20 um)
    engine  u_sample_reader/u_sample_ram/u_macro/A_DIN[29] (RM_IHPSG13_2P_256x32_c2_bm_bist) on
            u_sample_reader/u_sample_ram/net5269: strict_diode_0 at (1238.40, 824.04), 20.94 um from
            the pin; 2 markers, ratio 213.6
    top     4 markers: 2 in spectrometer, 2 in hardened blocks, left to their own stage
    top     place7752/A (sg13g2_buf_2) on net12020: strict_diode_0 at (3633.12, 139.86), 1.38 um
            from the pin; 2 markers, ratio 200.4
    both    router violations left: 0; antenna nets left: 0

.. list-table:: Before (run 25) and after the diodes
   :header-rows: 1

   * - Figure
     - Engine, run 25
     - Engine, diodes
     - Top, run 25
     - Top, diodes
   * - strict check
     - 10 markers, 2 gate shapes
     - 0 markers
     - 18 markers, 4 gate shapes
     - 0 markers
   * - worst ratio (kit's limit 200)
     - 213.6 (A_DIN[29], Metal4)
     - none reported
     - 213.6 (engine), 200.4 (place7752)
     - none reported
   * - setup WNS, slow (finishing stage)
     - +1.710 ns
     - +1.709 ns
     - +0.050 ns
     - +0.049 ns
   * - hold WNS, slow and fast
     - +0.091, +0.042 ns
     - +0.092, +0.042 ns
     - +0.108, +0.051 ns
     - +0.108, +0.051 ns
   * - router violations, flow's antenna check
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - cell area
     - 757,810 um2
     - 757,815 um2
     - 429,514 um2
     - 429,519 um2

The check reports only gates over the limit, so the new ratios are not read. They are
under 200. In the engine the pin's keep-out (11.34 um) put the diode 20.94 um from
the pin. The router joined it on Metal4 (pin on Metal2, then Metal3, Metal4, Metal3
and Metal2 down to the diode), and the driver's long Metal3 run meets that path only
through Metal4, so up to Metal3 the gate sees only the pin's stubs. At the top the
diode joins place7752's input on Metal3. The stage does not choose these layers.
The strict check of the new GDS is what shows that a diode protects its gate.

Comparing the DEF files, only net12020's wiring changed at the top. The engine's
detailed route began with 166 violations over the whole design and ended with none.
On the way it redrew the pin access of 56 other nets (38 of them clock nets), which
moved setup and hold by 1 ps.

.. list-table:: Time taken (one thread a job)
   :header-rows: 1

   * - Step
     - Engine
     - Top
   * - strict check of run 25's GDS
     - 9.5 min
     - 22 min
   * - diode stage
     - 27 min (17 in detailed route)
     - 12 min
   * - finishing stage and stream
     - 1.5 min
     - 1.5 min
   * - strict check of the new GDS
     - 9 min
     - 21 min

The engine's stage was run a second time, from the committed file on two threads.
It took 15 minutes and put the same diode at the same place, with no violation left.
In the first run the tracer's lines went to the console, not to the log.

Three planted lists were given to the engine's stage, and each stopped it before it
wrote a database. A marker on the sample store where no gate poly lies gave "NOT
MAPPED: no gate poly". A marker in the SRAM's own cell gave "which is no block of
engine". A marker at (1, 1) outside the core gave "lies in 0 cells, not one".

Not run: the sign-off runs on the new databases, and the engine's views from its new
database (the top was finished on run 25's views). The stage was tested only with
cells in R0 and MX orientation, which are the only orientations in both levels.
The tracer's transformation was checked against OpenDB's pin shapes on 31 engine
cells in those two orientations.
