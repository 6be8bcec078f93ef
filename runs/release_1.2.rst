Release 1.2: the signed-off block of run full7
==============================================

Release 1.2 is the routed block of run full7 (RTL of commit 92a6e39, flow of commit 1e208fa). Run full7 ends SIGNOFF
PASS and every own check passes on it, so by the specification's definition the block is signed off. It replaces
release 1.1 (run full5, not signed off) and release 1.0 (run full4).

``signoff run signoff/vlsu.toml --release`` ran on full7's final layout on 6 threads, beside full7's own checks and
three runs of the DRC check alone, and took 31 minutes. It ran in the working tree of the release commit before the
two rows of ``signoff/pending`` were removed; both were project rows (own-check keys), which the command does not
read. It compares this run's figures with ``runs/signoff.csv`` (full7's record) and ends:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 788 s
   PASS  routing      6 of 6 items passed, 731 s
   PASS  drc          3 of 3 items passed, 1288 s
   PASS  lvs          7 of 7 items passed, 346 s
   PASS  ir           2 of 2 items passed, 1238 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vlsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Changes from release 1.1
------------------------

* The ECO's drive plan reaches the correlation check's 200 paths and puts a buffer after a driver that has no
  stronger variant (``flow/lib/eco_drive.tcl``). Correlation: 0 of 200 paths over 5%, worst +3.97% (was 1 over,
  +5.71%).
* Stage margins of 140, 55 and 40 ps from full5's losses, and a stage-margin check whose near-critical window counts
  from the least slack.
* A hold mend before fill (``flow/vlsu/hold_mend.tcl``): hold +11.4 ps at FF, +17.7 ps at TT and +25.5 ps at SS in
  both modes (was +8.9, +17.3 and +30.5 ps).
* Setup +63.7 ps at SS (was +69.3 ps); 48,899 cells (+264), 7,563.2 um2 (+26.8 um2), 33.72 mW (+0.02 mW).
* The timing models' port timing against flat timing: worst 1.55, 1.45 and 1.44 ps at SS, TT and FF.

What the release run could not judge
------------------------------------

The command printed these limits of its own checks:

* ``drc`` read 40 of the die's 200 windows. Runs of the DRC check alone by seed on the same layout are listed below.
  The kit has no antenna rules (``antenna`` not applicable) and no LVS deck: ``lvs`` traced the GDS's metal and vias
  to the cells' pins and extracted no device.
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

DRC windows
-----------

Full7's layout is new, so its windows were read again: beside the whole run and the release run (which drew the same
sample), 11 runs of the DRC check alone on full7's final layout (``--only drc --seed 2`` to ``--seed 12``, each on its
own ``--out`` and 2 threads, 18 to 23 minutes each, three or four side by side) all pass, with 19,361 to 22,061
markers a run in the rules that stock blocks break too, which the check does not judge. ``scripts/drc_windows.py``
places each clip on the 20 by 10 grid of windows (each seed's folder shown relative to the repository, as
``build/drc/seedN``, where each later run puts it):

.. code-block:: text

   drc_windows: build/signoff/vlsu: 40 windows, 40 not read before, 40 of 200 read so far
   drc_windows: build/drc/seed2: 40 windows, 32 not read before, 72 of 200 read so far
   drc_windows: build/drc/seed7: 40 windows, 8 not read before, 144 of 200 read so far
   drc_windows: build/drc/seed12: 40 windows, 3 not read before, 163 of 200 read so far
   drc_windows: 163 of 200 windows read, 37 unread

The script could not place seed 8's clips: two of them fell on one window by its centre rule
(``FAIL .../seed8: 40 clips fall on only 39 windows``), so seed 8's windows are left out of the count although its
DRC run passed. The 37 unread windows (column, row from the south-west corner) lie mostly along the east edge, the
macro row and the keep-out: row 0: 19; row 2: 13, 19; row 3: 19; row 4: 0, 14, 18, 19; row 5: 0, 14, 18, 19; row 6:
0, 1, 19; row 7: 4, 9, 10, 15, 19; row 8: 0, 2, 4, 9, 10, 12, 15, 18, 19; row 9: 0, 1, 2, 9, 12, 15, 17, 19. Those
windows of full7's layout have not been checked by the deck.
