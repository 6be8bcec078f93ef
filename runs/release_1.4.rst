Release 1.4: ECO 2 on release 1.3, signed off on run eco2a
==========================================================

Release 1.4 is release 1.3 with ECO 2, which sets ``ERR_OVERRUN`` for an error lost while a record is held or in
transfer without waiting for a later error (*Saltmarsh-VLSU interface*, section Registers), and with an abstract that
leaves the monitor keep-out open below M5 (*Saltmarsh-VLSU integration notes*, section Keep-out). Its layout is ECO 2's
final database of run eco2a: ECO 1's routed database from run full9 with 67 cells added, 51 dead gates removed, no
cell moved and 246 nets rerouted. Run eco2a ends SIGNOFF PASS and every own check of its layout passes, so by the
specification's definition the block with both ECOs is signed off. The ports, the APB map and the pins are those of
release 1.2.

``signoff run signoff/vlsu_eco2.toml --release -j 8 --out build/signoff/release-1.4`` ran on eco2a's layout in the
working tree of commit 9fe9c4e, with the locked copy beside it, beside CI on 3 threads and the integration tables on
4, and took 30 minutes. It compares this run's figures with ``runs/signoff.csv`` (eco2a's record) and ends:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 325 s
   PASS  electrical   13 of 13 items passed, 392 s
   PASS  slack        42 of 42 items passed, 396 s
   PASS  routing      6 of 6 items passed, 683 s
   PASS  equiv        6 of 6 items passed, 810 s
   PASS  rtl          6 of 6 items passed, 952 s
   PASS  gatesim      24 of 24 items passed, 1001 s
   PASS  drc          3 of 3 items passed, 1040 s
   PASS  ir           2 of 2 items passed, 1159 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       6 of 6 items passed, 579 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vlsu-eco2: 31 passed; not applicable: antenna, rebuilt, levels

Changes from release 1.3
------------------------

* ``STATUS.ERR_OVERRUN`` is set for a lost error once the crossing is idle, by a record that carries only the overrun
  (drop 0, code 0), which stores nothing and leaves ``ERR_VALID`` as it is, so ``STATUS`` can read 0x200. The RTL
  change is ``eco/rtl2.patch``, the bench change ``eco/tb2.patch``, and the interface gives the crossing bounds.
* Two enable nets driven anew from copied logic, 46 register inputs connected to copied cones, 64 gates and 3
  buffers added, 51 gates removed. No register, chain or clock sink changes.
* The abstract has no obstruction below M5 over the keep-out, and from M5 up only the block's own shapes and via cuts
  there; ``check_lef`` requires it and fails on release 1.3's abstract.
* Setup +63.6 ps at SS (was +64.4), hold +11.0, +17.3 and +23.9 ps at FF, TT and SS (was +11.4, +18.5 and +25.4);
  48,925 cells (+16), 7,566.9 um2 (+1.9), 33.19 mW.
* The timing models' port timing against flat timing: worst 1.55, 1.45 and 1.44 ps at SS, TT and FF, as before.

What the release run could not judge
------------------------------------

The limits that the command printed for the earlier releases hold here too (black-box macros with typical-only views,
no antenna rules or LVS deck, ``equiv`` and ``rtl`` at ``scan_en`` 0, crossings by structure, glitch-free power,
static IR, one set of RC rules), and ``mutants`` left one survivor of 30 (a stuck reset term of a store buffer bank's
write enable). ``drc`` read 40 of the die's 200 windows. Four runs of the DRC check alone with seeds 2, 10, 12 and 13
on this layout all pass and bring the windows read to 124 of 200, seven of the nine that hold new cells among them
(run record of eco2a).
