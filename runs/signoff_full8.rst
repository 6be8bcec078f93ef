Run full8: release 1.2 rebuilt from an empty folder, and ECO 1
==============================================================

Run full8 built release 1.2 from an empty build folder and then ECO 1 on its final database, and signed off both.
It ran in two make invocations in one folder, at 12 threads:

1. ``make THREADS=12 views`` at commit 7d290eb (release 1.2), from an empty folder, 07:25 to 09:44 (2 hours 19
   minutes, with the two DRT-1231 retries of the final stage's hold mend, as in full7).
2. ``make THREADS=12 SIGNOFF_ARGS=--record signoff`` at commit 01596d3 in the same folder, 10:20 to 12:19 (1 hour 58
   minutes). The stamps of every release stage matched, so make rebuilt none of them (the log's only ``flow_stamp``
   lines are the ECO's), and the run built ECO 1 (18 minutes), its views (14 minutes), ran the sign-off command on
   both configurations side by side (30 minutes) and the own checks of both layouts (57 minutes).

The run is therefore not one make invocation from an empty folder, which is what the release asks for: the ECO's
stages did not exist when the folder was empty. The release's final DEF, netlist and scan chain file are identical,
byte for byte, to those of full7 (same MD5), so full7's figures stand for release 1.2 and the ECO started from the
database that a single run would have built.

Both configurations end SIGNOFF PASS, and every own check of both layouts passes:

.. code-block:: text

   SIGNOFF PASS vlsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS vlsu-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   own-checks: failed: none
   check_scan_shift: PASS 16 chains shift their pattern, 8893 flops
   check_correlation: PASS 200 paths, estimate against extraction mean +0.08%, standard deviation 1.36%, worst +3.97%, 0 over 5%
   stage_margins: not judged: the ECO reruns none of the full flow's stages, whose estimates the margins judge
   own-checks: failed: none
   signoff: vlsu sign-off exit 0, own checks exit 0
   signoff: vlsu-eco1 sign-off exit 0, own checks exit 0

``lock`` is not applicable because the run's checkout had no locked copy beside it, and ``record`` because the run
wrote the figures (``--record``). The release run on the ECO's layout, in a checkout with the locked copy beside it,
is in the release record of 1.3.

The patch
---------

``flow/lib/eco_cones.py`` simulated both syntheses over 65,536 patterns. A structural comparison, tried first on the
same netlists, marked 148 registers as changed, among them every ``pattern_bit`` of the store interleave: after the
patch ABC reads another copy (``g_select[4].select_copy``) of a duplicated select register than before
(``g_select[3]``), with the same value. Merging registers of equal cell, clock and next state into one input removed
them all.

.. code-block:: text

   eco_cones: 449 registers of the old synthesis are copies of others
   eco_cones: 449 registers of the new synthesis are copies of others
   eco_cones: added DFFHQNx1_ASAP7_75t_L err_store$_DFF_P_
   eco_cones: added DFFHQNx1_ASAP7_75t_L u_apb.err_store$_SDFFE_PP0P_
   eco_cones: added DFFHQNx1_ASAP7_75t_L u_apb.record_store$_SDFFCE_PN0P_
   eco_cones: changed apb_prdata[3]$_SDFF_PP0_ at D
   eco_cones: 3 registers added, 1 changed, 9 gates copied, 7 inputs to connect

These are the three flops that the plan names (the retire stage's ``err_store``, the error sender's held bit 65,
which synthesis names after the register block's ``record_store``, and the register block's ``err_store``) and the
read path of ``ERR_INFO`` bit 3. The ECO's goals were set from this cone before the run (``signoff/vlsu_eco1.toml``).

.. code-block:: text

   flow: eco: err_store$_DFF_P_ joins the clock net clknet_leaf_70_clk_regs of err_addr\[47\]$_DFF_P_
   flow: eco: u_apb.err_store$_SDFFE_PP0P_ joins the clock net clknet_4_13__leaf_apb_clk of u_apb.err_drop$_SDFFE_PP0P_
   flow: eco: u_apb.record_store$_SDFFCE_PN0P_ joins the clock net clknet_leaf_6_clk_regs of u_apb.record_overrun$_DFFE_PP_
   flow: eco: 2 gates drive nothing and are removed: _66628_ _66627_
   flow: eco: err_store$_DFF_P_ stitched into chain 12 after err_addr[47]$_DFF_P_, now 586 flops
   flow: eco: u_apb.record_store$_SDFFCE_PN0P_ stitched into chain 12 after u_apb.record_overrun$_DFFE_PP_, now 587 flops
   flow: eco: u_apb.err_store$_SDFFE_PP0P_ stitched into chain 15 after u_apb.err_drop$_SDFFE_PP0P_, now 123 flops
   flow: eco: new cells' inputs estimated at setup 693.7 ps, hold 22.7 ps
   flow: eco_route: 0 routing violations, 0 antenna violations, 0 nets without wires
   flow: eco: new cells' inputs extracted at setup 701.2 ps, hold 21.4 ps
   flow: eco: 12 fill cells added

The twelve cells took fill spans 0.1 to 2.4 um from their targets, with two sites of fill on each side. Hold on the
new cells was over the 12 ps repair margin after placement, so no buffer was added. The route of the 40 changed nets
ran once, with no DRT-1231 stop, where the release's hold mend pays two.

Two faults of the script were found on the development run in full7's folder and fixed before this run:

* The first route left the 12 new nets without wires, while the router reported no violation. An incremental global
  route only routes the nets that change while it runs, and the nets had been made before it started, so they had no
  guides. The script now starts the incremental route before the edits, and the route stage fails on a changed net
  left without a wire.
* A net removed with its dead driver left a stale object in the list of nets to route, which printed as ``p``. The
  list now holds names.

Results
-------

======================================  ================  ================
Figure (sign-off)                       release 1.2       ECO 1
======================================  ================  ================
Setup, SS                               +63.7 ps          +64.4 ps
Hold, FF / TT / SS                      +11.4 / +17.7 /   +11.4 / +18.5 /
                                        +25.5 ps          +25.4 ps
Placed cells / cell area                48,899 /          48,909 /
                                        7,563.2 um2       7,565.0 um2
Power (TT, workload)                    33.72 mW          33.72 mW
IR drop, VDD / VSS                      1.46 / 1.72%      1.46 / 1.72%
Wire length                             435,873 um        436,141 um
Clock-pin slew, skew                    49.4 ps, 40.6 ps  49.3 ps, 40.6 ps
Cells added / removed / moved                             12 / 2 / 0
Nets rerouted                                             60
======================================  ================  ================

The ECO's goals pass: 12 cells added (at most 12), 2 removed (at most 2), none moved, and 60 nets rerouted against
80. The router moved the wires of 20 neighbours of the 40 changed nets. The least hold is on the same path as in
release 1.2, ``rf_rd0_data[24]`` to ``u_st.u_gather.g_set[1].g_pair[0].data[24]``, 0.06 ps lower after a neighbouring
route moved. The ``frozen`` check keeps ports, pins, pin order, outline, placement and clock tree, with the three
added flops and the two removed gates listed under ``except``. ``equiv`` and ``rtl`` prove the patched layout against
the patched synthesis and RTL. The sign-off faults pass: the held-data check on the patched copy fails with the
sender's reload and with bit 65 taken from the live flop, and the patched bench fails with ``STORE`` stuck at 0.

Views
-----

The views of the ECO's layout pass their checks: model against flat timing 1.55, 1.45 and 1.44 ps at SS, TT and FF
(limit 2 ps), and the abstract read back with 1,459 signal pins, none misplaced.

DRC windows
-----------

The sign-off DRC of each configuration passed on its sample of 40 windows. Runs of the DRC check alone on the ECO's
layout and the windows they read are in the release record of 1.3: 132 of 200 windows read, five of the six windows
that hold new cells among them, all clean.

Not checked
-----------

The stage margins belong to the full flow's stages and are not judged on the ECO (``own-checks-eco1`` prints the
reason). Flat timing of the block inside a chip has not been run.
