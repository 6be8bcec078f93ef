================================
Saltmarsh-VLSU integration notes
================================

The block ``vlsu`` is delivered as one flat, routed hard block of 190.566 x 95.310 um in ASAP7, with its signal pins
on M4 and M5 at the die edge and its supply pins on M8 and M9. It runs at 800 MHz on ``clk`` at the slow corner and
at 100 MHz on ``apb_clk``. What is seen at the ports and registers is specified in *Saltmarsh-VLSU interface*, and the
design in *Saltmarsh-VLSU specification*.

The block is not signed off until the repository's README says so. Until then the views are taken from the best
routed database, and the README lists the checks that still miss.


Hand-off views
==============

You build the views with ``make views``, which writes them to ``build/vlsu/views/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``vlsu.gds``
     - the final layout. The eight ``fakeregfile_64x64`` macros are empty cells, because the kit ships no layout for
       them
   * - ``vlsu.lef``
     - abstract with the pins and every used layer blocked over the block
   * - ``vlsu.v``
     - the routed netlist with scan chains, without fill and tap cells
   * - ``vlsu.spef``
     - parasitics extracted from the routed wires with the kit's rules, one set for every corner
   * - ``vlsu.sdc``
     - the functional constraints as the flow read them on the final layout
   * - ``vlsu_ss.lib``, ``vlsu_tt.lib``, ``vlsu_ff.lib``
     - timing model for each corner

Each timing model is written in its own session with only its corner loaded, because with several corners loaded the
model takes the slow corner's clock-to-output delays. The constraints for the models leave out
``set_driving_cell``, so that no driver is counted into the arcs and your own drivers are timed instead. The models
cover the functional mode only. Timing through the macros rests on their typical-only view, so every arc that passes
a macro is an estimate. No view has been read into a chip-level flow yet.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 12 18

   * - Edge
     - Part
     - Ports
     - Pins
     - Layer
   * - north
     - west half
     - ``dc_rreq_*``, ``dc_rresp_*``
     - 315
     - M5
   * - north
     - east half
     - ``dc_wreq_*``
     - 333
     - M5
   * - south
     - west half
     - ``rf_wr0_*``, ``rf_wr1_*``
     - 304
     - M5
   * - south
     - centre
     - ``disp_*``
     - 109
     - M5
   * - south
     - east half
     - ``rf_rd0_*``, ``rf_rd1_*``
     - 272
     - M5
   * - west
     -
     - ``apb_*``, ``clk``, ``apb_clk``, ``rst_n``, ``apb_rst_n``, ``scan_*``
     - 126
     - M4

Cache data bits 64k to 64k+63 sit over beat buffer bank k, so the cache should place its data lanes in the same
order. The order along each edge is given in *Saltmarsh-VLSU specification*, section Pins.

The monitor keep-out of 15.012 x 15.120 um has its lower-left corner at (133.380, 38.070) um from the die origin. It
holds no cells and no wires below M5. Whether the abstract leaves it open for the core's monitor has not been checked.


Power
=====

The supply pins are the main straps of ``VDD`` and ``VSS``, 1.6 um wide at a pitch of 19.44 um on M8 and M9. Signals
inside the block use M2 to M7, so M8 and M9 carry only power. The static drop is computed with the chip grid feeding
the block at every crossing of an M9 strap with an M8 strap of the same net, 50 points for each net on the 19.44 um
grid. ``VDD`` is fed from (9.360, 9.360) um and ``VSS`` from (6.160, 6.160) um, both stepping by 19.44 um in x and
y. These points are listed in the ``[power]`` table of the sign-off configuration. Your grid must land on the block at
those points, or the drop figure does not apply. The drop is held to 3% of the supply on each rail within the block,
and the chip's own drop adds to it, so the chip budget must leave that share to the block. On the final layout the
drop is 1.46% on ``VDD`` and 1.72% on ``VSS`` at 33.7 mW (run full2), so a chip grid may take up to 1.2% of the
supply on its own side.


Clocks and resets
=================

``clk`` and ``apb_clk`` are asynchronous. You need not align their phases or keep a ratio, and every signal between
them is synchronized inside the block. Input and output budgets count from the mean clock arrival at the block's
registers.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Requirement
     - ``func``
     - ``shift``
   * - ``clk`` period
     - 1.25 ns
     - 10 ns
   * - ``apb_clk`` period
     - 10 ns
     - 10 ns
   * - input and output delay, cache
     - 500 ps
     -
   * - input and output delay, dispatch and register file
     - 560 ps
     -
   * - input and output delay, APB
     - 5 ns
     -
   * - input and output delay, scan
     -
     - half the period

Each reset is active low, asserts asynchronously and is released through a synchronizer inside the block. Each must
stay low for at least 40 ns (4 ``apb_clk`` periods, 32 ``clk`` cycles) with both clocks running. Either reset may be
applied alone, or both together. ``rst_n`` must also reset the L1 data cache, because the block relies on no response
to an old request arriving after a core reset. What each reset does at the ports is specified in
*Saltmarsh-VLSU interface*, section Resets.


Scan
====

The block has 16 scan chains on ``scan_in[k]`` and ``scan_out[k]``. Chains 0 to 14 run on ``clk`` and chain 15 on
``apb_clk``. At RTL freeze the ``clk`` chains hold at most 585 flops and chain 15 holds 122, against a limit of 600.
Each flop inverts the shifted data once, because the scan flop has only an inverted output.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - shift at 10 ns on both clocks. Every clock gate is open, and the reset ports drive the domain resets
       directly

The block is timed in these two modes only.


Duties of the neighbours
========================

The block checks none of the following, and each must hold at the chip level.

* Dispatch hands over an operation only when its source registers are ready or are written by an older load in the
  block, and never has two loads in flight with one destination register.
* The register file returns read data exactly two cycles after the read, with every earlier write, and takes each
  write in its cycle without a stall.
* The cache serves requests in the order it accepts them, answers each read exactly once with its id and not in the
  cycle of acceptance, and is reset with ``rst_n``.

The full rules are in *Saltmarsh-VLSU interface*, sections Duties of the neighbours (Dispatch, Register file and
Cache) and Timing.
