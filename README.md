# Saltmarsh-VLSU

Saltmarsh-VLSU is the SIMD structure load/store unit of a mobile CPU core. It executes the interleaved structure loads
and stores (LD1 to LD4 and ST1 to ST4), the load-and-replicate forms and the single-lane forms, moving up to 64 bytes an
operation between the L1 data cache (256-bit beats) and the SIMD register file (two 128-bit write ports and two read
ports). Eight 64x64 two-port SRAM macros stage the beats. The block is `vlsu`, one flat block in ASAP7 for 800 MHz at
the slow corner (SS, 0.63 V, 100 C). The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the hand-off in `doc/integration.rst`, the flow in `doc/flow_library.rst` and the review table in
`doc/design_review.rst`.

The delivered layout is release 1.2 with two late changes of function, each made on the routed database before it. ECO 1
adds `ERR_INFO` bit 3, `STORE`. ECO 2 sends an error lost while a record is in transfer to `ERR_OVERRUN` on its own,
without waiting for a later error (*Saltmarsh-VLSU interface*, section Registers). The frozen RTL and bench stay in
`rtl/` and `tb/`. The changes are `eco/rtl.patch` and `eco/tb.patch` (ECO 1), then `eco/rtl2.patch` and `eco/tb2.patch`
(ECO 2), which make applies in order to a copy, and the layout changes are the ECOs' make stages (*Saltmarsh-VLSU flow
library*, section Functional ECO). The abstract leaves the monitor keep-out open below M5 (*Saltmarsh-VLSU integration
notes*, section Keep-out).

![Routed vlsu block with ECO 1 and ECO 2, run eco2a, 190.6 x 95.3 um](runs/vlsu_eco2_layout.png)

The routed block with both ECOs (run eco2a): placement density in 2 um bins (dark under 45%, light 75% and over), the
eight macros along the north edge, the monitor keep-out hatched in red, and the supply straps on M8 and M9 (`make
eco2-image`).

## Targets and results

Figures come from two runs, recorded in `runs/signoff_full9.rst` and `runs/signoff_eco2a.rst`. Run full9 is one `make
THREADS=12 signoff SIGNOFF_ARGS=--record` from an empty folder at commit 2c294e1, which built release 1.2 and ECO 1 and
signed off both. Run eco2a made ECO 2 at commit 2e408de on 4 threads in a copy of full9's build folder, whose stamps all
matched, then wrote its views and ran `signoff run signoff/vlsu_eco2.toml --record` and its own checks at commit
7d808c6, which changed only the bench's model. The table gives ECO 2's figures, with release 1.2's or ECO 1's where they
differ. Figures that rest on the typical-only SRAM model are estimates.

