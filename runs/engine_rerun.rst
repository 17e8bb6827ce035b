Engine: power grid at the SRAM edges and repair on extracted parasitics
=======================================================================

Run 11 rebuilt the engine from its power grid on commit 5dd3299, with the repair
stage of commit a25010b; run 12 repeated that repair stage with slew and
capacitance margins (commit c1f5024). Placement, clock tree and routes are those
of run 11 in both. Figures are the stages' own reports, on four threads.

Power grid at the SRAMs' pin edges
----------------------------------

The first routed engine (run 8) left 29 Metal2 violations on the rails at
y = 631.3 and 1202.0 um, the rows right in front of the accumulator SRAMs' pin
edges, where about 350 pins of each SRAM leave through the keep-out and the rails'
via stacks up to TopMetal1 stood in their way; the sign-off's DRC, routing and LVS
checks found the same wires. A rail also ran across the sample store's outline
and touched its Metal1 at (935.10, 846.83) um.

The power grid stage now takes the rails' via stacks and landing pads out of each
pin edge's keep-out (1,284 shapes) and cuts 405 rail ends back 1 um from the SRAMs'
sides (flow/stages/sram_edges.tcl). The rails in the keep-outs serve no cells and
keep their stacks outside the SRAMs' spans; ``check_power_grid`` finds every shape
of both nets connected.

Stages of run 11
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Notes
   * - clock tree, repaired
     - +1.502
     - -0.354 / -0.246
     - 43 balancing buffers; hold repair stopped (RSZ-0064) with 802 endpoints
       found
   * - global route, before repair
     - +1.463
     - -0.282 / -0.207
     - no overflow
   * - global route, repaired
     - +1.463
     - +0.007 / -0.112
     - 42 hold buffers
   * - detailed route
     -
     -
     - 9,500 violations after the first iteration, 0 after the seventh; 190
       after the antenna round's first iteration, 0 after its fourth
   * - repair stage, on extraction before repair
     - +1.490
     - -0.165 / -0.089
     - 223 hold endpoints; 41 cells resized and 2 buffers for slew and
       capacitance, 455 hold buffers; 953 nets routed again: 1,900 violations
       after the first iteration, 0 after the fifth; 196 after the antenna
       round's first, 0 after its fourth
   * - final, own extraction
     - +1.697
     - +0.097 / +0.024
     - hold buffers 12,338 of 755,879 um2 cell area (1.63%); one SRAM output
       over its capacitance limit by the flow's extraction

The repair stage extracts in a session of its own. Extracting in the session that
then routes left wires that the router could not read back (DRT-1010, on nets at
the SRAM pin edges), and a trial of the stage on run 8's routed database, with
extraction in its own session, went from 1,382 violations after the first
iteration to 30 after the tenth.

Sign-off of run 11
------------------

A sign-off run on run 11's layout was stopped once DRC, routing, LVS and slack had
passed (DRC clean, 0 router violations, no LVS fault, hold and setup met), since
run 12 replaced that layout; its slew and capacitance misses led to run 12's
margins.

Run 12: repair stage with margins, and the sign-off
---------------------------------------------------

The repair stage again from run 11's routed database, with repair_design at 20%
slew and capacitance margins: 45 cells resized and 14 buffers for slew and
capacitance, 455 hold buffers, 989 nets routed again (2,235 violations after the
first iteration, 0 after the seventh). By the flow's own extraction setup WNS is
+1.689 ns (slow) and hold WNS +0.095 ns (slow) and +0.022 ns (fast); hold buffers
are 1.63% of the cell area.

``signoff run signoff/engine.toml -j 6 --record`` on run 12 (started at commit
c1f5024, 57 minutes), copied from its output:

.. code-block:: text

   PASS  lock, design, size, structure, grid, equiv, antenna, placement, crossings,
         parasitics, slack, corners, bench, exceptions, constrained, coverage, sdc,
         macros, routing, power, lvs, ir, gatesim, mutants, drc, goals
   OPEN  rtl          0 of 1 items passed, 186 s
   OPEN  electrical   15 of 19 items passed, 423 s
   OPEN  clocks       8 of 10 items passed, 814 s
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL engine (not signed off): 26 passed; failed: record; open: rtl, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The record check failed only because its pending row was still listed; the run
wrote runs/signoff.csv (setup slack 0.766 ns, hold slack 0.036 ns, 33.47 mW,
756,002 um2 of cells, 2.07 m of wire), and the row is now gone. The open items:

- rtl: the [[retimed]] entry for the booth recoder's constant offset bits was
  refused, its pattern matching no register of the RTL, so the 120 registers fed
  by those bits stay unproved.
- electrical: slew passes; 8 pins over the capacitance limit at the slow corner
  (worst u_phase_binner/decide_bin[2] Q, 339.9 fF against 300) and the sample
  store's B_DOUT[26] at 71.98 fF against 64 at the typical corner.
- clocks: one register clock pin at 162.91 ps against 150 ps at the typical
  corner (u_flush_ctrl/u_spill/head_real[22]).


Whole run with the [[retimed]] entry (rtl)
------------------------------------------

The [[retimed]] entry now names the booth recoder's offset registers as the
recoder declares them (u_booth_recoder.offset_real and offset_imaginary). A run
of rtl alone accepted it, and the whole run on run 12's files was repeated on
the working tree of commit 50152b3 (``signoff run signoff/engine.toml -j 10
--record``, 55 minutes): SIGNOFF OPEN, 27 checks pass, electrical and clocks
open on their pending rows, with the same figures as before (setup slack 0.766 ns,
hold 0.036 ns, 33.47 mW; runs/signoff.csv unchanged). rtl proves 21,518 of 21,638
compare points; the other 120 rest on 20,000 random cycles, and 32 registers
behind the listed ones never changed in those cycles, which the check notes.
