============================
Saltmarsh-VLSU design review
============================

Each row below is a fault found by working a concrete case step by step through the plan. Rows R1 to R15 come from a
first pass over the plan, and S1 to S5 from a second pass over the corrected plan. The plan was corrected for each
row, and *Saltmarsh-VLSU specification* carries the fix. Bench results are from the testbench's 12 runs under the
sign-off tool's bench check at commit b33c56e, all of which pass, and the RTL has not changed since. Other results
come from the four-state check, the sign-off runs named in the rows and the run records. A case that no test contains
yet is listed as not covered.

.. list-table::
   :header-rows: 1
   :widths: 4 22 10 20 20 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R1
     - Core reset alone with reads outstanding. A late response lands in a slot just given to a new load and is taken as
       its data.
     - data corruption
     - Cache reset with ``rst_n``, responses in reset ignored, slot freed only after its own response.
     - Bench: core reset with reads outstanding, cache answering through and after it, load in the first cycle after.
       Message model.
     - Pass, run ``reset``: ``rst_n`` alone with at least 9 reads outstanding at latency 20, the cache answering in
       reset, and a load taken in the first cycle after. Message model passes (537,417 states), and finds the stale
       response when the cache keeps its requests over the reset.
   * - R2
     - Three-beat load with beats in reverse order, all read back from the buffer. Last write 8 to 9 cycles after the
       last beat.
     - misses 7 cycles
     - Align takes the awaited beat from the response register and reads other beats one cycle ahead.
     - Workload with in-order, reverse and shuffled returns, ``load_latency_cycles``.
     - Pass, run ``workload``: all six orders of three-beat loads, ``load_latency_cycles`` 6.
   * - R3
     - LD4 at page offset 0xFF0 with the next physical page elsewhere. Beats come from an unmapped page.
     - data corruption
     - A span that crosses 4 KB completes with code 2 and no access.
     - Bench: LD4, ST4 and LD1 of four registers at offsets 0xFF0 and 0xFE1.
     - Pass, run ``errors``, with ST1 of four registers as well.
   * - R4
     - ``apb_rst_n`` falls in an access phase with ``pready`` high, and the write lands on the clearing edge. Likewise
       ``disp_ready`` with ``rst_n``.
     - transfer taken in reset
     - Ready outputs ANDed with the reset ports.
     - Bench: each reset alone at minimum length in every cycle of an APB access and a dispatch handshake.
     - Pass, run ``reset_sweep``: each reset alone and both at 40 ns, in each cycle of an APB read and an APB write
       (setup phase, access phase and the cycle after) and in each of 26 consecutive cycles across a dispatch
       handshake that waits on a full queue. An access or a load follows in the first cycle after each reset.
   * - R5
     - Queue entries valid when ``rst_n`` asserts, but their clock gate is off. The clear is never clocked and old
       operations replay.
     - data corruption, X after reset
     - Clock-gate enable ORed with the synchronous reset.
     - Four-state Icarus run after reset. Reset with a full queue. Gate simulation from all ones.
     - Pass, four-state Icarus run: 218 cycles, no unknown control output. Reset with a full queue passes in run
       ``reset``. Gate simulation of all 12 runs from three random starts and from all ones passes on the synthesized
       and the routed netlist (sign-off run at commit a10bcfa).
   * - R6
     - LD3 of 128-bit registers at line offset 16. The 16 bytes left after the last beat need a flush cycle.
     - misses latency and rate
     - 64-byte assembly register, permute of the whole operation.
     - Bench: LD1 of three registers and LD3 at offsets 0 to 31, back to back.
     - Pass, run ``streams``: 64 loads back to back at offsets 0 to 31, each checked at a latency of at most 4 cycles,
       and the stream checked at one beat a cycle from its ninth beat to its last.
   * - R7
     - Two aligned LD4 back to back. The second permute overwrites results still to be written. Two ST4 collide in the
       gather registers.
     - data corruption or 17.1 GB/s
     - Two result sets and two gather sets for alternate operations.
     - Streams of LD3, LD4, ST3 and ST4 at element sizes 1 and 8 against the model, both rates.
     - Pass, run ``streams``: each of the eight streams and an alternating LD4 and ST4 stream is checked at one beat a
       cycle from its ninth beat to its last. Both rates are 25.60 in ``workload``.
   * - R8
     - Alternating LD4 and ST4. Each store waits to issue for the older load's requests, 2/3 of a beat a cycle.
     - misses 25.6 GB/s
     - Stores issue at once. Only the first write beat waits for older loads' requests.
     - Mixed workload, ``load_gbps`` and ``store_gbps`` over one window.
     - Pass, run ``workload``: ``load_gbps`` and ``store_gbps`` 25.60 over 1,200 cycles.
   * - R9
     - Copy loop LD4 then ST4 of the same registers. The store reads them before the load writes them.
     - data corruption
     - Scoreboard of load destinations that a store's reads wait on. Dispatch's duty stated.
     - Bench: copy loop at cache latencies 1 to 20, memory against the model. Pipeline model.
     - Pass, run ``order`` at latencies 1, 4, 12 and 20. Pipeline model passes (1,208,632 states) with its check
       that each store reads a register as the newest older load left it.
   * - R10
     - One-beat stores at depth 8 hold their entries about 10 cycles until the cache takes them, 0.8 of a beat a cycle.
     - depth sets the rate
     - Store done when its last beat is buffered. 16-entry store address queue.
     - Store-only one-beat stream at the chosen depth, ``store_gbps``.
     - Pass, run ``streams``: 256 one-beat stores at depth 16 with an always-ready cache, checked at one beat a cycle
       from the ninth beat to the last. No ``store_gbps`` figure is taken for this stream.
   * - R11
     - Reserved replicate store to A, then LD1 from A. The store never leaves the queue and the load waits for ever.
     - deadlock
     - Error operations take no room, join no overlap compare and complete at the head.
     - Pipeline model with reserved stores. Bench: reserved store, overlapping load, 20 more operations, watchdog.
     - Pass, run ``errors``. Pipeline model passes with reserved loads and stores overlapping real ones.
   * - R12
     - Core sized on the plain-flop netlist reads 54.6% after the scan swap.
     - misses 52%
     - Size with every flop at ``SDFHx1`` area and with the taps.
     - CI floorplan check on the placed, scan-swapped database.
     - Pass, run place4 (commit b33c56e): 51.91% on the placed, scan-swapped database with the outline as sized, and
       15 chains of at most 585 flops on ``clk``.
   * - R13
     - A tree at 60 ps slew at TT reads 87 to 91 ps at SS, and the limit is read at every corner.
     - slew limit fails at SS
     - 80 ps clock-path limit in the SDC, met at SS.
     - Own slew script at every clock-tree pin, each corner and mode.
     - Sign-off clocks check passes on the routed database, worst clock-pin slew 48.1 ps at TT against 60 (run after
       commit a10bcfa). The flow read a worst clock-tree slew of 64.9 ps at SS, at a macro clock gate output, on the
       routed layout of run head2 and again after its ECO. The own slew script on the final layout of run full7
       passes: worst 70.3 ps at SS, 60.7 ps at TT and 58.8 ps at FF over 12,354 clock pins, both modes.
   * - R14
     - A 60 ps macro clock lead made of buffers is 34 ps at FF, and macro-input hold fails by about 3 ps.
     - hold fails at FF
     - Lead of at least 45 ps at FF, channel room for hold buffers.
     - FF hold report on macro inputs after the tree and on the final layout.
     - Clock tree stage: the macro branch leads by 54.8 ps at FF and 84.7 ps at SS (run record Clock tree), and by
       62.1 and 97.7 ps on the present netlist (run head2). The sign-off hold check at FF passes at every endpoint
       of the routed database (run after commit a10bcfa). On the final layout of run full1 the macro pins lead the
       earliest register by 59.4 ps at FF, and sign-off hold passes at FF (+1.1 ps worst, not on a macro input). On
       run full2 the lead is 60.1 ps at FF and sign-off hold passes at FF (+7.1 ps worst, a scan link), and on run
       full4 58.0 ps and +4.6 ps (a scan link). On run full5 the flow reports hold by endpoint class: after its ECO
       the macro inputs keep more than 26 ps at FF, the scan links +8.9 ps and the port registers +11.5 ps, and
       sign-off hold at FF is +8.9 ps in both modes. On run full7 the lead is 63.1 ps at FF, and sign-off hold at
       FF is +11.4 ps in both modes (a register-file read port input), after the hold mend before fill.
   * - R15
     - A grid sized for 9.6 mW of macros sees about 45 mW, Liberty power plus 1.2 mW each.
     - IR drop over 3%
     - Grid designed for the sum, macro clocks gated.
     - ``signoff run --only power,ir`` on the workload, ``macro_power_mw`` and ``ir_drop_pct``.
     - Failed on run head4 (7.46% and 8.84%). After the grid rework (run record Power grid), 1.46% on ``VDD`` and
       1.72% on ``VSS`` at 34.0 mW on the workload, run full1; the same drop at 33.7 mW, runs full2, full4,
       full5 and full7.
   * - S1
     - Load into register 5 ends with a cache error, and a store of register 5 waits for a write that never comes.
       Reserved and page-crossing loads alike.
     - deadlock
     - Error loads never leave bits set. Reserved and page-crossing loads set none, and a cache-error load clears its
       bits through its suppressed write events.
     - Bench: cache-error, reserved and page-crossing loads, each followed by a store of its register, watchdog.
       Pipeline model.
     - Pass, run ``errors`` at latencies 4 and 16: a cache-error load, two reserved loads (a lane past the register,
       form 6) and two page-crossing loads (LD1 at 0xFF8, LD2 at 0xFF0) into register 5, each followed by a store of
       register 5, under the watchdog. Pipeline model passes, and finds a deadlock when a cache-error load sends no
       write events.
   * - S2
     - Store of register 5 held for room, then a lane load into register 5. The load writes first. With overlapping
       addresses both wait on each other.
     - data corruption or deadlock
     - Store wait bits copied at acceptance count only older loads. A load's writes wait at the write stage until every
       older store has sent its reads.
     - Bench: ``dc_wreq_ready`` held low, store then lane load of one register at unrelated and overlapping addresses.
       Pipeline model.
     - Pass, run ``order``: 16 stores fill the store address queue with ``dc_wreq_ready`` low, so the store of
       register 5 waits for room before its reads. The lane load into register 5 must not write before the store
       reads. At an unrelated address it must still issue (four rounds). Over the store's bytes it must not fetch,
       with the store at each of the 16 queue entries, and again with six loads between the two. Both models pass
       with the write-stage hold reached. Without it each finds a store reading a register after a younger load wrote
       it, and a store waiting on the live scoreboard deadlocks.
   * - S3
     - Both directions at full rate need one operation a cycle, so the queue needs latency + 8 entries, not half.
       Depth 16 at 24 cycles gives 12.8 GB/s.
     - misses 25.6 GB/s
     - Depth 16. At the 4-cycle L1 latency an entry lives about 13 cycles, so the latency + 8 floor of 12 is not enough.
     - Workload at 4-cycle latency at the chosen depth, both rates.
     - Pass, run ``workload`` at latency 4 and depth 16, both rates 25.60. Depth chosen in the run record Queue depth at
       first synthesis.
   * - S4
     - Three-beat load with beats 1, 0, 2. Beat 2 is written to its slot on the edge on which align reads it.
     - stale register data
     - A slot is read only after the edge that wrote it. The memory model returns X and asserts on a same-edge read and
       write.
     - Bench: all six beat orders of a three-beat load, latency at most 7. Model assertion in every run.
     - Pass, run ``workload`` (all six orders) and run ``order`` (1, 0, 2 at four latencies). The model assertion is
       active in every run.
   * - S5
     - A reset of one domain clears a handshake's held data while the other domain captures it. A mixed record or
       configuration is taken.
     - corrupt record or configuration
     - Held data never reset and reloaded only when the request and the synchronized acknowledge are low. Resets at
       least 4 ``apb_clk`` periods.
     - Bench: each reset alone at minimum length in every cycle of both transfers, with held data asserted stable at
       the receiver from request to acknowledge.
     - Pass, runs ``reset_sweep`` and ``record_sweep``: each reset alone and both at 40 ns, in each of 72 consecutive
       ``clk`` cycles from a ``CONFIG`` write and in each of 64 from an error completion. The configuration is checked through ``CONFIG`` and the exact read limit that follows, and a record must be
       whole or absent, with the next record passing. The sign-off crossings check passes with the held data as
       qualified crossings (commit a10bcfa). ``scripts/held_check.sh`` (in CI) builds the bench with a checker bound
       to the receiving end of each handshake, since the sign-off bench may not reach inside the design.
       From the first receiver edge that samples the request until the acknowledge rises, the held data must not
       change. It passes in all 12 runs, over 556 configuration transfers in ``reset_sweep`` and 347 error records
       in ``record_sweep``. With the sender patched to reload its held data on every send
       (``tests/cases/held_data_reload.patch``), it fails six runs (``forms``, ``errors``, ``reset`` and the three
       ``random`` runs) on the error records, while the bench's own checks pass all runs. The core takes a configuration within three ``clk``
       edges, before the next ``apb_clk`` edge, so at 800 MHz the assertion cannot fail on that handshake. Run
       ``apb`` at a ``clk`` period of 50 ns fails on it with the same patch. The sign-off faults check plants the
       patch and expects the check to fail. Gate simulation and mutants run without the checker.


