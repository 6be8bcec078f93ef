================================
Saltmarsh-VLSU integration notes
================================

The block ``vlsu`` is delivered as one flat, routed hard block of 190.566 x 95.310 um in ASAP7, with its signal pins
on M4 and M5 at the die edge and its supply pins on M8 and M9. It runs at 800 MHz on ``clk`` at the slow corner and at
100 MHz on ``apb_clk``. What is seen at the ports and registers is specified in *Saltmarsh-VLSU interface*, and the
design in *Saltmarsh-VLSU specification*.

The views come from run eco2a (release 1.4): release 1.2 and ECO 1 as run full9 built them from an empty folder, with
ECO 2 made on ECO 1's routed database. ECO 1 adds bit 3 (``STORE``) to ``ERR_INFO``, and ECO 2 sets ``ERR_OVERRUN``
for an error lost in the crossing without waiting for a later error (*Saltmarsh-VLSU interface*, section Registers).
Neither changes the ports. Run eco2a passes the sign-off command in both modes at SS, TT and FF, and every own check
of the project, so the block is signed off. Each figure below is run eco2a's, on ECO 2's layout, unless it names
another run. Figures that rest on the typical-only model of the ``fakeregfile_64x64`` macros are marked as
estimates.


Hand-off views
==============

You build the views with ``make views``, which writes them to ``build/vlsu/views/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``vlsu.gds``
     - the final layout with its filler cells. The eight macros are empty cells, because the kit ships no layout for
       them. No metal fill is inserted
   * - ``vlsu.lef``
     - abstract with the pins. Every layer that the block uses is obstructed over the die, except over the monitor
       keep-out (section Keep-out)
   * - ``vlsu.v``
     - the routed netlist with scan chains, without filler and tap cells
   * - ``vlsu_ss.spef``, ``vlsu_tt.spef``, ``vlsu_ff.spef``
     - parasitics of the routed wires, one file for each corner. The kit's extraction rules hold one model, so the
       three files carry the same extraction, as in sign-off
   * - ``vlsu_func.sdc``, ``vlsu_shift.sdc``
     - the constraints of each mode as the flow read them on the final layout, with every number written out, so
       that they need none of the project's scripts
   * - ``vlsu_ss.lib``, ``vlsu_tt.lib``, ``vlsu_ff.lib``
     - timing model for each corner, functional mode

Each timing model is written in its own session with only its corner loaded, because with several corners loaded the
model takes the slow corner's clock-to-output delays. The constraints for the models leave out ``set_driving_cell``,
so that no driver is counted into the arcs and your own drivers are timed instead. Timing through the macros rests on
their typical-only view, so every arc that passes a macro is an estimate.

``make views`` also times the ports of each model against flat timing of the routed netlist with its parasitics and
fails where the two differ by more than 2 ps, and it reads the LEF back against the pin plan and, over the keep-out,
against the wires of the DEF. On run eco2a the largest difference over the 5,698 port figures of each corner is
1.55 ps at SS, 1.45 ps at TT and 1.44 ps at FF, and every one of the 1,459 signal pins lies on its planned edge and
layer. The comparison runs without derates and without driving cells.

Each model holds a second clock-to-output arc with the earliest delays, which OpenSTA reads for hold. The two arcs
differ only in their tables, so the second carries ``sdf_cond : "earliest"`` to keep OpenSTA from merging them.
Another Liberty reader may merge them, and then hold at the chip is timed on the latest clock-to-output, which is
optimistic. The combinational arcs from ``rst_n`` to ``disp_ready`` and from ``apb_rst_n`` to ``apb_pready`` carry
only their latest delay. In the SDC of each mode every port budget is written against a register clock pin inside
the block (``-reference_pin``). No view has been read into a chip-level flow.


Pins
====

Pins are counted in the abstract of run eco2a. The order along each edge is given in *Saltmarsh-VLSU specification*,
section Pins.

.. list-table::
   :header-rows: 1
   :widths: 12 14 40 10 10 14

   * - Edge
     - Part
     - Ports
     - Pins
     - Layer
     - Span (um)
   * - north
     - west half
     - ``dc_rreq_*``, ``dc_rresp_*``
     - 315
     - M5
     - 2.4 to 95.2
   * - north
     - east half
     - ``dc_wreq_*``
     - 333
     - M5
     - 95.4 to 188.2
   * - south
     - west half
     - ``rf_wr0_*``, ``rf_wr1_*``
     - 304
     - M5
     - 2.3 to 75.2
   * - south
     - centre
     - ``disp_*``
     - 109
     - M5
     - 77.4 to 113.1
   * - south
     - east half
     - ``rf_rd0_*``, ``rf_rd1_*``
     - 272
     - M5
     - 115.4 to 188.3
   * - west
     -
     - ``scan_*``, then ``apb_*`` with ``clk``, ``rst_n``, ``apb_clk`` and ``apb_rst_n``
     - 126
     - M4
     - 2.5 to 92.8

