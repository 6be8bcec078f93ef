Run full5: a drive plan at the cause of the correlation miss, and a hold margin for flat timing
===============================================================================================

Run full5 is ``make signoff SIGNOFF_ARGS=--record THREADS=12`` from an empty build folder, with the RTL of commit
92a6e39 and the flow of commit acf18e0. Beside it ran trials of the clock tree, global route and ECO stages on
full4's databases (3 threads, in its first hour), a CI run on 3 threads during its detailed route, and the release
run and runs of the DRC check alone during its own checks. Stage times: synthesis and floorplan 2, global placement 10, placement 3, clock tree 8, global route
4, detailed route 31, ECO 33, final 4, views 15, sign-off 28 and own checks 40 minutes, 3 hours in all.

The run ends SIGNOFF PASS in both modes at SS, TT and FF (29 passed, 5 not applicable), with setup +69.3 ps at SS and
hold +8.9 ps at FF. Two own checks fail: the correlation, on 1 of its 200 paths (+5.71%), and the stage margins,
which found no endpoint under 50 ps after extraction to rest the margins on. The block is therefore not signed off in
the specification's sense, which needs the sign-off command and every own check to pass on one run.

Correlation at its cause
------------------------

The three attempts before this run each changed the layer RC: the platform's figures (full1), a fit on global-route
lengths (full2) and the same fit with a per-pin term folded into M2 (full3, read again on full4). This run makes a
fourth attempt of another kind, chosen from a reading of full4's paths net by net.

Reading of full4
~~~~~~~~~~~~~~~~

``scripts/correlation_nets.tcl`` times the 200 paths of full4's correlation table under the global-route estimate
and under the extraction, and writes one row for each driver on each path: the delay from the driving cell's input
(or the launching clock pin) to the next cell's input, so that the driver's delay, which follows its load, counts
with its net. ``scripts/correlation_classes.py`` pairs the rows by path and driver pin and sorts them by load count,
drive strength, routed length (from the final DEF) and wire capacitance for each unit of drive (``make
own-correlation-classes`` runs both on the last own-checks run). Of 3,913 stages, 3,350 pair up; the other 563 lie
where the estimate's worst path from a start point to an endpoint takes another branch than the extraction's. The
least and most error of a class include stages where the two paths switch from a rising to a falling transition,
so they are bounds, not a spread.

.. code-block:: text

   ========  ======  ===========  ============  ========  =====  ===============  =====================
   loads     stages  estimate ps  extracted ps  error ps  error  least / most ps  wire fF, est. / extr.
   ========  ======  ===========  ============  ========  =====  ===============  =====================
   1         1,249   43.4         43.0          +0.37     +0.9%  -20.2 / +16.2    1.27 / 1.15
   2 to 4    954     46.0         45.4          +0.64     +1.4%  -16.1 / +19.7    2.36 / 2.23
   5 to 8    251     71.1         72.3          -1.14     -1.6%  -4.4 / +5.7      3.73 / 3.88
   9 to 16   466     61.5         62.0          -0.45     -0.7%  -19.8 / +4.0     7.72 / 7.50
   17 to 24  430     76.6         78.7          -2.08     -2.6%  -14.4 / +8.4     13.56 / 14.02
   ========  ======  ===========  ============  ========  =====  ===============  =====================

   ============  ======  ===========  ============  ========  ======  ===============  =====================
   driver        stages  estimate ps  extracted ps  error ps  error   least / most ps  wire fF, est. / extr.
   ============  ======  ===========  ============  ========  ======  ===============  =====================
   x1 and under  1,607   49.7         49.3          +0.42     +0.8%   -19.8 / +19.7    1.92 / 1.80
   x2            1,161   57.5         58.5          -0.99     -1.7%   -20.2 / +16.2    4.52 / 4.69
   x3 to x4      206     58.4         59.8          -1.36     -2.3%   -14.4 / +4.1     8.35 / 8.58
   x5 and over   373     50.4         49.2          +1.18     +2.4%   -5.6 / +4.0      11.10 / 10.58
   port          3       4.4          3.1           +1.28     +41.1%  +1.3 / +1.3      1.07 / 0.60
   ============  ======  ===========  ============  ========  ======  ===============  =====================

   ==============  ======  ===========  ============  ========  =====  ===============  =====================
   length          stages  estimate ps  extracted ps  error ps  error  least / most ps  wire fF, est. / extr.
   ==============  ======  ===========  ============  ========  =====  ===============  =====================
   under 5 um      1,255   38.6         38.3          +0.31     +0.8%  -20.2 / +19.7    0.34 / 0.27
   5 to 10 um      358     49.1         50.1          -0.95     -1.9%  -5.6 / +5.7      1.26 / 1.42
   10 to 20 um     531     57.0         55.7          +1.27     +2.3%  -19.8 / +13.5    2.81 / 2.53
   20 to 50 um     742     60.9         61.6          -0.71     -1.1%  -8.0 / +8.5      6.25 / 6.15
   50 um and over  464     77.7         78.8          -1.12     -1.4%  -14.4 / +8.4     15.50 / 15.75
   ==============  ======  ===========  ============  ========  =====  ===============  =====================

   ====================  ======  ===========  ============  ========  ======  ===============  =====================
   wire a unit of drive  stages  estimate ps  extracted ps  error ps  error   least / most ps  wire fF, est. / extr.
   ====================  ======  ===========  ============  ========  ======  ===============  =====================
   under 1.5 fF          1,709   41.3         41.4          -0.10     -0.2%   -20.2 / +19.7    0.83 / 0.85
   1.5 to 3 fF           759     52.3         52.4          -0.12     -0.2%   -19.8 / +12.8    5.37 / 5.16
   3 to 6 fF             645     70.6         70.1          +0.53     +0.8%   -14.4 / +12.7    8.32 / 8.19
   6 fF and over         234     92.8         94.5          -1.75     -1.8%   -12.5 / +8.4     14.24 / 14.59
   no drive              3       4.4          3.1           +1.28     +41.1%  +1.3 / +1.3      1.07 / 0.60
   ====================  ======  ===========  ============  ========  ======  ===============  =====================

