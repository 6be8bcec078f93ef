# Saltmarsh-VLSU

Saltmarsh-VLSU is the SIMD structure load/store unit of a mobile CPU core. It executes the interleaved structure loads
and stores (LD1 to LD4 and ST1 to ST4), the load-and-replicate forms and the single-lane forms, moving up to 64 bytes an
operation between the L1 data cache (256-bit beats) and the SIMD register file (two 128-bit write ports and two read
ports). Eight 64x64 two-port SRAM macros stage the beats. The block is `vlsu`, one flat block in ASAP7 for 800 MHz at
the slow corner (SS, 0.63 V, 100 C). The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the hand-off in `doc/integration.rst`, the flow in `doc/flow_library.rst` and the review table in
`doc/design_review.rst`.

Release 1.3 is release 1.2 with ECO 1, a late change of function made on release 1.2's routed database: `ERR_INFO`
bit 3, `STORE`, tells whether the recorded error belongs to a store (*Saltmarsh-VLSU interface*, section Registers).
The frozen RTL and bench stay in `rtl/` and `tb/`; the change is `eco/rtl.patch` and `eco/tb.patch`, which make
applies to a copy, and the layout change is the ECO's make stages (*Saltmarsh-VLSU flow library*, section
Functional ECO).

![Routed vlsu block with ECO 1, run full8, 190.6 x 95.3 um](runs/vlsu_eco1_layout.png)

The routed block with ECO 1 (run full8): placement density in 2 um bins (dark under 45%, light 75% and over), the
eight macros along the north edge, the monitor keep-out hatched in red, and the supply straps on M8 and M9
(`make eco1-image`).

## Targets and results

Figures come from run full8 (`runs/signoff_full8.rst`), which built release 1.2 from an empty folder at commit
7d290eb (`make views`), then ran `make signoff SIGNOFF_ARGS=--record THREADS=12` at commit 01596d3 in the same
folder: ECO 1 on release 1.2's final database, and the sign-off command and own checks on both layouts. Release 1.2's
rebuilt DEF is identical to that of run full7. The ECO's figures are given; release 1.2's differ only where the
table says. Figures that rest on the typical-only SRAM model are estimates.

| Target | Specification | Measured (ECO 1) | Source |
|---|---|---|---|
| Core clock | 800 MHz at SS with OCV | WNS +64.4 ps at SS (release 1.2 +63.7) | signoff slack |
| Hold | no negative slack; the flow keeps 6 ps at FF for flat timing | +11.4 ps at FF (+18.5 at TT, +25.4 at SS), both modes | signoff slack, goals |
| Load and store throughput | at least 25.6 GB/s each | 25.60 and 25.60 GB/s | bench workload |
| Load latency | at most 7 cycles | 6 cycles (4 in order) | bench workload |
| Size | about 48,000 cells, corrected to about 43,400 at synthesis | 43,388 synthesized, 48,909 routed (release 1.2 43,407 and 48,899), QUEUE_DEPTH 16 | signoff |
| ECO 1 | cells and nets from the copied cone | 12 cells added, 2 removed, 0 moved; 60 nets rerouted (goals 12, 2, 0, 80) | signoff frozen, goals |
| Outline at freeze | 2:1 at 52% starting utilization; die at most 18,163 um2 | die 190.566 x 95.310 um (18,162.8 um2) | signoff goals |
| Scan | 16 chains, at most 600 flops | 15 of at most 587 on clk, 1 of 123 on apb_clk; all 16 shift on the routed netlist | own script |
| Floorplan | pin edges, keep-out, macro row, M2 to M7 for signals | own floorplan check passes (CI); abstract read back | make views |
| Vt mix | SLVT at most 25% of cells | 8.1% | own script |
| Testbench, mutants, coverage | all runs pass; 85% of 30, 70% of 20 in control; 90% lines and branches | 12 of 12 (also on the routed netlist); 29 of 30, 19 of 20; 100% and 99.7% | signoff bench, gatesim, mutants, coverage |
| Held data, X after reset | stable from request to acknowledge; no unknown control output | 1,486 transfers checked; none in 218 cycles | scripts/held_check.sh, scripts/xcheck.sh (CI) |
| Static IR drop | 3% per rail | 1.46% VDD, 1.72% VSS | signoff ir |
| Clock-path slew | 80 ps at SS | 70.3 ps (60.8 TT, 58.9 FF) | own script |
| Port registers; macro clock lead | within 30 ps of the mean; 45 ps at FF | worst -20.4 ps at SS; 63.0 ps (estimate) | own script |
| Correlation | 200 worst paths within 5% | 0 over, worst +3.97%, mean +0.08%, sd 1.36% | own script |
| Stage margins | no endpoint meeting its margin fails | release 1.2: none fails (55 ps after the tree); not judged on the ECO, which reruns no stage | own script |
| Timing models | port timing within 2 ps of flat timing | worst 1.55 ps (SS), 1.45 (TT), 1.44 (FF) | make eco1-views |
| DRC, LVS, routing | clean | clean on every window read: 132 of 200 on the ECO's layout (the whole run and seeds 2, 10, 12, 13, 14), among them 5 of the 6 that hold new cells; release 1.2 163 of 200; LVS clean; no router marker | signoff, drc by seed |
| Power | on the workload | 33.7 mW at TT (estimate) | signoff power |