Cache data bits 64k to 64k+63 sit over beat buffer bank k, so the cache should place its data lanes in the same order.
``clk`` is at y = 52.32 um on the west edge. The abstract marks every signal pin as ``USE SIGNAL``, the clocks
included.


Keep-out
========

The monitor keep-out of 15.012 x 15.120 um has its lower-left corner at (133.380, 38.070) um from the die origin. It
holds no cells and no wires below M5, and block signals may cross it on M5 to M7. The block's own M1 to M4 wires keep
off a slightly wider box, from x = 133.370 to 148.420 um, so that no via of the block sits next to its west or east
edge at less than the spacing rule.

The abstract shows the keep-out as the layout has it. Over the keep-out, no layer below M5 is obstructed (the implant
layers, M1 to M4 and the cuts up to V4), so your router sees the monitor's own layers free. From M5 up, the abstract
obstructs over the keep-out only the block's own wires, vias and supply straps, as drawn and merged for each layer,
and the cuts of the block's vias on V5 and above, so your router sees which tracks above the monitor are free and
keeps its spacing to the block's vias. The block's supply grid crosses the keep-out on M5 to M9. Outside the keep-out,
every metal and implant layer that the block uses is obstructed over the whole die, so the monitor's wires can leave
the keep-out only on free tracks from M5 up. The block does not plan that route.

The abstract's outline stays one rectangle, because the kit's technology LEF defines no overlap layer, so a placer
that checks overlaps still reports the monitor as overlapping the block. Place the monitor as a fixed instance at the
coordinates above.


Power
=====

The supply pins are the main straps of ``VDD`` and ``VSS``, 1.6 um wide at a pitch of 19.44 um, horizontal on M8 and
vertical on M9. Signals inside the block use M2 to M7, so M8 and M9 carry only power. The static drop is computed with
your grid feeding the block at every crossing of an M9 strap with an M8 strap of the same net, 50 points for each net.
``VDD`` is fed from (9.360, 9.360) um and ``VSS`` from (6.160, 6.160) um, both stepping by 19.44 um in x and y. The
points are listed in the ``[power]`` table of the sign-off configuration. Your grid must land on the block at those
points, or the drop figure does not apply.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (run eco2a, TT, 0.70 V)
     - ``VDD``
     - ``VSS``
   * - static drop inside the block
     - 1.44% (10.0 mV)
     - 1.69% (11.8 mV)
   * - left for your grid within the specification's 3%
     - 1.56% (11.0 mV)
     - 1.31% (9.2 mV)

The drop rests on 33.2 mW of workload power, 19.2 mW of it in the macros (their Liberty power plus 1.2 mW each), so
both figures are estimates. The drops of your grid and of the block add, so the specification's 3% per rail is shared
between them as the table shows.


Clocks
======

``clk`` and ``apb_clk`` are asynchronous. You need not align their phases or keep a ratio, and every signal between
them is synchronized inside the block. Input and output budgets count from the mean clock arrival at the block's
registers, as sign-off measures it, so you balance your tree to that arrival. The neighbours' registers on each
interface must see their clock when the block's registers do, which is your delay to the ``clk`` pin plus the mean
below.

The table was printed by ``scripts/integration_tables.sh`` on run eco2a (the last two rows by
``scripts/check_clock_skew.sh``). The shift mode gives the same means.

.. list-table:: Insertion delay from the clock pin, ps (run eco2a, functional mode)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk``, mean that the budgets count from (sign-off)
     - 305.6
     - 231.5
     - 190.6
   * - ``clk``, all 8,772 flops, least, mean and most (own check)
     - 312 / 332 / 355
     - 233 / 251 / 271
     - 190 / 206 / 226
   * - ``apb_clk``, mean that the budgets count from (sign-off)
     - 107.9
     - 79.7
     - 64.1
   * - ``apb_clk``, all 125 flops, least, mean and most (own check)
     - 114 / 117 / 121
     - 84 / 86 / 90
     - 67 / 69 / 72
   * - ``clk`` port registers, worst from the mean (own check, limit 30)
     - -20.5
     - -16.6
     - +16.9
   * - macro clock lead on the earliest ``clk`` flop (own check, estimate)
     - 105.8
     - 77.5
     - 63.1

The own check reads the late arrival with the 5% derate at every flop, so its figures run higher than sign-off's mean.
The macro clock pins are fed from an earlier branch so that they lead the register leaves by at least 45 ps at FF, a
target derived from the macros' 50 ps input hold (*Saltmarsh-VLSU specification*, section Clock tree). The lead rests
on the macros' typical-only view. It is internal to the block and asks nothing of your tree.


Port timing
===========

