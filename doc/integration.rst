=================================
Concertina-CS integration notes
=================================

Concertina-CS is delivered as the hardened top level ``spectrometer``, a strip
of 8217.12 um by 2056.32 um that contains four placements of the hardened
``engine``. It is meant to sit between the link receiver to the south and the
host readout to the north. The link pins lie on the south edge and the dump
pins on the north edge, both next to the west end, and clocks, resets, the
register port and scan enter on the west edge. Ports, registers and port
budgets are given in the Concertina-CS interface document.


Clocks
======

You must supply three clocks, which may be mutually asynchronous:

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Shift mode
   * - clk_core
     - 88 MHz (11.363 ns) at most
     - 25 MHz
   * - clk_link
     - 50 MHz at most
     - 25 MHz
   * - clk_reg
     - 20 MHz at most
     - 25 MHz

The filterbank's sample clock must be locked to clk_core at 22 MHz
(clk_core / 4), which gives each of the four channels 5.5 Msps and keeps the
link's average sample rate within the specification's limit (Drops). At
50 MHz the link then carries a sample in 44% of its cycles. clk_link itself
may stay asynchronous, because only the rate of valid samples matters. A link
that delivers more loses whole rotations. Their samples are lost and DROPS
counts them, while the phase predictor steps over them, so the rotations that
follow keep their phase. A sample clock only 100 ppm fast loses one rotation
in 10,000.

The block contains no clock generator, divider or clock mux. In the shift mode
the tester drives all three clock ports. Port budgets count from the mean
clock arrival at the port registers, so the chip must balance each clock at
the block boundary, using the insertion delays from the block's Liberty
models.


Resets
======

Each domain has an active-low reset that may be asserted at any time and
released at any time. Each must last at least the specification's minimum
length (Resets) with all three clocks running. At power-up, assert all three
together once the clocks run. A reset of one domain alone is allowed and
leaves the others consistent. A link reset ends a run, and a core reset
returns every register to its reset value. In the shift mode, scan_mode
bypasses the reset synchronizers and the tester holds the resets high.


Ports
=====

The chip's side of every port must fit the outside delays that the interface
document gives (Port timing). The block's budgets assume that each input is
driven like sg13g2_buf_4 and that each output sees at most 20 fF, which is a
neighbouring block's input and about 100 um of wire. Place the link
transmitter and the host readout close to the pins for that reason.

For test, the block has 38 scan chains, each on one clock, shifted at 25 MHz
with scan_mode and scan_enable both high. In functional use, tie scan_mode and
scan_enable to 0.


Hand-off views
==============

The Makefile builds these views for both levels:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - layout
   * - LEF
     - abstract. The engine blocks Metal1 to Metal5 and has its supply pins
       on TopMetal1. The top blocks Metal1 to TopMetal1 and has its supply
       pins on TopMetal2.
   * - Liberty
     - timing models at the slow (1.08 V, 125 C), typical (1.20 V, 25 C)
       and fast (1.32 V, -40 C) corners, one session a corner. Their setup
       and hold figures carry the constraints' derates of 5%, and the fast
       model's clock-to-output arcs give each output's earliest derated
       arrival once the chip's early derate of 0.95 is on them, since the
       chip repairs and signs off hold at that corner. Read for setup, those
       arcs are early by the block's spread between its earliest and latest
       arrivals (0.053 ns at the engine's dump_data[4] in run 35).
   * - netlist
     - final Verilog netlist with scan
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - constraints of the ``func`` and ``shift`` modes

The script that derives the removed cells from the installed Liberty comes
with them. The chip must apply the same list to any logic that it adds around
the block.


Power
=====

The top's supply pins are VDD and VSS on horizontal TopMetal2 straps, which
the chip grid must join. The engine's supply pins, VDD and VSS on vertical
TopMetal1 straps, are joined inside the top. The block's own static drop stays
within 3% (2.0% in the engines and 1.0% in the top), counted from the top's
TopMetal2 pins. The drop of the chip's grid up to those pins is outside it.


Host
====

Your software runs the block through the register port and reads the results
from the dump port.

1. After power-up or a core reset, wait until STATUS.READY is set. ID reads
   0x4353_0102, whose low byte gives the number of lag units L = 2, so a slot
   lasts S = ceil(32 / L) = 16 cycles of clk_core.
2. Write the configuration. With the slot rate f_s = 88 MHz / 16 = 5.5 MHz,
   the spin frequency nu and its derivative nudot, FREQ is nu / f_s x 2^80
   and FDOT is nudot / f_s^2 x 2^80. PHASE is the pulse phase of the first
   sample of rotation 0 in units of 2^-48 turns. OFFSETc is -nu x tau_c x 2^32
   modulo 2^32, where tau_c is channel c's dispersion delay against the
   reference. SUBINT is the sub-integration length in rotations of 256 slots
   (46.5 us each). Choose SHIFT from the specification's table (Saturation
   and product shift).
3. Write 1 to CTRL.RUN and wait for STATUS.ACCEPTING. The block gives no time
   stamp for rotation 0, which is the first rotation to start on the link after
   ACCEPTING is set, so the sample source must provide it.
4. Read each dump completely. Keep ``dump_ready`` high where you can, since a
   slow reader delays swaps (SWAP_LATE) and lengthens sub-integrations.
   Read DUMP_ROTATIONS (A) and DUMP_GAPS (G) while STATUS.DUMPING is set.
   They describe the dump in progress and cannot change before its last beat.
5. Normalize. Summed over the 128 bins, lag k of each engine holds
   256 A - k G products. Their split over the bins follows from the phase
   model. Multiply by 2^SHIFT to undo the product shift.
6. Check the sticky flags and clear them by writing 1. SATURATED means that
   some sums were clamped, so raise SHIFT. OVERRUN means that the bins were
   shorter than 3 slots. LINK_LOST means that the run has ended, and you must
   start it again.
7. To stop, write 0 to CTRL.RUN and wait for READY. The partial
   sub-integration is not dumped.

SLOTS / (BUSY_CYCLES x 11.363 ns) gives the channel rate that the block
achieved while it issued rotations, 5.5 Msps.