| Target | Specification | Measured (ECO 2) | Source |
|---|---|---|---|
| Core clock | 800 MHz at SS with OCV | WNS +63.6 ps at SS (release 1.2 +63.7, ECO 1 +64.4) | signoff slack |
| Hold | no negative slack; the flow keeps 6 ps at FF for flat timing | +11.0 ps at FF (+17.3 at TT, +23.9 at SS), both modes | signoff slack, goals |
| Load and store throughput | at least 25.6 GB/s each | 25.60 and 25.60 GB/s | bench workload |
| Load latency | at most 7 cycles | 6 cycles (4 in order) | bench workload |
| Size | about 48,000 cells, corrected to about 43,400 at synthesis | 43,756 synthesized (ECO 2's copy), 48,925 routed (release 1.2 43,407 and 48,899), QUEUE_DEPTH 16 | signoff |
| ECO 2 | cells and nets from the patch and its change list | 67 cells added (64 gates, 3 buffers), 51 removed, 0 moved; 246 nets rerouted (goals 67, 51, 0, 364) | signoff frozen, goals |
| Outline at freeze | 2:1 at 52% starting utilization; die at most 18,163 um2 | die 190.566 x 95.310 um (18,162.8 um2) | signoff goals |
| Scan | 16 chains, at most 600 flops | 15 of at most 587 on clk, 1 of 123 on apb_clk; all 16 shift on the routed netlist | own script |
| Floorplan and abstract | pin edges, keep-out, macro row, M2 to M7 for signals; abstract ready for the core | own floorplan check passes (CI); abstract read back with 1,459 pins in place and the keep-out open below M5 | make eco2-views |
| Vt mix | SLVT at most 25% of cells | 8.1% | own script |
| Testbench, mutants, coverage | all runs pass; 85% of 30, 70% of 20 in control; 90% lines and branches | bench 16 of 16, gate level 24 of 24; 29 of 30, 20 of 20; 100% and 99.7% | signoff bench, gatesim, mutants, coverage |
| Held data, X after reset | stable from request to acknowledge; no unknown control output | 1,607 transfers checked; none in 218 cycles | scripts/held_check.sh, scripts/xcheck.sh (CI) |
| Static IR drop | 3% per rail | 1.44% VDD, 1.69% VSS | signoff ir |
| Clock-path slew | 80 ps at SS | 70.3 ps (61.2 TT, 59.3 FF) | own script |
| Port registers; macro clock lead | within 30 ps of the mean; 45 ps at FF | worst -20.5 ps at SS; 63.1 ps (estimate) | own script |
| Correlation | 200 worst paths within 5% | 0 over, worst +3.86%, mean +0.07%, sd 1.35% | own script |
| Stage margins | no endpoint meeting its margin fails | release 1.2 (run full9): none fails; not judged on the ECOs, which rerun no stage | own script |
| Timing models | port timing within 2 ps of flat timing | worst 1.55 ps (SS), 1.45 (TT), 1.44 (FF) | make eco2-views |
| DRC, LVS, routing | clean | clean on every window read: 124 of 200 on ECO 2's layout (the run and seeds 2, 10, 12, 13), 7 of the 9 that hold new cells among them; LVS clean; no router marker | signoff, drc by seed |
| Power | on the workload | 33.2 mW at TT (estimate) | signoff power |

## Test command

```
make ci
```

`.ci/run` installs what CI needs and calls it: the sign-off tool's `lock`, `design` and `bench` checks on release 1.2
(`signoff/vlsu.toml`) and on the copy with both ECOs' patches (`signoff/vlsu_eco2.toml`, with `mutants` and `coverage`),
the four-state check on both, the held-data check and its self-test on the patched copy, the four-state self-test, the
flow through global placement with `signoff run --early`, and the self-tests of the floorplan check and the flow's
guards. On a clean clone with an empty HOME it passed 11 of 11 steps at commit 7d808c6 in 31 minutes on 3 threads,
beside the sign-off command on 9, over the 20 minutes that CI aims at (the flow to global placement took 14 minutes of
it).

`make signoff` rebuilds every result from the committed files: release 1.2, ECO 1 and ECO 2, ECO 2's views, the sign-off
command on the delivered layout (`vlsu-eco2`) and its own checks. `make signoff-all` signs off all three layouts of the
chain side by side. Measured in run full9 on 12 threads: release 1.2 to its views 1 hour 35 minutes and ECO 1 16
minutes; in run eco2a: ECO 2 38 minutes on 4 threads, its views 12 minutes on 3, the sign-off command 28 minutes on 9
and the own checks 20 minutes. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. Other targets: `make eco2-src`, `make
eco2`, `make eco2-views`, `make eco2-image`, `make own-checks-eco2`, the same for `eco1`, `make place`, `make views` and
`make test-views` (the abstract's pin plan and keep-out faults), `make image`, `make model` and `make model-faults`
(rumur, outside CI), `make grid-trial`, `make own-rc-fit`, `make own-correlation-classes` and `make own-checks-selftest`
(each own check failing on a bad input).

## Tools

- `signoff`, the project's sign-off command (`signoff/vlsu.toml` for release 1.2, `signoff/vlsu_eco1.toml` for ECO 1
  and `signoff/vlsu_eco2.toml` for ECO 2, all with the specification's limits in `signoff/vlsu.limits.toml`). Only its
  SIGNOFF PASS counts as signed off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus Verilog 13, `patch`, and the ASAP7
  platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
- rumur from Debian's packages for `make model`.

## Status

Run eco2a ends SIGNOFF PASS from the sign-off command on `vlsu-eco2` (ECO 2, 30 passed, with `frozen`, `equiv` and `rtl`
proving the patched layout against ECO 1's database and the patched RTL), in both modes at SS, TT and FF, and every own
check of its layout passes. Run full9 ends SIGNOFF PASS on `vlsu` (release 1.2, 28 passed) and `vlsu-eco1` (ECO 1, 29
passed), with every own check of both layouts. By the specification's definition the block with ECO 1 and ECO 2 is
**signed off** on run eco2a. `signoff run signoff/vlsu_eco2.toml --release` on its layout ends SIGNOFF PASS with 31
checks passed, lock 2 of 2, the record compared 18 of 18 and the ECO's goals 10 of 10 (`runs/release_1.4.rst`).

**Release 1.4** is declared at the commit that adds this paragraph, tagged `v1.4` in this repository: the routed block
of run eco2a with ECO 1 and ECO 2, its views with the abstract open over the keep-out, and the integration notes
(`doc/integration.rst`). Release 1.3 is ECO 1's layout, rebuilt by run full9 with the same figures as full8, and `make
eco1-views` builds it (not run again since the ECO scripts changed). Release 1.2 stays buildable with `make views`.

`signoff/pending` is empty.

Closed: specification, interface and review, both ECOs included; protocol models; RTL (frozen at 92a6e39) with bench,
coverage and mutants, and the ECOs' patches with theirs, in CI; constraints by mode; the flow from synthesis to GDS and
views, the functional ECOs as make stages on the database before each, the abstract with the monitor keep-out open below
M5, and one `make signoff` from an empty folder (run full9, at 2c294e1, before ECO 2 existed).

Open (details in the run records of full9 and eco2a and the release records):
- ECO 2 was made in a copy of full9's build folder, after the ECO scripts had changed. Their stamps make a fresh build
  rerun ECO 1's patch and route with the new scripts. ECO 1's patch came out identical, but one `make signoff` from an
  empty folder at the release commit (release 1.2, ECO 1 and ECO 2, about 4 hours on 12 threads) has not been run;
- ECO 2 copied the input cones of 40 held-data flops whose enable branches the search for nets to drive anew did not
  take, so it added more gates than the change needs (proved equal by `equiv`);
- stage margins of release 1.2's flow, which the ECOs do not reopen: the tree's worst near-critical loss (62.5 ps) is
  7.5 ps over its margin of 55 ps, and the placement's (140.6 ps) 0.6 ps over 140 ps; no endpoint fails;
- DRC: the sign-off deck reads 40 of 200 windows a run; ECO 2's layout has 124 windows read and 76 unread, among them
  windows (0, 6) and (2, 5), which hold one new gate each; ECO 1's layout has 132 read and release 1.2's 163;
- release 1.2's final stage needs three tries, since its hold mend's buffers took the access points of two
  neighbouring pins (DRT-1231);
- the interface's rules on dispatch capacity, the store distance, a response in its request's cycle, the first write
  beat and the read limit were written from cases observed on the design and were not simulated again here; the
  crossing bounds were read off the synchronizers and handshakes of the RTL, not measured at the worst phase;
- the bench leaves the error registers unjudged for errors that arrive before the crossing settles after an APB
  reset, and makes the same assumption, not seen to fail, after a `STATUS` clear while the crossing is busy and after
  a core reset; its 300 ns settle bound rests on simulation; the directed check that a core reset drops a pending
  overrun also passes on release 1.3;
- a chip-level placer that checks overlaps still reports the monitor as overlapping the block's outline, because the
  kit's technology LEF has no overlap layer, so the monitor is placed as a fixed instance;
- the timing models' reset arcs hold only the latest delay, and their earliest clock-to-output arcs rest on an
  `sdf_cond` that another Liberty reader may merge; capture mode is not timed; the held-data check cannot fail on the
  configuration handshake at the bench's clocks;
- CI takes longer than the 20 minutes it aims at.
