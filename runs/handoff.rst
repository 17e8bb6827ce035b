Hand-off of run 25's final files (run 27)
=========================================

``make handoff`` (flow/handoff.mk) gathers both levels' views into build/handoff/,
one folder a level. What the flow already wrote from each final database is
copied as it is: both GDS files, the final netlists, the SPEF at each corner from
the finishing stage's extraction, and the engine's abstract and Liberty at slow,
typical and fast, which ``make signoff`` writes from the routed engine one corner
a session. The top's Liberty (one OpenROAD session a corner,
flow/stages/handoff_views.tcl) and its abstract (with the typical corner) are
written from its final database on its own extraction, with the functional
constraints and the reset pins marked as recovery and removal, as in the engine's
views. Each mode's SDC is written from each level's final database
(flow/stages/handoff_sdc.tcl), and the project's SDC sources go beside it in
constraints/ with the files that they include. The approved-cell script's
removed-cell list goes at the top of the folder.

The final files are no prerequisites of the target. It stops before writing
anything when one is missing or empty, older than its level's final database,
when the top's database is older than the engine's abstract, or when an engine
view's log does not name the final database with a propagated clock. The last
step, scripts/check_handoff.py, checks every view and fails on a missing, empty
or cut-short file, a wrong design name, a Liberty or SPEF from another corner
(nominal voltage and temperature, capacitance unit against the kit settings), and
an SDC include that is missing.

Run on run 25's files
---------------------

``make handoff`` at commit 3448c66 with ``HANDOFF_ENGINE``, ``HANDOFF_TOP`` and
``HANDOFF_CELLS`` set to the final folders and cell list of run 25 (at 4 lag
units), read in place and never written, and ``THREADS=2``. It took 2 minutes
37 seconds: 40 seconds for copying 375 MB and the top's three model sessions, and
21 to 38 seconds for each of the four SDC sessions, which read all three corners'
parasitics.

::

    ok             412  removed_cells.txt
    ok      49,245,294  engine/engine.gds
    ok          42,486  engine/engine.lef
    ok      10,755,023  engine/engine.v
    ok         157,532  engine/engine_slow.lib
    ok      38,662,968  engine/engine_slow.spef
    ok         157,530  engine/engine_typ.lib
    ok      38,662,967  engine/engine_typ.spef
    ok         157,532  engine/engine_fast.lib
    ok      38,662,968  engine/engine_fast.spef
    ok         102,409  engine/engine_func.sdc
    ok           2,480  engine/constraints/engine_func.sdc
    ok         102,615  engine/engine_shift.sdc
    ok           1,607  engine/constraints/engine_shift.sdc
    ok      98,884,150  spectrometer/spectrometer.gds
    ok          38,244  spectrometer/spectrometer.lef
    ok      11,018,450  spectrometer/spectrometer.v
    ok         170,207  spectrometer/spectrometer_slow.lib
    ok      29,196,734  spectrometer/spectrometer_slow.spef
    ok         169,640  spectrometer/spectrometer_typ.lib
    ok      29,196,733  spectrometer/spectrometer_typ.spef
    ok         169,634  spectrometer/spectrometer_fast.lib
    ok      29,196,734  spectrometer/spectrometer_fast.spef
    ok          93,609  spectrometer/spectrometer_func.sdc
    ok           3,114  spectrometer/constraints/spectrometer_func.sdc
    ok          93,738  spectrometer/spectrometer_shift.sdc
    ok           3,078  spectrometer/constraints/spectrometer_shift.sdc
    ok             330  engine/constraints/environment.sdc
    ok             330  spectrometer/constraints/environment.sdc
    ok           2,256  spectrometer/constraints/spectrometer_async.sdc
    HANDOFF COMPLETE: 30 views, 375.0 MB in build/handoff

The top's models follow their corners: the clock-to-output of dump_data[0] at the
smallest load is 9.218 ns slow, 5.700 ns typical and 3.836 ns fast (the engine's
views give 3.424, 2.167 and 1.469 ns).

The written SDC names each port delay's reference pin and needs no other file.
Timed once by hand on each final database with all three corners and their
parasitics loaded, it gives the same slack as the sources in every mode and
corner:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup WNS slow / typ / fast (ns)
     - Hold WNS slow / typ / fast (ns)
     - Sources and written SDC
   * - engine, func
     - +1.710 / +3.861 / +4.514
     - +0.091 / +0.089 / +0.042
     - equal
   * - engine, shift
     - +0.719 / +2.428 / +3.411
     - +0.091 / +0.089 / +0.042
     - equal
   * - spectrometer, func
     - +0.050 / +2.800 / +3.925
     - +0.108 / +0.063 / +0.051
     - equal
   * - spectrometer, shift
     - +1.835 / +3.636 / +3.932
     - +0.108 / +0.063 / +0.051
     - equal

These are the flow's own figures, not the sign-off's. The top's slow setup equals
the finishing stage's report (+0.050 ns).

Failure tests
-------------

``make handoff-selftest`` links five copies of the hand-off and plants one fault
in each. The check failed on every one and named the planted view::

    FAIL spectrometer/spectrometer_fast.lib: missing
    FAIL engine/engine_typ.spef: empty
    FAIL spectrometer/constraints/spectrometer_async.sdc: missing
    FAIL spectrometer/spectrometer.gds: no end-of-library record, truncated
    FAIL engine/engine_fast.lib: not library engine_fast; nom_voltage 1.08, the fast corner has 1.32; nom_temperature 125.0, the fast corner has -40.0

The checks ahead of writing were run once by hand on a folder of small dummy
files, and each stopped the target: a missing engine.odb, an engine GDS older
than engine.odb, a top GDS older than spectrometer.odb, a top database older than
the engine's abstract, and engine views whose logs name the placed database.
``make -n handoff`` with the default paths lists only the target's own commands
and none of a flow stage.

Not covered
-----------

- The run read run 25's folders through the make variables. The default paths
  (build/engine/final, build/spectrometer/final, build/cells/removed.txt) were
  not run, since this build folder holds no ``make signoff`` output.
- The Liberty models of both levels are written with the functional constraints
  alone. No shift-mode model is written.
- The engine's abstract is the one that the top was routed with, whose TopMetal1
  obstruction is taken out between the supply straps.
- ``make handoff-selftest`` needs a complete hand-off, so it is not part of
  ``make ci``.

Run 39
------

``make handoff`` ran again on run 39's folders (run 35's engine with its views
written again by the corrected views stage, and run 39's top), with the default
paths, after the top's sign-off and the scripts had passed there::

    HANDOFF COMPLETE: 30 views, 341.5 MB in build/handoff

The engine's three Liberty models are its views as the views stage writes them,
and the top's are written by flow/stages/handoff_views.tcl. Both now carry the
sign-off derates in every setup and hold figure, and at the fast corner give each
clocked output its earliest derated arrival (runs/release_l2.rst, "The engine's
views against flat timing"). At each of the top's three corners the 396 figures
read again without derates agreed with write_timing_model's within 0.00001 ns
before they were rewritten.

Run 38, ``make signoff`` from a clean checkout at commit d89987d, was followed in
the same clone by ``make handoff`` with the default paths, which wrote the same
30 views (341.5 MB) and passed its check.