Each input must be valid at its pin no later than its input delay after the mean clock arrival and must not change
before that arrival (minimum input delay 0). Each output is valid by the period less its output delay and holds until
that arrival. The table gives the worst slack of each interface in the functional mode, setup at SS and hold at FF,
as ``scripts/integration_tables.sh`` timed the routed netlist of run eco2a with its parasitics, one corner at a time.
The scan ports are left out. None of these worst paths starts or ends at a macro.

.. list-table:: Worst slack against the budgets, ps (run eco2a)
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Interface
     - Budget
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - cache read request
     - 500
     - +117.4
     - +18.7
     - +455.7
     - +56.4
   * - cache read response
     - 500
     - +305.1
     - +11.0
     -
     -
   * - cache write
     - 500
     - +159.9
     - +17.0
     - +525.9
     - +34.2
   * - dispatch
     - 560
     - +66.9
     - +11.3
     - +475.2
     - +66.6
   * - completion
     - 560
     -
     -
     - +400.0
     - +69.9
   * - register-file write
     - 560
     -
     -
     - +113.3
     - +37.4
   * - register-file read
     - 560
     - +384.9
     - +11.0
     - +442.2
     - +49.9
   * - APB
     - 5,000
     - +4,311.8
     - +14.2
     - +4,793.8
     - +43.0

The block's worst setup path at SS is internal, from ``u_ctrl.head[3]`` to ``st_issue_op[74]`` at +63.6 ps. The worst
port path is the dispatch input ``disp_op[56]`` to the ``disp_sb_empty`` register at +66.9 ps, so dispatch must keep to
its 560 ps budget with little to spare. ``dc_wreq_ready`` also drives the read enables of the store buffer macros, at
+217.6 ps of setup at SS and +77.3 ps of hold at FF, and these two figures are estimates. The resets have no budget.
Paths from ``rst_n`` are held within one ``clk`` period, and ``apb_rst_n`` is timed as an APB input at the clock edge.


Hold inside the block
=====================

Hold inside a block can read 4 to 6 ps worse in flat timing at the top than in the block alone, a range that has not
been measured on this block. The flow keeps 6 ps of hold at FF on the final layout for that loss: its routed ECO
repairs hold to 12 ps and reports the worst hold by endpoint class, and the final stage repairs hold to 12 ps once more
on the ECO's extraction before fill. The block's least hold slack is +11.0 ps at FF, from the input
``rf_rd0_data[24]`` to ``u_st.u_gather.g_set[1].g_pair[0].data[24]``, and +17.3 ps at TT and +23.9 ps at SS, from
``scan_in[13]`` to ``u_ld.u_request.slot[1]``, the same in both modes. Time hold at FF flat with the netlist and
``vlsu_ff.spef``, not with the model alone. Flat timing of the block inside a chip has not been run.


Resets
======

Each reset is active low, asserts asynchronously and is released through a synchronizer inside the block. Each must
stay low for at least 40 ns (4 ``apb_clk`` periods, 32 ``clk`` cycles) with both clocks running. Either reset may be
applied alone, or both together. ``rst_n`` must also reset the L1 data cache, because the block relies on no response
to an old request arriving after a core reset. ``disp_ready`` and ``apb_pready`` fall with the assertion of their own
reset itself. What each reset does at the ports is specified in *Saltmarsh-VLSU interface*, section Resets.


Scan
====

The block has 16 scan chains on ``scan_in[k]`` and ``scan_out[k]``. Chains 0 to 14 run on ``clk`` and chain 15 on
``apb_clk``. In run eco2a, after both ECOs, chain 12 holds 587 flops, chains 0 to 11 and 13 hold 585, chain 14 holds 578
and chain 15 holds 123, against a limit of 600, and the project's shift simulation on the routed netlist shifts a
pattern through all 16. Each flop inverts the shifted data once, because the scan flop has only an inverted output.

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
     - shift at 10 ns on both clocks. Every clock gate is open, and the reset ports drive the domain resets directly

The block is timed in these two modes only. Capture with ``scan_mode`` high and ``scan_en`` low has not been timed.


Duties of the neighbours
========================

The block checks none of the following, and each must hold at the chip level.

* Dispatch hands over an operation only when its source registers are ready or are written by an older load in the
  block, and never has two loads in flight with one destination register.
* The register file returns read data exactly two cycles after the read, with every earlier write, and takes each
  write in its cycle without a stall.
* The cache serves requests in the order it accepts them, answers each read exactly once with its id and not in the
  cycle of acceptance, and is reset with ``rst_n``.
* Every interface meets its input budget and holds its inputs until the mean clock arrival, and captures the block's
  outputs within its output budget with no hold requirement after that arrival.
* Both clocks run during each reset, and each reset is held for its minimum length.
* Your grid lands on the feed points and keeps its own drop within the share left above.

The full rules are in *Saltmarsh-VLSU interface*, sections Duties of the neighbours (Dispatch, Register file and
Cache) and Timing.
