Layer RC, stage margins, hold buffers and a second clean sign-off run
=====================================================================

Run full2 built the block with ``make signoff`` from an empty build folder, on 12 threads, with the flow scripts of
commit 617b2ea and the RTL frozen at 92a6e39. It changed three things against run full1, each made from full1's own
databases and described below: the layer RC of every estimate, the setup margins of the repairs, and the order of
the scan chains. The stages took 2 minutes for synthesis, 1 for the floorplan, 12 for global placement, 3 for
placement, 9 for the clock tree and 9 for global routing; then 38 for detailed
routing, 42 for the ECO (whole block rerouted), 5 for fill and GDS, 6 for the views, 22 for the sign-off run and 32
for the own checks (beside a second sign-off run).

Correlation: the outlier path of full1, net by net
--------------------------------------------------

In full1 one of the 200 worst setup paths was 9.56% slower under the global-route estimate than extracted: from the
input ``dc_wreq_ready`` to the enable of ``u_st.u_sdb.u_bank3.u_rclk_gate.u_icg``. ``scripts/report_path_nets.tcl``
printed the path point by point on full1's final database, once with the extracted SPEF and three times with a fresh
global route and its estimate, each with another layer RC: the platform's, a fit on the detailed route's lengths
(the fit of full1's record) and a fit on the global route's lengths (this run's). Delays in ps, loads in fF, at SS:

==========================================  ==========  ==========  ==========  ==========
Point                                       platform    fit, DR     fit, GR     extracted
==========================================  ==========  ==========  ==========  ==========
``input3334`` (BUFx2), load                 9.83        10.08       9.90        9.34
``_64171_`` (OR3x1), cell delay             75.3        76.6        75.5        63.3
``_64171_``, load (net ``_31807_``)         9.75        9.94        9.76        7.52
``_66696_`` (AND3x1), cell delay            104.9       108.0       107.5       98.5
``_66696_``, load                           12.26       12.76       12.71       11.58
``place1547`` (BUFx5), cell delay           65.9        69.6        70.7        65.6
``place1547``, load (net ``net1546``)       29.86       30.80       29.31       26.00
wire of ``net1546`` to the gate's enable    41.1        34.5        27.8        27.0
arrival at the enable                       1250.4      1253.0      1244.5      1206.8
==========================================  ==========  ==========  ==========  ==========

Two things carry the error, and neither is a via or a clock net:

- ``net1546`` runs 73 um, 32 um of it on M2. Its wire delay is 41 ps under the platform's M2 resistance
  (0.0462 kohm/um) against 27 ps extracted. That is layer resistance, and a fit cures it.
- ``_31807_``, the output of an ``OR3x1``, runs 34 um, 20 um of it on M6 along the macro row, where it has few
  neighbours. Its extracted wire capacitance is 4.36 fF, 0.127 fF/um, a quarter under the mean of M6 nets. The weak
  ``OR3x1`` and ``AND3x1`` switch with 95 to 150 ps of slew, so each fF of estimate costs them about 5 ps. That is
  the spread of coupling about a layer's mean, which no per-layer figure can follow.

Layer RC, fitted at its cause
-----------------------------

The global route that the estimate multiplies is not the detailed route. On full1's final database the global route
(``scripts/rc_fit_lengths.tcl``, the same call as the correlation check's) holds 134,554 um on M2 against 70,088 um
routed, since it runs each pin's access on M2; on M3 to M6 it is within 4 to 17% of the routed length. A fit on the
detailed route's lengths therefore makes every M2 net too heavy in the estimate. ``make own-rc-fit`` now fits the
capacitance on each net's global-route length per layer, and the resistance on the detailed route's length per layer
with the via count as one more column, scaled on each layer by the ratio of the two lengths (a fit of the resistance
directly on the global-route lengths was computed by hand and gives M2 0.0202, M3 0.0330, M4 0.0176, M5 0.0167 and
M6 0.0104 kohm/um, with a residual of 5.6%; it is not used). The result is ``flow/vlsu/layer_rc.tcl``, generated from
full1's extraction; every stage and the own checks read it.

=====  ========================  ========================  ========================
Layer  platform (R, C)           fit on detailed route     fit on global route
=====  ========================  ========================  ========================
M2     0.0462 kohm/um, 0.1845    0.0326, 0.1902            0.0170, 0.1394 fF/um
M3     0.0363, 0.1540            0.0330, 0.1793            0.0339, 0.1923
M4     0.0203, 0.1894            0.0179, 0.2053            0.0215, 0.2073
M5     0.0193, 0.1716            0.0173, 0.1753            0.0186, 0.1691
M6     0.0119, 0.1761            0.0108, 0.1748            0.0115, 0.1710
M7     0.0125, 0.1470            not fitted                not fitted
=====  ========================  ========================  ========================

M7 carries 0.4% of the routed length, too little to fit, and keeps the platform's figures. The capacitance residual
over the 35,773 routed nets is 15.2% on the global-route lengths (11.5% on the detailed
route's, which the estimate does not use); over the nets that run mostly on one layer it is 33% on M2 (short nets
whose pin access dominates), 23% on M3 and 16 to 19% on M4 to M6. The resistance residual is 2.9%.

The correlation check on full1's final layout with each layer RC (the 200 worst paths are picked under each
estimate, so the sets differ), then on full2's routed database before the ECO and on its final layout:

==========================  ===========  ===================  ===========  ===========
Layer RC                    mean         standard deviation   worst        over 5%
==========================  ===========  ===================  ===========  ===========
platform                    +1.38%       not computed         +9.56%       1
fit on detailed route       +2.73%       1.12%                +5.82%       7
fit on global route         +0.82%       not computed         +8.96%       2
fit on GR, full2 routed     +0.83%       1.64%                +4.92%       0
fit on GR, full2 final      +0.41%       1.33%                +5.23%       3
==========================  ===========  ===================  ===========  ===========

Stage margins
-------------

The statistic is defined in the plan (section Estimates and stage margins): for each stage, the worst loss to
extraction over the endpoints that end within 50 ps of failing, rounded up to 5 ps. ``scripts/check_stage_margins.py``
computed it from full1's slack tables (73 such endpoints) and wrote ``flow/vlsu/margins.tcl``:

==============  ====================  ====================  ====================  ==========
Stage           worst loss, all       99th pct., all        worst, near-critical  margin
==============  ====================  ====================  ====================  ==========
placement       285.5 ps              222.6 ps              105.1 ps              110 ps
clock tree      95.8 ps               73.9 ps               79.9 ps               80 ps
global route    61.5 ps               38.5 ps               44.9 ps               45 ps
==============  ====================  ====================  ====================  ==========

full1 had used 0, 20 and 10 ps. In full2 the repair at placement reached +110.1 ps (from -97.6 ps after repair_design,
with 11 more cells), the setup repair after the tree reached +80.3 ps and the one at global route +47.6 ps. Each hold
repair that follows then spends setup slack on hold buffers, down to +25.9 ps after the tree and +14.4 ps at global
route, so not every endpoint keeps its margin.

The losses measured again on full2 (the own check on its stage databases, 8 endpoints under 50 ps after extraction):

==============  ====================  ====================  ====================  ====================
Stage           worst loss, all       99th pct., all        worst, near-critical  margin used
==============  ====================  ====================  ====================  ====================
placement       240.0 ps              176.5 ps              89.4 ps               110 ps
clock tree      95.9 ps               46.8 ps               48.2 ps               80 ps
global route    81.9 ps               33.7 ps               33.2 ps               45 ps
==============  ====================  ====================  ====================  ====================

Every near-critical loss is now under the margin used, and the check passes: none of the endpoints that meet the
80 ps post-tree margin fails setup after extraction. The statistic of full2 would give 90, 50 and 35 ps; the flow keeps
full1's figures until a run changes them by more than the run-to-run spread, which two runs do not yet show.

Hold buffers by class
---------------------

``scripts/count_hold_buffers.tcl`` classes each string of hold buffers (instances named ``hold*`` by repair_timing)
by its loads and driver: scan shift links (every load a scan input), macro inputs, input-port registers (driven
through buffers from an input port), and other functional paths.

========================  ============  ============  ========  ============  ============
Class                     full1 tree    full1 final   trial     full2 tree    full2 final
========================  ============  ============  ========  ============  ============
scan shift links          4,937         5,470         223       156           298
input-port registers      2,613         2,624         2,611     2,359         2,589
macro inputs              0             0             0         0             0
other functional paths    54            69            37        48            59
total                     7,604         8,163         2,871     2,563         2,946
========================  ============  ============  ========  ============  ============

The scan class was links between gated branches: full1 stitched by location alone, so a chain crossed from one of the
129 clock nets to another every few flops, and gated branches arrive up to 56 ps apart. Stitching by clock branch
(plan, section Scan and clock gating) leaves at most 127 such crossings on ``clk``, one where each of its 128
branches ends. The trial ran global placement, placement
and the tree of the new order on full1's floorplan, with full1's other settings, before this run.

The input-port class is what the port budgets ask. Each input has a minimum delay of 0 from the mean register
arrival, which sign-off's SDC takes on an early clock path, while the capturing register's clock is late. On full1's
final layout at FF, ``rf_rd0_data[17]`` into ``u_st.u_gather.g_set[0].g_pair[1].data[17]`` reads: input at 186.9 ps
(the mean register's clock with the 0.95 derate), capture clock at 224.4 ps (a gated branch three buffers below its
gate, with the 1.05 derate), 8 ps of hold uncertainty and 4.1 ps of hold time, so the data must take 49.6 ps where the
port buffer alone takes about 15. Four hold buffers (``BUFx2``, 11.5 to 21 ps each) make it up. The 644 data inputs with a hold path
end at 10 to 65 ps of hold slack at FF with their buffers in place (full1; 40 to 165 ps at SS), so FF sets the count. The platform
bars its delay cells (``HB*xp*``), so the flow builds the delay from buffers. The other class is the few functional
paths whose launch and capture sit in branches of different depth.

Sign-off
--------

The first whole sign-off run of full2 failed only on ``record``, since ``runs/signoff.csv`` still held full1's
figures (cell area 7,882.8 against 7,500.1 um2). A second whole run with ``--record`` wrote the new figures and
passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 40 of the die's 200 windows; --seed draws others
           note: 19964 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS vlsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ===============  ===============
Figure (sign-off)               full1            full2
==============================  ===============  ===============
Setup slack, SS                 +12.9 ps         +6.2 ps
Hold slack, FF                  +1.1 ps          +7.1 ps
Hold slack, SS / TT             not kept         +30.8 / +15.8 ps
IR drop VDD / VSS               1.46% / 1.72%    1.46% / 1.72%
Power, workload at TT           34.0 mW          33.7 mW
Cells (final)                   53,677           48,472
Cell area                       7,882.8 um2      7,500.1 um2
Wire length                     429,462 um       437,599 um
==============================  ===============  ===============

The worst setup path at SS runs from the input ``disp_op[51]`` to ``disp_sb_empty``; the worst hold path at FF is a
scan link inside ``u_st.u_gather.g_set[0].g_pair[0]``. Hold passes at SS, TT and FF in both modes; the least margin
is the 7.1 ps at FF. The ECO repaired hold with a 10 ps margin and then rerouted the whole block, which took 3 ps of
it back (the flow's own extraction reads +2.9 ps after the reroute).

Own checks
----------

``make own-checks`` on this run's stage databases, with the layout extracted by OpenRCX:

.. code-block:: text

   check_vt_mix: PASS SLVT 3993 of 48472 cells, 8.2% against 25%
   check_clock_slew: PASS SS func: 12332 clock pins, worst 70.8 ps, 0 over 80 ps
   check_clock_slew: PASS TT func: 12332 clock pins, worst 59.4 ps, 0 over 80 ps
   check_clock_slew: PASS FF func: 12332 clock pins, worst 59.0 ps, 0 over 80 ps
   check_clock_skew: SS func clk: 2015 port registers, worst -20.0 ps from the mean (limit 30)
   check_clock_skew: FF func clk: 16 macro clock pins, lead 60.1 ps on the earliest flop (target 45 at FF)
   check_scan_shift: PASS 16 chains shift their pattern, 8890 flops
   check_correlation: FAIL 200 paths, estimate against extraction mean +0.41%, standard deviation 1.33%, worst +5.23%, 3 over 5%
   check_stage_margins: PASS 0 endpoints meet the 80 ps post-clock-tree margin from the flow's block(clock_setup_margin) and fail after extraction

The shift mode gives the same slew figures, and the skew and port-register checks pass at every corner and mode.
``make check-floorplan`` (floorplan and scan chains on the placed database) and ``scripts/xcheck.sh`` (four-state
after reset, 218 cycles) pass on the same checkout.

The correlation misses on three paths, from ``u_ld.u_result.drain`` to the enables of the read clock gates of load
banks 1, 2 and 3 (+5.2%, +5.2% and +5.1%; bank 3: 903.1 ps estimated, 859.2 ps extracted). Read net by net, the
bank 3 path has 20 cells, and the estimate makes every one of them 1 to 8 ps slower (45 ps in all), while its wires
are within 2.4 ps either way: the loads of its short nets are slightly heavy in the estimate. On the routed database
before the ECO all 200 paths were within 5% (worst +4.92%); the ECO then rerouted every net. The miss stands
in ``signoff/pending``, and the block is therefore not signed off by the specification's definition, which needs the
own checks of the same run to pass.

DRC windows
-----------

The sign-off DRC of this die reads 40 of its 200 windows of about 9.5 um, drawn by a seed, and its report names the
seed, not the windows. Each window it read is left as ``drc/windowN.gds`` in the run's folder, and
``scripts/drc_windows.py`` places each clip on the 20 by 10 grid of windows by the centre of the shapes that stay
inside it. Its first version placed clips by cell layers alone and put a window that is mostly macro onto its
neighbour; its guard (two clips on one window) stopped it on seed 9, and the placement was changed. The whole run's
sample and twelve more runs of the DRC check alone on the final layout (``--only drc --seed 2`` to ``--seed 13``,
each on its own ``--out``, 3 threads each) all pass, with no marker outside the rules that stock blocks break too
(19,374 to 22,024 such markers, not judged):

.. code-block:: text

   drc_windows: build/signoff/vlsu: 40 windows, 40 not read before, 40 of 200 read so far
   drc_windows: build/signoff/drc_seed2: 40 windows, 32 not read before, 72 of 200 read so far
   drc_windows: build/signoff/drc_seed3: 40 windows, 26 not read before, 98 of 200 read so far
   drc_windows: build/signoff/drc_seed4: 40 windows, 15 not read before, 113 of 200 read so far
   drc_windows: build/signoff/drc_seed5: 40 windows, 13 not read before, 126 of 200 read so far
   drc_windows: build/signoff/drc_seed6: 40 windows, 10 not read before, 136 of 200 read so far
   drc_windows: build/signoff/drc_seed7: 40 windows, 8 not read before, 144 of 200 read so far
   drc_windows: build/signoff/drc_seed8: 40 windows, 3 not read before, 147 of 200 read so far
   drc_windows: build/signoff/drc_seed9: 40 windows, 5 not read before, 152 of 200 read so far
   drc_windows: build/signoff/drc_seed10: 40 windows, 6 not read before, 158 of 200 read so far
   drc_windows: build/signoff/drc_seed11: 40 windows, 5 not read before, 163 of 200 read so far
   drc_windows: build/signoff/drc_seed12: 40 windows, 1 not read before, 164 of 200 read so far
   drc_windows: build/signoff/drc_seed13: 40 windows, 0 not read before, 164 of 200 read so far
   drc_windows: 164 of 200 windows read, 36 unread

The 36 unread windows (column, row from the south-west corner) lie mostly on the west and east edges and along the
macro row: row 0: 19; row 2: 13, 19; rows 4 and 5: 0, 14, 18, 19; row 6: 0, 1, 19; row 7: 4, 9, 10, 15, 19;
row 8: 0, 2, 4, 9, 10, 12, 15, 18, 19; row 9: 0, 1, 2, 9, 12, 15, 17, 19. The last seeds added almost nothing, so
the draw is not uniform over the grid; the tool's documentation does not say how it draws, and more seeds were not
run. Those windows have not been checked by the deck.