ECO 1, release 1.3
==================

The change that adds ``ERR_INFO.STORE`` (*Saltmarsh-VLSU specification*, section ECO 1, release 1.3) was reviewed
over the plan, the interface and the RTL patch by working the cases that the change can meet: a store error (reserved
store of forms 5 to 7, load-and-replicate store, page-crossing store), a load error (cache error, reserved load), a
dropped response, a retire error and a drop in one cycle, an overrun while a record is held and while one is in
transfer, a core or APB reset in mid-transfer, a clear racing a new record, the head changing after a retire, and the
four-state start. The RTL change held in each case. The two faults found lay in how the change was checked, and both
contradicted the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 22 10 20 20 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - E1
     - A page-crossing store ends with code 2. ``ERR_INFO`` reads 0x0000780A (``STORE`` 1), as specified, but the
       release bench still takes bit 3 as reserved and fails ``errors`` and ``record_sweep``. With only the mask
       widened, a register block that never loads ``STORE`` passes all 12 runs.
     - change unchecked
     - The bench patch (``eco/tb.patch``) predicts ``STORE`` for every record it expects, checks bit 3 on every
       ``ERR_INFO`` read and adds directed cases for each case above.
     - Bench on the patched copy: every run. Fault ``eco1_store_stuck`` of the ECO's sign-off configuration.
     - Pass, all 12 runs of the patched bench on the patched RTL. With ``STORE`` stuck at 0, ``errors``, ``reset``,
       ``record_sweep`` and the three random runs fail (``page-crossing store: ERR_INFO 00007802, expected STORE 1``),
       and with ``STORE`` taken from the next head entry the same runs fail.
   * - E2
     - The held-data checker is bound to the error handshake with 65 bits, so ``err_data[65]`` is not checked. With
       bit 65 taken from the live flop instead of the held register, the release checker passes while the request
       waits for its acknowledge. ``scripts/held_check.sh`` also read only the release's design description.
     - crossing unchecked
     - The bench patch binds the checker with 66 bits. ``scripts/held_check.sh`` and its self-test take the design
       description from ``DESIGN_JSON``, and the ECO's sign-off fault and CI run them on the patched copy.
     - ``DESIGN_JSON=build/vlsu_eco1/src/design.json scripts/held_check.sh`` and its self-test.
     - Pass, 12 runs and 1,486 transfers checked on the patched copy. The self-test's planted reload fails six runs
       with 66-bit held data in the log.

