Release 1.1: sign-off with the release bars on run full5
=========================================================

Release 1.1 is the routed block of run full5 (RTL of commit 92a6e39, flow of commit acf18e0). It replaces release
1.0 (run full4). ``signoff run signoff/vlsu.toml --release`` ran on its final layout on 6 threads, beside the own
checks of the same run and runs of the DRC check alone, and took 29 minutes. It compares this run's figures with
``runs/signoff.csv`` (full5's record) and ends:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS vlsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The block is released with two misses of the project's own checks, which the sign-off command does not measure (run
record of full5):

* the correlation of the flow's wire estimate with extraction: 1 of 200 paths over 5% (+5.71%), after a drive plan
  that cleared full4's three paths over;
* the stage margins: no endpoint of full5 ends under 50 ps after extraction, so the check has nothing to rest the
  margins on; no endpoint fails.

By the specification's definition the block is therefore not signed off.

Changes from release 1.0
------------------------

* Drive plan for near-critical nets at placement, after the tree and in the ECO (``flow/lib/drive_plan.tcl``).
* Hold repair after the tree, at global route and in the ECO keeps the stage's setup margin; setup after the tree
  +77.4 ps instead of +29.3 ps.
* The ECO repairs hold to 12 ps, so that the final layout keeps 6 ps at FF for flat timing at the chip: sign-off hold
  +8.9 ps at FF (was +4.6 ps).
* Setup +69.3 ps at SS (was +40.6 ps); 48,635 cells (+352), 7,536.4 um2 (+48.8 um2), 33.70 mW (+0.03 mW).
* The timing models' port timing against flat timing: worst 1.44, 1.33 and 1.26 ps at SS, TT and FF.

What the release run could not judge
------------------------------------

The command printed these limits of its own checks:

* ``drc`` read 40 of the die's 200 windows. Further runs of the DRC check alone by seed, on the same layout, are
  recorded in the run record of full5. The kit has no antenna rules (``antenna`` not applicable) and no LVS deck:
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
