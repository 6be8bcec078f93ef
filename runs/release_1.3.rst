Release 1.3: ECO 1 on release 1.2, signed off on run full8
=========================================================

Release 1.3 is release 1.2 with ECO 1, which adds ``ERR_INFO.STORE`` (*Saltmarsh-VLSU interface*, section
Registers). Its layout is the ECO's final database of run full8: release 1.2's routed database, rebuilt from an empty
folder and identical to full7's, with 12 cells added, 2 dead gates removed, no cell moved and 60 nets rerouted. Run
full8 ends SIGNOFF PASS on both configurations and every own check of both layouts passes, so by the specification's
definition the block with ECO 1 is signed off. The ports, the APB map and the pins are those of release 1.2, and so
are the views' interfaces.

``signoff run signoff/vlsu_eco1.toml --release`` ran on full8's ECO layout on 6 threads in the working tree of the
release commit, with the locked copy beside it, beside five runs of the DRC check alone and the own checks of full8,
and took 32 minutes. It compares this run's figures with ``runs/signoff.csv`` (full8's record) and ends:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 376 s
   PASS  slack        42 of 42 items passed, 468 s
   PASS  routing      6 of 6 items passed, 935 s
   PASS  equiv        6 of 6 items passed, 1502 s
   PASS  rtl          6 of 6 items passed, 1520 s
   PASS  drc          3 of 3 items passed, 1562 s
   PASS  ir           2 of 2 items passed, 1665 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       3 of 3 items passed, 422 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vlsu-eco1: 31 passed; not applicable: antenna, rebuilt, levels

Changes from release 1.2
------------------------

* ``ERR_INFO`` bit 3, ``STORE``: 1 when the recorded error belongs to a store, 0 for a load and a dropped response.
  The RTL change is ``eco/rtl.patch``, the bench change ``eco/tb.patch`` (review rows E1 and E2).
* Three flops (retire stage, error sender, register block) and 9 gates, placed in the fill with two sites of fill on
  each side; ``apb_prdata[3]`` takes a new input cone and two gates of the old one are removed. Chain 12 holds 587
  flops and chain 15 holds 123.
* Setup +64.4 ps at SS (was +63.7), hold +11.4, +18.5 and +25.4 ps at FF, TT and SS (was +11.4, +17.7 and +25.5);
  48,909 cells (+10), 7,565.0 um2 (+1.8), 33.72 mW.
* The timing models' port timing against flat timing: worst 1.55, 1.45 and 1.44 ps at SS, TT and FF, as before.

What the release run could not judge
------------------------------------

The limits that the command printed for release 1.2 hold here too (black-box macros with typical-only views, no
antenna rules or LVS deck, ``equiv`` and ``rtl`` at ``scan_en`` 0, crossings by structure, glitch-free power, static
IR, one set of RC rules), and ``mutants`` left the same two survivors. ``drc`` read 40 of the die's 200 windows. Runs
of the DRC check alone on the ECO's layout, each in ``build/drc/eco1-seedN`` (``--only drc --seed N``, 2 threads, 23
to 25 minutes, five side by side), all pass, with about 20,800 markers a run in the rules that stock blocks break too,
which the check does not judge:

.. code-block:: text

   drc_windows: build/signoff/vlsu-eco1: 40 windows, 40 not read before, 40 of 200 read so far
   drc_windows: build/drc/eco1-seed2: 40 windows, 32 not read before, 72 of 200 read so far
   drc_windows: build/drc/eco1-seed10: 40 windows, 20 not read before, 92 of 200 read so far
   drc_windows: build/drc/eco1-seed12: 40 windows, 21 not read before, 113 of 200 read so far
   drc_windows: build/drc/eco1-seed13: 40 windows, 11 not read before, 124 of 200 read so far
   drc_windows: build/drc/eco1-seed14: 40 windows, 8 not read before, 132 of 200 read so far
   drc_windows: 132 of 200 windows read, 68 unread

The new cells lie in six windows (column, row from the south-west corner): (0, 5), (1, 5), (3, 5), (5, 5), (6, 3) and
(6, 4). Seeds 2, 10 and 12 read the last five, and all are clean. Window (0, 5), with ``eco1_7`` and ``eco1_8`` at
its east edge, was read by none of the seeds run, on this layout or on release 1.2's, and stays unread. Elsewhere the
ECO moved no cell and rerouted 60 nets, so the rest of the layout is release 1.2's, of which 163 windows were read
clean.
