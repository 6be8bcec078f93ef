Run full3: pin-aware layer RC and a third clean sign-off run
=============================================================

Run full3 is ``make signoff`` from an empty build folder, with the RTL of commit 92a6e39 and the stage scripts of
commit dd5d3e8 (layer RC of commit 893c5e4). It ran on 10 threads. The final stage was changed during the run
(commit 513b365, below) and rerun from the ECO's database, and the views and sign-off then ran with the scripts of
that commit. Stage times: synthesis 2, floorplan 1, global placement 13, placement 3, clock tree 7, global route 6,
detailed route 38, ECO 52, final 25, views 15, sign-off 22 and own checks 30 minutes.

The run ends SIGNOFF FAIL on one router marker, and the block is not signed off.

Correlation: the estimate's pin wires
-------------------------------------

Run full2's misses were paths of 20 cells in which every cell came out 1 to 8 ps slow under the estimate. Net by net
the error sat in the loads of short nets. The fit of full2 was read again by length class, with full1's extraction
and each net's global-route length per layer (``scripts/rc_fit_lengths.tcl``). Full2's nets give the same
picture within 0.02:

==============  ======  =============================  =============================
Routed length   Nets    estimate/extracted, full2 fit  estimate/extracted, pin fit
==============  ======  =============================  =============================
1 to 5 um       18,788  1.265                          1.183
5 to 10 um      5,788   1.096                          1.060
10 to 20 um     4,930   1.085                          1.050
20 to 50 um     4,586   1.039                          1.020
over 50 um      1,681   0.959                          0.955
==============  ======  =============================  =============================

The cause is in the estimate itself. It runs a wire from every pin to the centre of its global-route cell on the
layer above the pin, which is M2, so the global route holds 0.60 um of M2 a pin on short nets and 0.98 um on long
ones, against 0.29 and 0.54 um in the detailed route, which reaches most pins by a via. A fit with the pin count as
one more column gives -0.065 fF a pin on full1 (-0.070 fF on full2) and leaves the classes within 1.07 and 0.96. The
estimate has no place for a figure per pin, so ``scripts/check_rc_fit.py`` now folds it into M2 at the ratio of pins
to M2 global-route length over all nets: M2 goes from 0.139 to 0.108 fF/um, and M3 to M6 take the pin fit's
figures (0.202, 0.211, 0.175 and 0.175 fF/um). The resistance is unchanged. ``flow/vlsu/layer_rc.tcl`` was generated
so from full1's extraction, as before.

Three layer RCs were first tried on full2's final layout with its own extraction, each with the fit of full1
(``scripts/check_correlation.sh`` with a layer RC as its third argument):

========================================  =========  ===================  =========  =========
Layer RC                                  mean       standard deviation   worst      over 5%
========================================  =========  ===================  =========  =========
fit of full2's record                     +0.41%     1.33%                +5.23%     3
resistance fitted on global route         +0.39%     1.36%                +5.30%     2
pin fit, folded into M2                   -0.35%     1.38%                +4.78%     0
pin fit and resistance on global route    -0.33%     1.43%                +5.54%     1
========================================  =========  ===================  =========  =========

The pin fit was taken into the flow. A fit of the resistance on global-route lengths moved no path under the limit
and was dropped.

On full3 itself the check misses again. Before the ECO, on the routed database, one path was over (+5.11%, mean
+0.04%, standard deviation 1.78%), and on the final layout four are:

.. code-block:: text

   check_correlation:   over: +5.5% at u_ld.u_ldb.u_bank1.u_rclk_gate.u_icg/ENA, 863.3 ps estimated, 818.3 ps extracted
   check_correlation:   over: +5.4% at u_ld.u_ldb.u_bank2.u_rclk_gate.u_icg/ENA, 877.7 ps estimated, 832.8 ps extracted
   check_correlation:   over: +5.2% at u_ld.u_ldb.u_bank3.u_rclk_gate.u_icg/ENA, 883.0 ps estimated, 839.0 ps extracted
   check_correlation:   over: -5.2% at u_st.u_align.wr_data[214]$_DFF_P_/D, 1044.3 ps estimated, 1102.1 ps extracted
   check_correlation: FAIL 200 paths, estimate against extraction mean -0.14%, standard deviation 1.74%, worst +5.50%, 4 over 5%

