Run full9: make signoff from an empty folder
============================================

Run full9 is one invocation of ``make THREADS=12 SIGNOFF_ARGS=--record signoff`` at commit 2c294e1 (release 1.3),
in a fresh clone whose ``build`` linked to an empty folder. It built release 1.2 to its views, ECO 1 on release
1.2's final database to its views, ran the sign-off command on both configurations side by side and the own checks
of both layouts, and ended with exit 0.

=====================================  ==================  ===========
Step                                   Clock (UTC)         Time
=====================================  ==================  ===========
start                                  22:00:32
release 1.2: synthesis to final GDS    to 23:24:21         1 h 24 min
release 1.2: views and their checks    to 23:35:28         11 min
ECO 1: source copy to final GDS        to 23:51:40         16 min
ECO 1: views and their checks          to 00:03:13         12 min
sign-off command, both configurations  to 00:30:20         27 min
own checks of both layouts             to 01:10:56         41 min
total                                                      3 h 10 min
=====================================  ==================  ===========

The run is 70 minutes shorter than full8's two invocations on the same thread count. The stage logs show no
difference of work (the release's final stage again takes three tries, with DRT-1231 on
``u_st.u_gather.g_set[0].g_pair[1].data[99]$_DFF_P_/SE`` and then ``u_ld.u_result.g_set[1].data_q[198]$_DFF_P_/SI``),
so the difference comes from the machine, which was replaced between the two runs.

.. code-block:: text

   SIGNOFF PASS vlsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS vlsu-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   check_stage_margins: PASS 0 endpoints meet the 55 ps post-clock-tree margin from the flow's block(clock_setup_margin) and fail after extraction
   own-checks: failed: none
   check_scan_shift: PASS 16 chains shift their pattern, 8893 flops
   check_correlation: PASS 200 paths, estimate against extraction mean +0.08%, standard deviation 1.36%, worst +3.97%, 0 over 5%
   stage_margins: not judged: the ECO reruns none of the full flow's stages, whose estimates the margins judge
   own-checks: failed: none
   signoff: vlsu sign-off exit 0, own checks exit 0
   signoff: vlsu-eco1 sign-off exit 0, own checks exit 0

``lock`` is not applicable because the clone had no locked copy beside it, and ``record`` because the run wrote the
figures. ``runs/signoff.csv`` came out unchanged: every figure of both configurations equals full8's (setup +63.7 ps
and +64.4 ps at SS, hold +11.4 ps at FF, 48,899 and 48,909 cells, 33.72 mW). ECO 1's patch lists the same three
flops, one changed register and nine gates as in full8, and its goals pass 10 of 10.

The final files carry these MD5 sums, for a later run to compare with:

.. code-block:: text

   993f5f930a2c51002fe2003a6a612592  build/vlsu/final.def
   9bb021714dd1bb69cbc7e968cbd987a3  build/vlsu/final.v
   cf22c6b1cf206f0fe62a6a5008391ffe  build/vlsu/scan_chains.txt
   eea3bc92e077dbe99cd3ffcebf7792f1  build/vlsu_eco1/final.def
   9b60d42d279cbb89e5bd3a0e186c48e9  build/vlsu_eco1/final.v

Not checked: full8's final files were not kept on the replaced machine, so the DEF of full9 was not compared with
full8's byte for byte. The abstract of this run is the one of commit 2c294e1, which obstructs the monitor keep-out
(its ``keepout_blocked`` result passes); the abstract that leaves the keep-out open came later and is recorded with
ECO 2.
