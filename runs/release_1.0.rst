Release 1.0: sign-off with the release bars on run full4
=========================================================

Release 1.0 is the routed block of run full4 (RTL of commit 92a6e39, flow of commit 49d78a2). Of the runs that
pass the sign-off command, it is the latest and the one that the views, the integration notes and the README
describe. ``signoff run signoff/vlsu.toml --release`` ran on
its final layout on 6 threads, beside runs of the DRC check alone, and took 45 minutes. It compares this run's
figures with ``runs/signoff.csv`` (full4's record) and ends:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS vlsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The block is released with one miss of the project's own checks, which the sign-off command does not measure: the
correlation of the flow's wire estimate with extraction, 3 of 200 paths over 5% (worst +5.29% on full4, best figure
+5.23% on full2). Its cause and the three layer RCs tried are in the run records of full3 and full4. By the
specification's definition the block is therefore not signed off.

What the release run could not judge
------------------------------------

The command printed these limits of its own checks:

* ``drc`` read 40 of the die's 200 windows. Further runs of the DRC check alone by seed, on the same layout, are
  recorded in the run record of full4. The kit has no antenna rules (``antenna`` not applicable) and no LVS deck:
  ``lvs`` traced the GDS's metal and vias to the cells' pins and extracted no device.
* The eight ``fakeregfile_64x64`` macros have no layout and typical-only timing views, so they are black boxes to
  ``drc`` and ``lvs``, and the slack of every path through them, the power and the IR drop are estimates.
* ``equiv`` and ``rtl`` compared the netlist with ``scan_en`` at 0 only, and not the 16 ``scan_out`` ports. The scan
  chains are flushed by the project's own shift simulation instead.
* ``crossings`` did not search the shift mode, took ``rst_n`` as listed with a reason without checking it, and
  checked structure only (data stability is left to the bench and ``scripts/held_check.sh``).
* ``power`` used activity from a run without cell delays, so glitch power is left out. ``ir`` is static, with ideal
  supplies at the 50 points of each rail's sources.
* ``corners`` used one set of RC rules for the slow and the fast corner.
* ``frozen``, ``rebuilt`` and ``levels`` had nothing to judge: the configuration freezes no layout, lists no committed
  view, and holds no hardened block.
* ``mutants`` left two survivors, both shown in the review table (section Mutants that survive) to leave every
  output unchanged.