The path over on the routed database, from the core reset's synchronizer to the enable of a store address queue
entry's clock gate, was read net by net (``scripts/report_path_nets.tcl``): 908.7 ps estimated against 864.5 ps.
Its single-load nets are still about 20% heavy (7.36 against 5.99 fF at the last ``AO21x1``), and its three nets of
24 loads give their ``BUFx2`` drivers 9 to 14 ps more delay in the estimate, while the extracted wires behind them
are slower by 3 to 9 ps: the extraction's resistance shields the driver from the far loads, and the estimate's
shorter M2 and M3 runs do not. Neither the per-pin wire nor the shielding can be held by one figure per layer, and
the mean moved by half a point between runs while the spread grew, so the same layer RC passed on full2's layout and
misses on full3's.

======================  =========  ===================  =========  =========
Run, layer RC           mean       standard deviation   worst      over 5%
======================  =========  ===================  =========  =========
full1, platform         +1.38%     not computed         +9.56%     1
full2, fit on GR        +0.41%     1.33%                +5.23%     3
full3, pin fit          -0.14%     1.74%                +5.50%     4
======================  =========  ===================  =========  =========

These are the three attempts. The miss stands in ``signoff/pending`` with full2's figure as the best. A model beyond
per-layer figures (an estimate with a per-pin access wire, or a correction of each net's estimate by its pin count
and fanout) is what the next attempt needs, and OpenROAD's estimate offers no place for it.

Flow
----