## Test command

```
make ci
```

`.ci/run` installs what CI needs and calls it: the sign-off tool's `lock`, `design` and `bench` checks on release
1.2 (`signoff/vlsu.toml`) and on ECO 1's patched copy (`signoff/vlsu_eco1.toml`, with `mutants` and `coverage`), the
four-state check on both, the held-data check and its self-test on the patched copy, the four-state self-test, the
flow through global placement with `signoff run --early`, and the self-tests of the floorplan check and the flow's
guards. On clean clones with an empty HOME it passed 11 of 11 steps at commit 75518fb in 24 minutes on 3 threads,
beside a sign-off run on 12, and at the release commit c08cdd0 in 29 minutes on 8 threads, over the 20 minutes that
CI aims at (the flow to global placement took 15 minutes of it).

`make signoff` rebuilds every result from the committed files: release 1.2 to its views, ECO 1 to its views, the
sign-off command on both configurations side by side, and the own checks of both layouts. Run full8 measured, on 12
threads, 2 hours 19 minutes for release 1.2 from an empty folder to its views, then 18 minutes for the ECO's stages,
14 for its views, 30 for the two sign-off runs and 57 for the own checks of both layouts, about 4 hours 20 minutes
in all. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. Other targets: `make eco-src`, `make eco1`,
`make eco1-views`, `make eco1-image`, `make own-checks-eco1`, `make place`, `make views` and `make test-views`,
`make image`, `make model` and `make model-faults` (rumur, outside CI), `make grid-trial`, `make own-rc-fit`,
`make own-correlation-classes` and `make own-checks-selftest` (each own check failing on a bad input).

## Tools

- `signoff`, the project's sign-off command (`signoff/vlsu.toml` for release 1.2 and `signoff/vlsu_eco1.toml` for
  ECO 1, both with the specification's limits in `signoff/vlsu.limits.toml`). Only its SIGNOFF PASS counts as signed
  off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus Verilog 13, `patch`, and the ASAP7
  platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
- rumur from Debian's packages for `make model`.

## Status

Run full8 ends SIGNOFF PASS from the sign-off command on both configurations, `vlsu` (release 1.2, 28 passed) and
`vlsu-eco1` (ECO 1, 29 passed, with `frozen`, `equiv` and `rtl` proving the patched layout against release 1.2's
database and the patched RTL), in both modes at SS, TT and FF, and every own check of both layouts passes. By the
specification's definition the block with ECO 1 is **signed off** on run full8. `signoff run signoff/vlsu_eco1.toml
--release` on its layout ends SIGNOFF PASS with 31 checks passed, lock 2 of 2, the record compared 18 of 18 and the
ECO's goals 10 of 10 (`runs/release_1.3.rst`). `signoff/pending` is empty.

**Release 1.3** is declared at the commit that adds this paragraph, tagged `v1.3` in this repository: the routed block
of run full8 with ECO 1, its views and the integration notes (`doc/integration.rst`). Release 1.2 (run full7, the
same database as full8's release build) stays buildable with `make views`.

Closed: specification, interface and review, ECO 1 included; protocol models; RTL (frozen at 92a6e39) with bench,
coverage and mutants, and ECO 1's patches with theirs, in CI; constraints by mode; the flow from synthesis to GDS and
views, and the functional ECO as make stages on the released database, rebuilt by `make signoff`.

Open (details in the run records of full6, full7 and full8 and the release records):
- run full8 is two make invocations in one build folder, release 1.2 from empty at 7d290eb and `make signoff` at
  01596d3, which rebuilt none of its stages; one invocation from an empty folder (about 4 hours 20 minutes) has not been run;
- stage margins of release 1.2's flow, which the ECO does not reopen: the tree's worst near-critical loss (62.5 ps)
  is 7.5 ps over its margin of 55 ps, and the placement's (140.6 ps) 0.6 ps over 140 ps; no endpoint fails. They are
  not judged on the ECO, which reruns no stage;
- DRC: the sign-off deck reads 40 of 200 windows a run; release 1.2's layout has 163 windows read and 37 unread, and
  the ECO's layout 132 read and 68 unread, among them window (0, 5), which holds two of the new gates;
- release 1.2's final stage needs three tries, since its hold mend's buffers took the access points of two
  neighbouring pins (DRT-1231), about ten minutes each; the ECO's route ran once;
- the timing models' reset arcs hold only the latest delay, and their earliest clock-to-output arcs rest on an
  `sdf_cond` that another Liberty reader may merge; capture mode is not timed; the held-data check cannot fail on the
  configuration handshake at the bench's clocks.
