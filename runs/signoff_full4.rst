Run full4: the keep-out's routing obstruction off the track traps
===================================================================

Run full4 is ``make signoff`` from an empty build folder, with the RTL of commit 92a6e39 and the flow of commit
49d78a2, on 12 threads (full3 ran on 10). Stage times: synthesis 1, floorplan 1, global placement 11, placement 3, clock tree
8, global route 6, detailed route 35, ECO 43, final 3, views 14, sign-off 44 and own checks 35 minutes. The
sign-off run shared the machine with runs of the DRC check alone on other seeds.

The run ends SIGNOFF PASS in both modes at SS, TT and FF. Of the own checks of the same run every one passes except
the correlation, which misses on 3 of its 200 paths (worst +5.29%). The block is therefore not signed off in the
specification's sense, which needs both on one run.

The keep-out
------------

Run full3 ended on one router marker: net ``_30165_`` climbed on the M3 track 27 nm west of the monitor keep-out,
and a via onto that track put its M2 pad 13 nm from the keep-out's M1 to M4 obstruction (18 nm is the rule). A wire
on that track keeps its spacing (27 - 9 = 18 nm), so the router uses the track, but each via on it breaks the M2
rule, and 64 iterations did not move it. The same trap holds for M4 pads on V3 vias, which reach 20 nm past the
track and need 24 nm.

Widening the obstruction by one M3 pitch, as full3's record proposed, would only have moved the trap one track out,
since the track then lies 27 nm from the new edge as well. The floorplan now grows the obstruction until the first
usable track outside keeps every blocked neighbour's pad clear with 4 nm to spare (``flow_obstruction_box`` in
``flow/lib/open.tcl``), and takes the middle of the first range of growths that does:

==========  ======================================  ==========================  ==========
Edge        first usable track, full3               first usable track, full4   growth
==========  ======================================  ==========================  ==========
west        27 nm (M2 pad 13 nm off)                53 nm (M2 pad 39, M4 33)    10 nm
east        45 nm (M4 pad 25 nm off, 1 to spare)    53 nm (M2 pad 39, M4 33)    28 nm
south       45 nm (M2 track)                        unchanged                   0
north       45 nm (M2 track)                        unchanged                   0
==========  ======================================  ==========================  ==========

The placement keep-out stays at 15.012 x 15.120 um from (133.380, 38.070) um. The abstract's M1 to M4 obstruction is
now 133.370 to 148.420 um in x. Pads on M4 of V4 vias, which sit on the unblocked M5 tracks, are left to the router.

Flow
----

==============================  ==========  ==========  ==========  ==========  ==========
Stage (flow's own timing)       full3 WNS   full4 WNS   full4 hold  cells       overflow
==============================  ==========  ==========  ==========  ==========  ==========
placement                       +110.1 ps   +110.1 ps   +11.2 ps    43,941
clock tree, after repairs       +29.3 ps    +29.3 ps    +10.0 ps    48,104
global route, after repairs     +53.0 ps    +46.5 ps    +10.0 ps    48,182      0
detailed route, extracted       +37.6 ps    +31.1 ps    -6.2 ps     48,182
ECO                             +39.7 ps    +40.6 ps    +4.6 ps     48,283
==============================  ==========  ==========  ==========  ==========  ==========

Hold is the fast corner's, setup the slow corner's. Placement and the clock tree equal full3's. From global route on,
the figures differ, because the obstruction changed and the router ran on 12 threads. The detailed route ended with
no marker, and so did the ECO's whole reroute (5 iterations). The final stage found no violation to route again.

Hold buffers by class (``scripts/count_hold_buffers.tcl``):

========================  ============  ============  ============  ============
Class                     full3 tree    full3 final   full4 tree    full4 final
========================  ============  ============  ============  ============
scan shift links          175           305           175           311
input-port registers      2,367         2,388         2,367         2,386
macro inputs              0             0             0             0
other functional paths    43            50            43            50
total                     2,585         2,743         2,585         2,747
========================  ============  ============  ============  ============

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 40 of the die's 200 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vlsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

==============================  ===============  ===============
Figure (sign-off)               full3            full4
==============================  ===============  ===============
Setup slack, SS                 +39.7 ps         +40.6 ps
Hold slack, FF / TT / SS        +5.8 / +7.6 /    +4.6 / +12.6 /
                                +8.6 ps          +12.3 ps
IR drop, worst rail             1.72%            1.72%
Power, workload at TT           33.7 mW          33.7 mW
Cells (final)                   48,276           48,283
Cell area                       7,487.0 um2      7,487.6 um2
Wire length                     435,725 um       435,826 um
Router markers                  1                0
==============================  ===============  ===============

The least hold slack, +4.6 ps at FF, is on the scan link from ``dc_wreq_data[16]`` to the scan input of
``dc_wreq_addr[5]``. It is 1.2 ps less than full3's and lies inside the 4 to 6 ps that hold can lose in flat timing
at the chip, which the integration notes (section Hold inside the block) ask the chip to time flat.

Views
-----

.. code-block:: text

   check_views_timing: PASS ss: 1425 ports, 5698 figures, worst difference 1.22 ps, 0 over 2.0 ps, 0 on one side only
   check_views_timing: PASS tt: 1425 ports, 5698 figures, worst difference 1.18 ps, 0 over 2.0 ps, 0 on one side only
   check_views_timing: PASS ff: 1425 ports, 5698 figures, worst difference 1.14 ps, 0 over 2.0 ps, 0 on one side only
   check_lef: PASS pins: 1459 signal pins, 0 misplaced
   check_lef: PASS keepout_blocked: obstructions over it on M1 M2 M3 M4, open on none

The integration notes' port-timing and insertion tables were printed from this run's database, parasitics and
sign-off report by ``scripts/integration_tables.sh`` (6 minutes on 3 threads).

Own checks
----------

``make own-checks`` on this run's stage databases, with the layout extracted by OpenRCX:

.. code-block:: text

   check_vt_mix: PASS SLVT 3991 of 48283 cells, 8.3% against 25%
   check_clock_slew: PASS SS func: 12354 clock pins, worst 70.6 ps, 0 over 80 ps
   check_clock_slew: PASS TT func: 12354 clock pins, worst 62.3 ps, 0 over 80 ps
   check_clock_slew: PASS FF func: 12354 clock pins, worst 60.3 ps, 0 over 80 ps
   check_clock_skew: SS func clk: 2015 port registers, worst -19.9 ps from the mean (limit 30)
   check_clock_skew: FF func clk: 16 macro clock pins, lead 58.0 ps on the earliest flop (target 45 at FF)
   check_scan_shift: PASS 16 chains shift their pattern, 8890 flops
   check_correlation:   over: +5.3% at u_ld.u_ldb.u_bank2.u_rclk_gate.u_icg/ENA, 877.6 ps estimated, 833.5 ps extracted
   check_correlation:   over: +5.3% at u_ld.u_ldb.u_bank1.u_rclk_gate.u_icg/ENA, 863.2 ps estimated, 819.9 ps extracted
   check_correlation:   over: +5.1% at u_ld.u_ldb.u_bank3.u_rclk_gate.u_icg/ENA, 883.2 ps estimated, 840.1 ps extracted
   check_correlation: FAIL 200 paths, estimate against extraction mean -0.08%, standard deviation 1.47%, worst +5.29%, 3 over 5%
   check_stage_margins: PASS 0 endpoints meet the 80 ps post-clock-tree margin from the flow's block(clock_setup_margin) and fail after extraction

The shift mode gives the same slew figures, and the skew and port-register checks pass at every corner and mode.

Correlation
~~~~~~~~~~~

The layer RC is full3's (the pin fit), so full4 is no new attempt but a second reading of the third. Its three paths
over are the enables of the load beat buffers' read clock gates, the same endpoints that were over on full3, each
pessimistic by about 43 ps of about 860. The mean moved from -0.14% to -0.08% and the spread narrowed from 1.74% to
1.47%, yet the tail stays just over the limit. The miss stands in ``signoff/pending``, with full2's +5.23% as the
best figure and the cause that full3's record gives (the estimate's per-pin M2 wire and the resistive shielding of
24-fanout nets, which no per-layer figure can hold).