==============================  ==========  ==========  ==========  ==========  ==========
Stage (flow's own timing)       full2 WNS   full3 WNS   full3 hold  cells       overflow
==============================  ==========  ==========  ==========  ==========  ==========
placement                       +110.1 ps   +110.1 ps   +11.2 ps    43,941
clock tree, after repairs       +25.9 ps    +29.3 ps    +10.0 ps    48,104
global route, after repairs     +14.4 ps    +53.0 ps    +10.0 ps    48,175      0
detailed route, extracted       +29.8 ps    +37.6 ps    -15.5 ps    48,175
ECO                             +21.8 ps    +39.7 ps    +6.0 ps     48,276
==============================  ==========  ==========  ==========  ==========  ==========

Hold is the fast corner's, setup the slow corner's. Placement is the same as full2's, since the placement estimate's
signal wire did not change.

Hold buffers by class (``scripts/count_hold_buffers.tcl``), after the tree and on the final layout:

========================  ============  ============  ============  ============
Class                     full2 tree    full2 final   full3 tree    full3 final
========================  ============  ============  ============  ============
scan shift links          156           298           175           305
input-port registers      2,359         2,589         2,367         2,388
macro inputs              0             0             0             0
other functional paths    48            59            43            50
total                     2,563         2,946         2,585         2,743
========================  ============  ============  ============  ============

One router marker
-----------------

The ECO routes the whole block again. Its detailed route of full3 stopped at 64 iterations with one marker:

.. code-block:: text

   violation type: Metal Spacing
       srcs: obstruction:  obstruction:  obstruction:  obstruction:  net:_30165_
       bbox = (133.3670, 44.8110) - (133.3800, 44.8290) on Layer M2

Net ``_30165_`` runs from an ``XOR2x2`` west of the monitor keep-out to an ``AO221x1`` just above it. It climbs on
the M3 track at x = 133.353 um, 27 nm from the keep-out's west edge (133.380 um), and reaches that track from the
next one by an M2 jog at y = 44.820 um. The jog's via puts M2 13 nm from the keep-out's M1 to M4 obstruction, where
18 nm is the rule. Any via onto that track within the keep-out's height breaks the rule in the same way.

The final stage now reroutes the nets of the router's last violations (commit 513b365). Its first try stopped with
DRT-1231 on ``u_st.u_saq.entry_page[565]/D``, a pin of net ``st_issue_op[48]`` that it had not been asked to route.
A second route in the same session began again on every net (24,083 markers after its first pass, as in the ECO),
so the stage now writes such a net to a retry file and ends, and make runs it again with that net added. The second
try routed both nets again and ended with the same marker after 64 iterations. Sign-off's routing check reads it:

.. code-block:: text

   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M2: 1 in routing/violations.txt: _30165_ and obstruction: ... at 133.373 44.820 um

The marker is a spacing to the keep-out's routing obstruction, which is drawn in no layer of the GDS, so the DRC deck
does not see it, but the monitor placed there by the chip will have metal at that edge. It stands in
``signoff/pending``. The cure for the next run is in the floorplan, not in the router: widen the keep-out's M1 to M4
routing obstruction by one M3 pitch (36 nm) on each side, so that the last M3 track outside it keeps its via
enclosure clear. That was not run.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   FAIL  routing      5 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       1 of 1 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vlsu (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, record

==============================  ===============  ===============
Figure (sign-off)               full2            full3
==============================  ===============  ===============
Setup slack, SS                 +6.2 ps          +39.7 ps
Hold slack, FF / TT / SS        +7.1 / +15.8 /   +5.8 / +7.6 /
                                +30.8 ps         +8.6 ps
IR drop, worst rail             1.72%            1.72%
Power, workload at TT           33.7 mW          33.7 mW
Cells (final)                   48,472           48,276
Cell area                       7,500.1 um2      7,487.0 um2
Wire length                     437,599 um       435,725 um
Router markers                  0                1
==============================  ===============  ===============

Hold passes at every corner in both modes. The least margin, 5.8 ps at FF, lies at the top of the 4 to 6 ps that
hold can lose in flat timing at the chip, so the chip must time hold inside the block flat (integration notes,
section Hold inside the block). The DRC deck read its sample of 40 windows of this layout only; no further seeds were
run on full3.

Views
-----

``make views`` built the views from full3's final database. The models' port timing against flat timing of the
routed netlist with its parasitics, 5,698 figures at 1,425 ports a corner:

.. code-block:: text

   check_views_timing: PASS ss: 1425 ports, 5698 figures, worst difference 1.23 ps, 0 over 2.0 ps, 0 on one side only
   check_views_timing: PASS tt: 1425 ports, 5698 figures, worst difference 1.13 ps, 0 over 2.0 ps, 0 on one side only
   check_views_timing: PASS ff: 1425 ports, 5698 figures, worst difference 1.12 ps, 0 over 2.0 ps, 0 on one side only
   check_lef: PASS pins: 1459 signal pins, 0 misplaced
   check_lef: PASS keepout_blocked: obstructions over it on M1 M2 M3 M4, open on none

The models of full2 failed the same comparison by up to 16 ps (the output load counted twice) and 469 ps (only the
latest clock-to-output written, which makes hold at the chip optimistic). Each model now carries a second
clock-to-output arc with the earliest figures, kept apart from the first by an ``sdf_cond`` of ``earliest``, because
OpenSTA merges two arcs that differ only in their tables. Another Liberty reader may merge them again. The
combinational arcs from the resets (``rst_n`` to ``disp_ready``, ``apb_rst_n`` to ``apb_pready``) carry only their
latest delay. ``make test-views`` shows both checks failing on their bad inputs.

Own checks
----------

``make own-checks`` on this run's stage databases, with the layout extracted by OpenRCX:

.. code-block:: text

   check_vt_mix: PASS SLVT 4004 of 48276 cells, 8.3% against 25%
   check_clock_slew: PASS SS func: 12354 clock pins, worst 70.6 ps, 0 over 80 ps
   check_clock_slew: PASS TT func: 12354 clock pins, worst 62.5 ps, 0 over 80 ps
   check_clock_slew: PASS FF func: 12354 clock pins, worst 60.7 ps, 0 over 80 ps
   check_clock_skew: SS func clk: 2015 port registers, worst -21.1 ps from the mean (limit 30)
   check_clock_skew: FF func clk: 16 macro clock pins, lead 60.6 ps on the earliest flop (target 45 at FF)
   check_scan_shift: PASS 16 chains shift their pattern, 8890 flops
   check_correlation: FAIL 200 paths, estimate against extraction mean -0.14%, standard deviation 1.74%, worst +5.50%, 4 over 5%
   check_stage_margins: PASS 0 endpoints meet the 80 ps post-clock-tree margin from the flow's block(clock_setup_margin) and fail after extraction

The shift mode gives the same slew figures, and the skew and port-register checks pass at every corner and mode.
``make check-floorplan`` on full3's placed database passes. The losses, measured again (12 endpoints under 50 ps
after extraction):

==============  ====================  ====================  ====================  ====================
Stage           worst loss, all       99th pct., all        worst, near-critical  margin used
==============  ====================  ====================  ====================  ====================
placement       255.8 ps              176.8 ps              110.5 ps              110 ps
clock tree      84.0 ps               55.3 ps               66.1 ps               80 ps
global route    91.5 ps               54.3 ps               62.0 ps               45 ps
==============  ====================  ====================  ====================  ====================

The loss from global route near critical (62.0 ps, at ``u_st.u_align.wr_data[214]``) is over the 45 ps margin used,
and the statistic of full3 would set 115, 70 and 65 ps. The target, which is set after the tree, still holds. The
margins in ``flow/vlsu/margins.tcl`` stay those of full1, because the layer RC changed between the two runs and the
losses of full3 have not been seen on a second run with the same RC.