By class the estimate is close on average: apart from three input-port stages (1.3 ps each), no class of load
count, drive or length is off by more than 2.6%, and the
24-load class (the repair's fanout limit, ``block(max_fanout)``) is optimistic by 2.1 ps a stage on average. The
means do not explain a path 44 ps off; the stages of the paths over do.

The three paths over (the enables of the read clock gates of load beat buffer banks 1 to 3) share 17 of their 18
stages. Net by net, on bank 1's:

.. code-block:: text

   correlation_classes: path to u_ld.u_ldb.u_bank1.u_rclk_gate.u_icg/ENA, net by net (delay ps estimate / extracted, wire fF estimate / extracted)
     SDFHx1_ASAP7_75t_L             7 loads     7.5 um    89.59 /   89.00 ps   +0.59    1.38 /   1.18 fF  _00004_
     INVx1_ASAP7_75t_L              6 loads     4.3 um    43.69 /   43.34 ps   +0.34    0.79 /   0.81 fF  _15731_
     OAI21x1_ASAP7_75t_L            3 loads     1.8 um    35.55 /   34.84 ps   +0.71    0.39 /   0.28 fF  _15733_
     AND2x2_ASAP7_75t_L             4 loads    11.4 um    43.41 /   42.17 ps   +1.24    2.31 /   1.94 fF  _15739_
     NOR2x1_ASAP7_75t_L             3 loads     1.4 um    26.88 /   26.30 ps   +0.59    0.28 /   0.27 fF  _15741_
     NOR2x1_ASAP7_75t_L             2 loads     1.8 um    22.82 /   22.31 ps   +0.51    0.38 /   0.31 fF  _15742_
     NOR2x1_ASAP7_75t_L             3 loads     1.5 um    21.63 /   21.25 ps   +0.39    0.33 /   0.27 fF  _15743_
     OR3x1_ASAP7_75t_L              2 loads    34.9 um    73.63 /   65.86 ps   +7.76    6.19 /   4.39 fF  _15744_
     NAND2x1_ASAP7_75t_SL           3 loads    19.6 um    57.93 /   47.13 ps  +10.80    4.00 /   2.75 fF  _15745_
     OR3x1_ASAP7_75t_L              2 loads     1.6 um    30.57 /   28.76 ps   +1.81    0.38 /   0.24 fF  _15830_
     BUFx5_ASAP7_75t_L             10 loads    51.9 um    39.77 /   37.24 ps   +2.53    9.12 /   7.33 fF  net1500
     BUFx2_ASAP7_75t_L             12 loads    33.0 um    60.92 /   56.88 ps   +4.04    6.55 /   5.26 fF  net4473
     OAI22x1_ASAP7_75t_L            2 loads     1.3 um    22.68 /   21.70 ps   +0.98    0.38 /   0.25 fF  _15833_
     BUFx5_ASAP7_75t_L              2 loads     7.5 um    39.38 /   38.72 ps   +0.66    1.48 /   1.27 fF  net1475
     BUFx2_ASAP7_75t_L             24 loads    63.9 um    78.63 /   76.86 ps   +1.77   11.04 /   9.66 fF  net4433
     NAND2x1_ASAP7_75t_L            2 loads     0.8 um    37.94 /   37.08 ps   +0.86    0.17 /   0.16 fF  _38637_
     OA211x2_ASAP7_75t_L            3 loads    36.0 um    71.59 /   66.71 ps   +4.88    6.35 /   4.79 fF  _38638_
     BUFx5_ASAP7_75t_L              6 loads    63.5 um    66.55 /   63.73 ps   +2.81   13.17 /  11.65 fF  net1375
   correlation_classes:   sum 863.2 / 819.9 ps, +5.28%

Three small drivers on long wires carry 23.4 ps of the 43.3 ps: an ``OR3x1`` on 34.9 um (the estimate's wire
capacitance 41% over the extraction's, +7.8 ps), a ``NAND2x1`` on 19.6 um (45% over, +10.8 ps) and an ``OA211x2``
on 36.0 um (33% over, +4.9 ps). Each stage's error is its driver's resistance times the error of its wire
capacitance, so the weakest drivers on the longest wires turn the estimate's error into the most delay. The worst
optimistic path of the first trial below (``u_st.u_align.wr_data[26]``, -5.05%) shows the other sign of the same
effect: three ``BUFx2`` drivers of 19 to 24 loads on 50 to 65 um, whose extracted wire is 37 to 48% heavier than
the estimate's, lose 8.4, 13.6 and 13.0 ps.

The attempt: a drive plan
~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/lib/drive_plan.tcl`` gives each driver on a near-critical path a drive in proportion to its wire: a cell of
drive D (x1, x2, ...) drives at most D x 3 fF of wire, or is sized up to the weakest variant of its function and Vt
that does, or to its strongest if none does. Near critical is a worst setup slack under 150 ps plus the stage's own
setup margin. The plan runs after the design repair at placement, after the tree ahead of its repair, and in the
routed ECO ahead of its repair. At global route OpenROAD's resizer refuses a database whose cells were resized
outside its own repair (EST-0104, inconsistent parasitics state, even after a new global-route estimate), so the
plan is not applied there. It acts on the cause without moving any path out of the check and without changing the
check, its 200 paths, its limit or the extraction.

It was first tried on full4's final layout with full4's extraction: the planned cells were resized in the database
without legalizing, and ``scripts/check_correlation.sh`` was run on it with full4's SPEF, so the extracted wires are
the unplanned layout's.

==========================================  ========  ==========  =========  ===========
Trial on full4's final layout               sized     mean        sd         worst (over)
==========================================  ========  ==========  =========  ===========
full4 as routed                             0         -0.08%      1.47%      +5.29% (3)
x1 and weaker only, 3 fF, slack 200 ps      343       +0.40%      1.41%      -5.05% (1)
3 fF per unit of drive, slack 200 ps        629       +0.42%      1.37%      +4.18% (0)
3 fF per unit of drive, slack 155 ps        376       +0.39%      1.37%      +4.18% (0)
2 fF per unit of drive, slack 155 ps        578       +0.28%      1.36%      +4.08% (0)
==========================================  ========  ==========  =========  ===========

Sizing only the weak drivers moved the three paths under the limit and left the 24-load ``BUFx2`` nets to push an
optimistic path over; a drive in proportion to the wire took both tails in. 2 fF per unit of drive gained 0.1% for
half as many cells again, so the flow uses 3 fF. The fanout limit stays 24, a figure that was set and not derived:
with the plan, the 24-load nets on near-critical paths get a driver of their wire's size instead of being split.

A finer global-route grid, the other candidate, was not tried: ``global_route`` in this OpenROAD (26Q2) has no option
for the size of its cells (its options are listed by ``help global_route``), and the grid follows a fixed number of
track pitches.

The result on full5
~~~~~~~~~~~~~~~~~~~

The plan sized 622 drivers at placement, 56 after the tree and 46 in the ECO; 166, 174 and 83 weak drivers had no
stronger variant. On the final layout the check misses on one path:

.. code-block:: text

   check_correlation: 200 worst setup paths under global-route estimate (layer_rc.tcl), slack 64.9 to 145.0 ps
   check_correlation:   over: +5.7% at rf_wr1_data[88], 497.8 ps estimated, 470.9 ps extracted
   check_correlation: FAIL 200 paths, estimate against extraction mean +0.41%, standard deviation 1.63%, worst +5.71%, 1 over 5%

======================  =========  ===================  =========  =========
Run, attempt            mean       standard deviation   worst      over 5%
======================  =========  ===================  =========  =========
full1, platform RC      +1.38%     not computed         +9.56%     1
full2, fit on GR        +0.41%     1.33%                +5.23%     3
full3, pin fit          -0.14%     1.74%                +5.50%     4
full4, pin fit          -0.08%     1.47%                +5.29%     3
full5, drive plan       +0.41%     1.63%                +5.71%     1
======================  =========  ===================  =========  =========

The paths over full4's limit are now all under it. The one path over is an output path, the 200th of the table
(145.0 ps of slack under the estimate, about 172 ps extracted). Net by net:

.. code-block:: text

   SDFHx1_ASAP7_75t_L             4 loads    13.9 um    86.97 /   83.62 ps   +3.35    2.54 /   1.91 fF  _00793_
   BUFx3_ASAP7_75t_L              6 loads    35.9 um    47.50 /   45.30 ps   +2.21    6.31 /   5.80 fF  net2840
   BUFx4_ASAP7_75t_L             24 loads    53.4 um    66.89 /   63.30 ps   +3.58    9.27 /   8.97 fF  net5082
   BUFx6f_ASAP7_75t_L             1 loads     2.3 um    34.19 /   34.29 ps   -0.10    0.37 /   0.45 fF  net2839
   BUFx3_ASAP7_75t_L             19 loads    44.7 um    50.34 /   45.92 ps   +4.42    8.82 /   7.99 fF  net4808
   BUFx3_ASAP7_75t_L             24 loads    47.7 um    81.02 /   81.92 ps   -0.90    8.36 /   8.49 fF  net4807
   OAI21x1_ASAP7_75t_L            1 loads    38.0 um    79.05 /   67.44 ps  +11.61    7.82 /   5.63 fF  net4376
   BUFx2_ASAP7_75t_L              1 loads     3.2 um    51.80 /   49.08 ps   +2.72    0.56 /   0.38 fF  rf_wr1_data[88]
   correlation_classes:   sum 497.8 / 470.9 ps, +5.71%

The 24-load nets now have drivers of x3 and x4, and their error is under 4.5 ps. The stage that puts the path over is
the mechanism of full4's paths once more: an ``OAI21x1`` on 38.0 um of wire, 39% heavy in the estimate, +11.6 ps.
The plan left it for two reasons, each a gap of the plan rather than of the estimate: the ``OAI21`` cells have no
variant stronger than x1 (the plan does not insert a buffer for such a driver), and the path's slack lies outside
the plan's window. That window, 150 ps plus the stage's margin, was set from full4, whose 200 paths reached 100 ps
of slack. Full5 met timing with more slack (the hold repair no longer spends the setup margin), and its 200 paths
reach 145 ps under the estimate, so the check's population moved out past the window.

What the next attempt needs, from this reading: a window taken from the check's own population (the 200th path's
slack plus the estimate's error, about 200 ps at the end), and a buffer after a weak driver that has no stronger
variant. Both act on the same cause. This run is the fourth attempt and the first of its kind; the miss stays in
``signoff/pending``.

Hold: a margin for flat timing, and repair that keeps the setup margin
----------------------------------------------------------------------

The integration notes say that hold inside a block can read 4 to 6 ps worse in flat timing at the chip. The flow now
keeps 6 ps at FF on the final layout (``block(final_hold_margin)``). Its ECO repairs hold to 12 ps: the 6 ps, plus
the 5.4 ps that the ECO's own reroute cost on full4 (repaired to 10 ps on the extracted wires, extracted at +4.6 ps
after the new routes), rounded up. The ECO reports the worst hold by endpoint class against the 6 ps:

.. code-block:: text

   flow: eco hold at fast by class, margin 6 ps: scan 8.9 (0 under), port 11.5 (0 under), macro over 26 (0 under), output over 26 (0 under), other 11.6 (0 under)

The flow's constraints leave the scan enable free, so the scan links are timed in that one session. Sign-off reads
+8.9 ps at FF in both modes, on the scan link from ``u_ld.u_result.g_set[1].data_q[66]`` to the scan input of
``data_q[98]`` (+17.3 ps at TT, +30.5 ps at SS).

Every hold repair now runs with ``-setup_margin`` set to its stage's setup margin (80 ps after the tree, 45 ps at
global route, 5 ps in the ECO), so OpenROAD inserts no hold buffer that would take a path's setup slack under it.
The tree stage ended at +29.3 ps of setup on full4 and at +77.4 ps on full5 (whose placement also carries the drive
plan), with 2,587 hold buffers against 2,585.

