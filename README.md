# Saltmarsh-VLSU

Saltmarsh-VLSU is the SIMD structure load/store unit of a mobile CPU core. It executes the interleaved structure loads
and stores (LD1 to LD4 and ST1 to ST4), the load-and-replicate forms and the single-lane forms, moving up to 64 bytes an
operation between the L1 data cache (256-bit beats) and the SIMD register file (two 128-bit write ports and two read
ports). Eight 64x64 two-port SRAM macros stage the beats. The block is `vlsu`, one flat block in ASAP7 for 800 MHz at
the slow corner (SS, 0.63 V, 100 C). The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the hand-off in `doc/integration.rst`, the flow in `doc/flow_library.rst` and the review table in
`doc/design_review.rst`.

![Routed vlsu block of run full7, 190.6 x 95.3 um](runs/vlsu_layout.png)

The routed block of run full7: placement density in 2 um bins (dark under 45%, light 75% and over), the eight macros
along the north edge, the monitor keep-out hatched in red, and the supply straps on M8 and M9 (`make image`).

## Targets and results

Figures come from run full7 (`runs/signoff_full7.rst`): `make signoff SIGNOFF_ARGS=--record THREADS=12` at commit
1e208fa (RTL frozen at 92a6e39), ending with a whole sign-off run in both modes at SS, TT and FF and the own checks.
Its stages up to the ECO are those of run full6 (`runs/signoff_full6.rst`), built from an empty folder at commit
5c36002, since their inputs did not change. Figures that rest on the typical-only SRAM model are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 800 MHz at SS with OCV | WNS +63.7 ps at SS | signoff slack |
| Hold | no negative slack | +11.4 ps at FF (+17.7 at TT, +25.5 at SS), both modes; the flow keeps 6 ps at FF for flat timing | signoff slack |
| Load and store throughput | at least 25.6 GB/s each | 25.60 and 25.60 GB/s | bench workload |
| Load latency | at most 7 cycles | 6 cycles (4 in order) | bench workload |
| Size | about 48,000 cells, corrected to about 43,400 at synthesis | 43,407 synthesized, 48,899 routed, QUEUE_DEPTH 16 | signoff |
| Outline at freeze | 2:1 at 52% starting utilization; die at most 18,163 um2 | die 190.566 x 95.310 um (18,162.8 um2) | signoff goals |
| Scan | 16 chains, at most 600 flops | 15 of at most 585 on clk, 1 of 122 on apb_clk; all 16 shift on the routed netlist | own script |
| Floorplan | pin edges, keep-out, macro row, M2 to M7 for signals | own floorplan check passes (CI); abstract read back | make views |
| Vt mix | SLVT at most 25% of cells | 8.1% | own script |
| Testbench, mutants, coverage | all runs pass; 85% of 30, 70% of 20 in control; 90% lines and branches | 12 of 12 (also on the routed netlist); 29 of 30, 19 of 20; 100% and 99.7% | signoff bench, gatesim, mutants, coverage |
| Held data, X after reset | stable from request to acknowledge; no unknown control output | 1,378 transfers checked; none in 218 cycles | scripts/held_check.sh, scripts/xcheck.sh (CI) |
| Static IR drop | 3% per rail | 1.46% VDD, 1.72% VSS | signoff ir |
| Clock-path slew | 80 ps at SS | 70.3 ps (60.7 TT, 58.8 FF) | own script |
| Port registers; macro clock lead | within 30 ps of the mean; 45 ps at FF | worst -20.5 ps at SS; 63.1 ps (estimate) | own script |
| Correlation | 200 worst paths within 5% | 0 over, worst +3.97%, mean +0.08%, sd 1.36% | own script |
| Stage margins | no endpoint meeting its margin fails | none fails (55 ps after the tree) | own script |
| Timing models | port timing within 2 ps of flat timing | worst 1.55 ps (SS), 1.45 (TT), 1.44 (FF) | make views |
| DRC, LVS, routing | clean | clean on every window read (163 of 200: the whole run and 10 more seeds); LVS clean; no router marker | signoff, drc by seed |
| Power | on the workload | 33.7 mW at TT (estimate) | signoff power |