========================  =========  ===================  =========  =========
Run, layer RC             mean       standard deviation   worst      over 5%
========================  =========  ===================  =========  =========
full1, platform           +1.38%     not computed         +9.56%     1
full2, fit on GR          +0.41%     1.33%                +5.23%     3
full3, pin fit            -0.14%     1.74%                +5.50%     4
full4, pin fit            -0.08%     1.47%                +5.29%     3
========================  =========  ===================  =========  =========

Stage margins
~~~~~~~~~~~~~

The losses between each stage and extraction, measured again (14 endpoints under 50 ps after extraction):

==============  ====================  ====================  ====================  ====================
Stage           worst loss, all       99th pct., all        worst, near-critical  margin used
==============  ====================  ====================  ====================  ====================
placement       247.6 ps              175.2 ps              89.6 ps               110 ps
clock tree      94.0 ps               48.8 ps               49.5 ps               80 ps
global route    97.5 ps               45.2 ps               40.9 ps               45 ps
==============  ====================  ====================  ====================  ====================

Every near-critical loss lies under the margin used at its stage, which full3's global-route loss (62.0 ps) did not.
The statistic of full4 would set 90, 50 and 45 ps. The margins in ``flow/vlsu/margins.tcl`` stay full1's.

DRC windows
-----------

The sign-off DRC reads a sample of 40 of the die's 200 windows, drawn by a seed. Beside the whole run's sample,
23 runs of the DRC check alone on full4's final layout (``--only drc --seed 2`` to ``--seed 24``, each on its own
``--out`` and 2 threads, 21 to 32 minutes each) all pass, with no marker outside the rules that stock blocks break
too (19,367 to 21,933 such markers a run, not judged). ``scripts/drc_windows.py`` places each clip on the 20 by 10
grid of windows:

.. code-block:: text

   drc_windows: build/signoff/vlsu: 40 windows, 40 not read before, 40 of 200 read so far
   drc_windows: build/drc/seed13: 40 windows, 0 not read before, 164 of 200 read so far
   drc_windows: build/drc/seed20: 40 windows, 0 not read before, 172 of 200 read so far
   drc_windows: build/drc/seed24: 40 windows, 3 not read before, 177 of 200 read so far
   drc_windows: 177 of 200 windows read, 23 unread

Seeds 2 to 13 reached 164 windows, as on full2, with nearly the same new count from each seed, so the draw seems to
follow the seed more than the layout. Seeds 14 to 24 added 13. The 23 unread windows
(column, row from the south-west corner) lie along the east edge, the macro row and the keep-out: row 0: 19; row 4:
14, 18, 19; row 5: 19; row 6: 0, 19; row 7: 9, 10, 19; row 8: 0, 2, 4, 9, 10, 12, 15, 18, 19; row 9: 0, 9, 15, 19.
Those windows have not been checked by the deck.