Cost, from full4 to full5 (the drive plan's share is in the same figures):

========================  ============  ============  ============  ============
Hold buffers by class     full4 tree    full4 final   full5 tree    full5 final
========================  ============  ============  ============  ============
scan shift links          175           311           175           632
input-port registers      2,367         2,386         2,367         2,419
macro inputs              0             0             0             0
other functional paths    43            50            45            61
total                     2,585         2,747         2,587         3,112
========================  ============  ============  ============  ============

The final layout has 48,635 cells against 48,283 (+352, +0.7%) and 7,536.4 um2 of cell area against 7,487.6 (+48.8
um2, +0.7%). Sign-off power on the workload at TT is 33.70 mW against 33.67 mW (+0.03 mW). The ECO inserted 453 hold
buffers against full4's 91, nearly all on scan links that the old 10 ps margin left between 4.6 and 12 ps.

Flow
----

==============================  ==========  ==========  ==========  ==========  ==========
Stage (flow's own timing)       full4 WNS   full5 WNS   full5 hold  cells       overflow
==============================  ==========  ==========  ==========  ==========  ==========
placement                       +110.1 ps   +113.4 ps   +11.2 ps    43,939
clock tree, after repairs       +29.3 ps    +77.4 ps    +10.0 ps    48,104
global route, after repairs     +46.5 ps    +61.8 ps    +10.0 ps    48,178      0
detailed route, extracted       +31.1 ps    +50.9 ps    -2.5 ps     48,178
ECO                             +40.6 ps    +69.3 ps    +8.9 ps     48,635
==============================  ==========  ==========  ==========  ==========  ==========

Hold is the fast corner's, setup the slow corner's. The detailed route and the ECO's whole reroute ended with no
marker, and the final stage found no violation to route again.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vlsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

==============================  ===============  ===============
Figure (sign-off)               full4            full5
==============================  ===============  ===============
Setup slack, SS                 +40.6 ps         +69.3 ps
Hold slack, FF / TT / SS        +4.6 / +12.6 /   +8.9 / +17.3 /
                                +12.3 ps         +30.5 ps
IR drop, VDD / VSS              1.46% / 1.72%    1.46% / 1.72%
Power, workload at TT           33.67 mW         33.70 mW
Cells (final)                   48,283           48,635
Cell area                       7,487.6 um2      7,536.4 um2
Wire length                     435,826 um       435,706 um
Router markers                  0                0
==============================  ===============  ===============

The worst setup path is internal, from ``u_ctrl.head[3]`` to ``st_issue_op[74]``.

Views
-----

.. code-block:: text

   check_views_timing: PASS ss: 1425 ports, 5698 figures, worst difference 1.44 ps, 0 over 2.0 ps, 0 on one side only
   check_views_timing: PASS tt: 1425 ports, 5698 figures, worst difference 1.33 ps, 0 over 2.0 ps, 0 on one side only
   check_views_timing: PASS ff: 1425 ports, 5698 figures, worst difference 1.26 ps, 0 over 2.0 ps, 0 on one side only
   check_lef: PASS pins: 1459 signal pins, 0 misplaced
   check_lef: PASS keepout_blocked: obstructions over it on M1 M2 M3 M4, open on none

Each timing model is written in a session with its own corner alone, from constraints without port drivers. The
integration notes' tables were printed from this run by ``scripts/integration_tables.sh``.

Own checks
----------

``make own-checks`` on this run's stage databases, with the layout extracted by OpenRCX:

.. code-block:: text

   check_vt_mix: PASS SLVT 3933 of 48635 cells, 8.1% against 25%
   check_clock_slew: PASS SS func: 12354 clock pins, worst 70.3 ps, 0 over 80 ps
   check_clock_slew: PASS TT func: 12354 clock pins, worst 59.6 ps, 0 over 80 ps
   check_clock_slew: PASS FF func: 12354 clock pins, worst 57.7 ps, 0 over 80 ps
   check_clock_skew: SS func clk: 2015 port registers, worst -21.1 ps from the mean (limit 30)
   check_clock_skew: FF func clk: 16 macro clock pins, lead 60.0 ps on the earliest flop (target 45 at FF)
   check_scan_shift: PASS 16 chains shift their pattern, 8890 flops
   check_correlation: FAIL 200 paths, estimate against extraction mean +0.41%, standard deviation 1.63%, worst +5.71%, 1 over 5%
   check_stage_margins: 0 endpoints end under 50 ps after extraction
   check_stage_margins: FAIL place: no endpoint ends under 50 ps, so the margin has nothing to rest on
   own-checks: failed: correlation stage_margins

The shift mode gives the same slew figures, and the skew and port-register checks pass at every corner and mode.

Stage margins
~~~~~~~~~~~~~

The margin check rests each stage's margin on the endpoints that end under 50 ps after extraction. Full5 ends at
+69.3 ps, so there are none, and the check fails as written: it cannot say what margin the losses call for. It is a
miss of this run and stands in ``signoff/pending``. Its second verdict, that no endpoint meeting the post-tree margin
fails after extraction, holds trivially, since no endpoint fails.

To answer whether the margins still cover the losses, the same script was run once more by hand on the slack tables of
this run with the near-critical bound at 100 ps (``--near 100 --tables``), which takes 46 endpoints. This is a
reading, not the check:

==============  ====================  ====================  ====================  ====================
Stage           worst loss, all       99th pct., all        worst, under 100 ps   margin used
==============  ====================  ====================  ====================  ====================
placement       255.5 ps              179.2 ps              109.2 ps              110 ps
clock tree      82.5 ps               35.5 ps               54.5 ps               80 ps
global route    81.5 ps               29.2 ps               29.9 ps               45 ps
==============  ====================  ====================  ====================  ====================

Every near-critical loss of that reading lies under the margin used. It would set 110, 55 and 30 ps. Since the
check's own statistic has no base on this run, ``flow/vlsu/margins.tcl`` keeps full1's margins (110, 80 and 45 ps).

DRC windows
-----------

The sign-off DRC reads a sample of 40 of the die's 200 windows, drawn by a seed. Full5's layout is new, so its windows
were read again: beside the whole run (and the release run, which drew the same sample), 19 runs of the DRC check
alone on full5's final layout (``--only drc --seed 2`` to ``--seed 20``, each on its own ``--out`` and 2 threads, 18
to 21 minutes each, four or six side by side) all pass, with 19,355 to 22,253 markers a run in the rules that stock
blocks break too, which the check does not judge. ``scripts/drc_windows.py`` places each clip on the 20 by 10 grid
of windows:

.. code-block:: text

   drc_windows: build/signoff/vlsu: 40 windows, 40 not read before, 40 of 200 read so far
   drc_windows: build/drc/seed4: 40 windows, 15 not read before, 113 of 200 read so far
   drc_windows: build/drc/seed12: 40 windows, 2 not read before, 165 of 200 read so far
   drc_windows: build/drc/seed20: 40 windows, 0 not read before, 174 of 200 read so far
   drc_windows: 174 of 200 windows read, 26 unread

The 26 unread windows (column, row from the south-west corner) lie along the east edge, the macro row and the
keep-out, as on full4: row 0: 19; row 2: 19; row 4: 0, 14, 18, 19; row 5: 14, 19; row 6: 0, 19; row 7: 4, 9, 10,
15, 19; row 8: 0, 2, 4, 9, 10, 15, 18, 19; row 9: 0, 9, 19. Those windows of full5's layout have not been checked by
the deck.