Further bench cases
===================

Two cases came after the review and have no row. The count wrap found by the pipeline model (*Saltmarsh-VLSU
specification*, section Count wrap) is covered by run ``errors``, in which 80 reserved stores follow a store held in
the store address queue and dispatch must stop before the 64th, and by run ``order``, in which 72 loads pass two held
stores. Read limits above 32 are covered by run ``apb``, which sets ``RD_LIMIT`` to 40 and 35 at a cache latency of 70
cycles and checks that exactly ``RD_LIMIT`` + 1 reads are outstanding at the peak.

Sign-off checks
===============

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Check
     - Result
     - Run
   * - testbench
     - 12 of 12 runs pass
     - commit b33c56e
   * - coverage
     - 100% of lines, 99.7% of branches. The branch not taken is the reset synchronizer's ``scan_mode`` bypass,
       because every run holds ``scan_mode`` at 0.
     - commit b33c56e
   * - mutants
     - 29 of 30 caught, and 19 of 20 in the control logic
     - commit b33c56e
   * - gate simulation
     - all 12 runs from three random starts and from all ones, on the synthesized and the routed netlist
     - run full7 (first on the routed database before the ECO, commit a10bcfa)
   * - equivalence, RTL comparison
     - pass
     - as above
   * - structure, crossings
     - pass
     - as above

   * - timing, electrical, clocks
     - pass in both modes at SS, TT and FF: setup +63.7 ps at SS, hold +11.4 ps at FF, clock-pin slew 49.4 ps
     - run full7
   * - power, IR drop
     - 33.7 mW on the workload at TT; drop 1.46% on ``VDD`` and 1.72% on ``VSS``
     - run full7
   * - DRC, LVS, routing
     - clean; the DRC deck runs on the tool's sample of 40 of 200 windows, and on more samples by seed
     - run full7

