# Saltmarsh-VLSU

Saltmarsh-VLSU is the SIMD structure load/store unit of a mobile CPU core. It executes the interleaved structure loads
and stores (LD1 to LD4 and ST1 to ST4), the load-and-replicate forms and the single-lane forms, moving up to 64 bytes an
operation between the L1 data cache (256-bit beats) and the SIMD register file (two 128-bit write ports and two read
ports). Eight 64x64 two-port SRAM macros stage the beats. The block is `vlsu`, one flat block in ASAP7 for 800 MHz at
the slow corner (SS, 0.63 V, 100 C). The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the hand-off in `doc/integration.rst`, the flow in `doc/flow_library.rst` and the review table in
`doc/design_review.rst`.

![Routed vlsu block of run full5, 190.6 x 95.3 um](runs/vlsu_layout.png)

The routed block of run full5: placement density in 2 um bins (dark under 45%, light 75% and over), the eight macros
along the north edge, the monitor keep-out hatched in red, and the supply straps on M8 and M9 (`make image`).

## Targets and results

Figures come from run full5 (`runs/signoff_full5.rst`): `make signoff SIGNOFF_ARGS=--record THREADS=12` from an empty
build folder at commit acf18e0 (RTL frozen at 92a6e39), ending with a whole sign-off run in both modes at SS, TT
and FF and the own checks. Figures that rest on the typical-only SRAM model are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 800 MHz at SS with OCV | WNS +69.3 ps at SS after the routed ECO | signoff slack |
| Hold | no negative slack | +8.9 ps at FF (+17.3 at TT, +30.5 at SS), both modes; the flow keeps 6 ps at FF for flat timing | signoff slack |
| Load and store throughput | at least 25.6 GB/s each | 25.60 and 25.60 GB/s | bench workload |
| Load latency | at most 7 cycles | 6 cycles (4 in order) | bench workload |
| Size | about 48,000 cells, corrected to about 43,400 at synthesis | 43,407 synthesized, 48,635 routed, QUEUE_DEPTH 16 | signoff |
| Outline at freeze | 2:1 at 52% starting utilization; die at most 18,163 um2 | die 190.566 x 95.310 um (18,162.8 um2) | signoff goals |
| Scan | 16 chains, at most 600 flops | 15 of at most 585 on clk, 1 of 122 on apb_clk; all 16 shift on the routed netlist | own script |
| Floorplan | pin edges, keep-out, macro row, M2 to M7 for signals | own floorplan check passes (CI); abstract read back | make views |
| Vt mix | SLVT at most 25% of cells | 8.1% | own script |
| Testbench, mutants, coverage | all runs pass; 85% of 30, 70% of 20 in control; 90% lines and branches | 12 of 12 (also on the routed netlist); 29 of 30, 19 of 20; 100% and 99.7% | signoff bench, gatesim, mutants, coverage |
| Held data, X after reset | stable from request to acknowledge; no unknown control output | 1,378 transfers checked; none in 218 cycles | scripts/held_check.sh, scripts/xcheck.sh (CI) |
| Static IR drop | 3% per rail | 1.46% VDD, 1.72% VSS | signoff ir |
| Clock-path slew | 80 ps at SS | 70.3 ps (59.6 TT, 57.7 FF) | own script |
| Port registers; macro clock lead | within 30 ps of the mean; 45 ps at FF | worst -21.1 ps at SS; 60.0 ps (estimate) | own script |
| Correlation | 200 worst paths within 5% | **miss**: 1 path over, worst +5.71%, mean +0.41%, sd 1.63% | own script |
| Stage margins | no endpoint meeting its margin fails | **miss as written**: no endpoint ends under 50 ps, so the margins have no base (none fails) | own script |
| Timing models | port timing within 2 ps of flat timing | worst 1.44 ps (SS), 1.33 (TT), 1.26 (FF) | make views |
| DRC, LVS, routing | clean | clean on every window read (174 of 200 over 20 seeds); LVS clean; no router marker | signoff, drc by seed |
| Power | on the workload | 33.7 mW at TT (estimate) | signoff power |

## Test command

```
make ci
```

`.ci/run` installs what CI needs and calls it: the sign-off tool's `lock`, `design`, `bench`, `mutants` and `coverage`
checks, the four-state and held-data checks with their self-tests, the flow through global placement with
`signoff run --early`, and the self-tests of the floorplan check and the flow's guards. On clean clones with an empty
HOME it passed 8 of 8 steps at commit 496b052 (the flow of run full5, 27 minutes on 3 threads) and at commit f2c965c
(release 1.1, 18 minutes on 8 threads).

`make signoff` rebuilds every result from the committed files (3 hours on 12 threads; `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`). Other targets: `make place`, `make views` and `make test-views`, `make image`, `make model` and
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

Run full5 ends SIGNOFF PASS from the sign-off command in both modes at SS, TT and FF, and `signoff run
signoff/vlsu.toml --release` on its layout ends SIGNOFF PASS with 30 checks passed (`runs/release_1.1.rst`). Two own
checks of the same run fail, so by the specification's definition the block is **not signed off**. Both stand in
`signoff/pending`.

**Release 1.1** is declared at the commit that adds this paragraph, tagged `v1.1` in this repository: the routed block
of run full5 with its views and the integration notes (`doc/integration.rst`). It is released as not signed off.
Release 1.0 (run full4, tag `v1.0`) is superseded.

Closed: specification, interface and review; protocol models; RTL (frozen at 92a6e39) with bench, coverage and
mutants in CI; constraints by mode; the flow from synthesis to GDS and views, rebuilt from an empty build folder by
`make signoff`; the drive plan for near-critical nets, which cleared full4's three correlation paths; hold repair that
keeps each stage's setup margin; a final hold margin of 6 ps at FF for flat timing at the chip.

Open (details in `runs/signoff_full5.rst`):
- correlation: 1 of 200 paths over (+5.71%), after four attempts; the drive plan's slack window and its lack of a
  buffer for weak cells with no stronger variant left one `OAI21x1` on 38 um;
- stage margins: the check has no near-critical endpoint to rest on at +69.3 ps; a reading at 100 ps finds every
  loss under its margin;
- DRC: the sign-off deck reads 40 of 200 windows a run; on full5's layout 20 seeds read 174 of them, all clean,
  and 26 along the east edge, the macro row and the keep-out are unread;
- the timing models' reset arcs hold only the latest delay, and their earliest clock-to-output arcs rest on an
  `sdf_cond` that another Liberty reader may merge; capture mode is not timed; the held-data check cannot fail on the
  configuration handshake at the bench's clocks.
