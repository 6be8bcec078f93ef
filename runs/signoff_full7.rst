Run full7: a hold mend before fill
==================================

Run full7 is ``make signoff SIGNOFF_ARGS=--record THREADS=12`` with the flow of commit 1e208fa (RTL of commit
92a6e39). It ran in a copy of full6's build folder: the stamps compare the content of each stage's inputs, and only
the final stage's had changed, so synthesis to the ECO are full6's databases, the same that a run from an empty
folder at this commit would build at 12 threads. The final stage, the views, sign-off and the own checks ran again.
Stage times: final 33 (three tries, below), views 9, sign-off 25 and own checks about 25 minutes.

The run ends SIGNOFF PASS in both modes at SS, TT and FF (28 passed; ``lock``, ``frozen``, ``antenna``, ``rebuilt``,
``levels`` and ``record`` not applicable, ``lock`` because the run's checkout had no locked copy beside it), and every
own check passes. The block is signed off on this run, and it keeps the 6 ps hold margin for flat timing.

The change
----------

Full6 ended with +3.1 ps of hold at SS and +3.5 ps at FF on ``scan_in[11]`` to the first flop of its chain (run
record of full6, section Hold). The ECO repairs hold to 12 ps and then routes every net again, and that route moves
hold by several ps. The final stage now sources the block's ``flow/vlsu/hold_mend.tcl`` before fill: it reads the
ECO's extraction (``eco.spef``) at SS and FF, locks every placed cell, repairs hold to 12 ps with a 5 ps setup margin,
legalizes the new buffers, and hands their nets to the incremental route that the stage already runs for the router's
last violations. It does not extract again, because extraction drops the router's patches from the database.

.. code-block:: text

   flow: final: hold before the mend 6.8 ps at SS, 5.6 ps at FF
   flow: final: hold mend to 12 ps changed 136 cells, estimated hold 27.1 ps at SS, 12.0 ps at FF
   flow: final: retry, u_st.u_gather.g_set\[0\].g_pair\[1\].data\[99\]$_DFF_P_/SE has no access point, its net joins the next try
   flow: final: retry, u_ld.u_result.g_set\[1\].data_q\[198\]$_DFF_P_/SI has no access point, its net joins the next try
   flow: final: routing 273 nets again: scan_in[11] net8831 _05085_ ...
   flow: final: 0 routing violations, 0 antenna violations, 0 nets without wires

Twice the detailed router stopped about ten minutes in on a pin beside a new buffer that had lost its access points
(DRT-1231). The stage's loop added that pin's net and ran again, and the third try routed clean. Each try costs about
ten minutes, so a mend of many more buffers would want the new cells kept off their neighbours' pins.

Results
-------

=============================  ================  ================
Figure (sign-off)              full6             full7
=============================  ================  ================
Setup, SS                      +63.7 ps          +63.7 ps
Hold, FF / TT / SS             +3.5 / +4.6 /     +11.4 / +17.7 /
                               +3.1 ps           +25.5 ps
Cells / area                   48,763 /          48,899 /
                               7,553.3 um2       7,563.2 um2
Power (TT, workload)           33.71 mW          33.72 mW
IR drop, VDD / VSS             1.46 / 1.72%      1.46 / 1.72%
Wire length                    435,808 um        435,873 um
=============================  ================  ================

The least hold is now at FF on ``rf_rd0_data[24]`` to a gather register (+11.4 ps), and at SS and TT on
``scan_in[13]`` (+25.5 and +17.7 ps); both modes give the same figures. The mend cost 136 cells, 9.9 um2 and
0.01 mW. Setup did not move.

Own checks
----------

Every own check passes (``own-checks: failed: none``, ``signoff: sign-off exit 0, own checks exit 0``):

.. code-block:: text

   check_vt_mix: PASS SLVT 3964 of 48899 cells, 8.1% against 25%
   check_clock_slew: PASS SS func: 12354 clock pins, worst 70.3 ps, 0 over 80 ps, parasitics extracted (vlsu_final.spef)
   check_clock_skew: SS func clk: 2015 port registers, worst -20.5 ps from the mean at u_ld.resp_data[100]$_DFF_P_/CLK (limit 30)
   check_clock_skew: FF func clk: 16 macro clock pins, latest 126.8 ps at u_st.u_sdb.u_bank0.u_macro/rclk, lead 79.1 ps on the mean, 63.1 ps on the earliest flop (target 45 at FF)
   check_scan_shift: PASS 16 chains shift their pattern, 8890 flops
   check_correlation: 200 worst setup paths under global-route estimate (layer_rc.tcl), slack 55.0 to 149.0 ps
   check_correlation: PASS 200 paths, estimate against extraction mean +0.08%, standard deviation 1.36%, worst +3.97%, 0 over 5%
   check_stage_margins: PASS 0 endpoints meet the 55 ps post-clock-tree margin from the flow's block(clock_setup_margin) and fail after extraction
   check_views_timing: PASS ss: 1425 ports, 5698 figures, worst difference 1.55 ps, 0 over 2.0 ps, 0 on one side only

The mend's 273 rerouted nets moved the correlation's worst path by 0.01% and no stage margin loss by more than
0.1 ps; the near-critical losses are full6's (140.6, 62.5 and 36.7 ps against margins of 140, 55 and 40 ps, see
full6's record for why the margins stay). The timing models differ from flat timing by the same worst figures as on
full6 (1.55, 1.45 and 1.44 ps at SS, TT and FF), and the abstract reads back.

What this run did not check
---------------------------

* The databases up to the ECO were not built again for this run (see above).
* DRC: the sign-off run read its sample of 40 of the die's 200 windows; further seeds are in the release record.