The whole sign-off run of run full7 ends SIGNOFF PASS (see its run record), and every own check of the project
passes on the same run, the correlation (0 of 200 paths over 5%, worst +3.97%) and the stage margins among them.

With ECO 1, run full8 gives the same results on both configurations: the patched bench passes its 12 runs on the
patched RTL and on the routed netlist, with 29 of 30 mutants caught (19 of 20 in control) and the same two survivors,
100% of lines and 99.7% of branches; ``frozen``, ``equiv`` and ``rtl`` pass on the patched layout; setup +64.4 ps at
SS, hold +11.4 ps at FF, clock-pin slew 49.3 ps; 33.7 mW and the same drops. Every own check passes on the ECO's
layout, the stage margins excepted, which are not judged there.

Mutants that survive
====================

Both survivors leave every output unchanged, so no test can catch them.

``rtl/vlsu_sram_64x64.sv``, ``~reset`` stuck at 1 in ``write_enable`` (store beat buffer bank 1)
  A store-buffer write can then reach the macro while the core domain is in reset. Reads stay blocked in reset. The
  reset empties the store address queue and the drain, and after the reset a slot is read only once it has been
  written again, so the stray write is never read.

``rtl/vlsu_ld_align.sv``, ``beat == 2`` stuck at 1 in ``high_en``
  Beats 0 and 1 then also write assembly bytes 64 - ``off`` to 63. A one- or two-beat load never reads them, because
  ``off + len`` <= 64 for such a load. A three-beat load's beat 2 writes those bytes again before the permute reads
  them.