## Test command

```
make ci
```

`.ci/run` installs what CI needs and calls it: the sign-off tool's `lock`, `design`, `bench`, `mutants` and `coverage`
checks, the four-state and held-data checks with their self-tests, the flow through global placement with
`signoff run --early`, and the self-tests of the floorplan check and the flow's guards. On clean clones with an empty
HOME it passed 8 of 8 steps at commit 03aac3b (the flow of run full6, 22 minutes on 3 threads beside that run) and
at commit 806ddef (the flow of run full7, 20 minutes on 6 threads beside runs of the DRC check).

`make signoff` rebuilds every result from the committed files (about 2 hours 50 minutes on 12 threads from an empty
build folder: run full6 took 2 hours 20 minutes, and the final stage with the hold mend 30 minutes more in run full7;
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). Other targets: `make place`, `make views` and `make test-views`, `make image`, `make model` and
`make model-faults` (rumur, outside CI), `make grid-trial`, `make own-rc-fit`, `make own-correlation-classes` (the
correlation paths stage by stage, by net class) and `make own-checks-selftest` (each own check failing on a bad
input).

## Tools

- `signoff`, the project's sign-off command (`signoff/vlsu.toml`, with the specification's limits in
  `signoff/vlsu.limits.toml`). Only its SIGNOFF PASS counts as signed off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus Verilog 13, and the ASAP7 platform of
  OpenROAD-flow-scripts under `$FLOW_HOME`.
- rumur from Debian's packages for `make model`.

## Status

Run full7 ends SIGNOFF PASS from the sign-off command in both modes at SS, TT and FF, and every own check of the
same run passes, the correlation (0 of 200 paths over 5%, worst +3.97%) and the stage margins among them. By the
specification's definition the block is **signed off** on run full7. `signoff run signoff/vlsu.toml --release` on its
layout ends SIGNOFF PASS with 30 checks passed, the record compared 18 of 18 (`runs/release_1.2.rst`).
`signoff/pending` is empty.

**Release 1.2** is declared at the commit that adds this paragraph, tagged `v1.2` in this repository: the routed block
of run full7 with its views and the integration notes (`doc/integration.rst`). Releases 1.1 (run full5, not signed
off) and 1.0 (run full4) are superseded.

Closed: specification, interface and review; protocol models; RTL (frozen at 92a6e39) with bench, coverage and
mutants in CI; constraints by mode; the flow from synthesis to GDS and views, rebuilt by `make signoff`; the
correlation of the global-route estimate with extraction, by a drive plan that reaches the check's paths and buffers
weak drivers with no stronger variant; stage margins taken again from run full5; hold repair that keeps each stage's
setup margin, and a hold mend before fill that keeps more than 6 ps at FF for flat timing at the chip.

Open (details in the run records of full6 and full7 and the release record):
- stage margins: the tree's worst near-critical loss (62.5 ps) is 7.5 ps over its margin of 55 ps, and the
  placement's (140.6 ps) 0.6 ps over 140 ps; no endpoint fails, and the margins were not changed again;
- DRC: the sign-off deck reads 40 of 200 windows a run; on full7's layout the whole run and seeds 2 to 12 all pass,
  and 163 windows are counted as read; 37, mostly along the east edge, the macro row and the keep-out, are unread
  (seed 8's clips could not be placed by `scripts/drc_windows.py` and are not counted);
- the final stage's hold mend needed three tries, since new buffers took the access points of two neighbouring pins
  (DRT-1231); each try costs about ten minutes;
- the timing models' reset arcs hold only the latest delay, and their earliest clock-to-output arcs rest on an
  `sdf_cond` that another Liberty reader may merge; capture mode is not timed; the held-data check cannot fail on the
  configuration handshake at the bench's clocks.
