# Saltmarsh-VLSU

Saltmarsh-VLSU is the SIMD structure load/store unit of a mobile CPU core. It executes the interleaved structure loads
and stores (LD1 to LD4 and ST1 to ST4), the load-and-replicate forms and the single-lane forms, moving up to 64 bytes an
operation between the L1 data cache (256-bit beats) and the SIMD register file (two 128-bit write ports and two read
ports). Loads are aligned by a byte rotator into a 64-byte assembly register and scattered by a permute network; stores
take the inverse path. Eight 64x64 two-port SRAM macros stage the beats. The block is `vlsu`, one flat block in ASAP7
for 800 MHz at the slow corner (SS, 0.63 V, 100 C).

![Routed vlsu block, 190.6 x 95.3 um: macro rows on the north edge, keep-out in the east half](runs/vlsu_layout.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the review table is
`doc/design_review.rst`.

## Targets and results

RTL is frozen at commit 92a6e39. Routed figures come from run full2: `make signoff` from an empty build folder with
the flow scripts of commit 617b2ea, then a whole run of the sign-off tool in both modes at SS, TT and FF, repeated
with `--record` (`runs/signoff_full2.rst`), which ends SIGNOFF PASS. The own checks of the same run pass except the
correlation. The bench, mutant and coverage figures come from the same run. Figures that rest on the typical-only
SRAM model are estimates. The block is flat, so its sign-off timing is flat timing.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 800 MHz at SS with OCV | WNS +6.2 ps at SS after the routed ECO | full2, signoff slack |
| Hold at FF | no negative slack | +7.1 ps (+15.8 at TT, +30.8 at SS) | full2, signoff slack |
| Load throughput | at least 25.6 GB/s | 25.60 GB/s | bench workload |
| Store throughput | at least 25.6 GB/s | 25.60 GB/s | bench workload |
| Load latency | at most 7 cycles | 6 cycles (4 in order) | bench workload |
| Size | about 48,000 cells | 43,407 synthesized, 48,472 routed with 2,946 hold buffers, QUEUE_DEPTH 16 | full2 |
| Outline at freeze | 2:1 at 52% starting utilization; die at most 18,163 um2 | die 190.566 x 95.310 um (18,162.8 um2), core 186.246 x 90.990 um | full2, signoff goals |
| Scan | 16 chains, at most 600 flops | 15 chains of at most 585 on clk, 122 on apb_clk; all 16 shift on the routed netlist | full2, own script |
| Vt mix | SLVT at most 25% of cells | 8.2% | full2, own script |
| Pin edges, keep-out, macro rows, routing layers | as the specification's floorplan | own floorplan check passes | full2, make check-floorplan |
| Testbench | every run passes | 12 of 12, and on the routed netlist | signoff bench, gatesim |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff mutants |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | signoff coverage |
| X after reset | no unknown control output | none in 218 cycles | scripts/xcheck.sh |
| Static IR drop | 3% per rail | 1.46% VDD, 1.72% VSS | full2, signoff ir |
| Clock-path slew | 80 ps at SS | 70.8 ps at SS, 59.4 ps at TT, 59.0 ps at FF | full2, own script |
| Port registers | within 30 ps of the mean | worst -20.0 ps at SS | full2, own script |
| Macro clock lead | at least 45 ps at FF | 60.1 ps on the earliest flop | full2, own script |
| Correlation | 200 worst paths within 5% | mean +0.41%, standard deviation 1.33%, worst +5.23%, 3 paths over (open) | full2, own script |
| Stage margins | no endpoint meeting its margin fails | pass with margins 110, 80 and 45 ps set from full1; losses near critical 89, 48 and 33 ps | full2, own script |
| DRC, LVS, routing | clean | clean (DRC on 13 samples of 40 windows, 164 of 200 read, see Status) | full2 |
| Power | on the workload | 33.7 mW at TT (estimate) | full2, signoff power |

## Test command

```
make ci
```

`.ci/run` installs what CI needs and calls it. It runs the sign-off tool's `lock`, `design`, `bench` and `mutants`
checks, the four-state check after reset and its self-test, the flow through global placement with the floorplan and
scan check and `signoff run --early`, and the self-tests of the floorplan check and of the flow's guards. On a clean
clone at commit d92841d with an empty HOME it took 28 minutes on 3 threads, beside a flow run on the same machine.

Other targets: `make place` (flow through placement), `make model` (protocol models with rumur, outside CI),
`make signoff` (the whole flow from a clean checkout to GDS and hand-off views, then the sign-off run and the own
checks; about 3.5 hours on 8 to 12 threads, outside CI; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`),
`make grid-trial` (a drop estimate of a candidate grid script, `GRID_PDN`, on the placed design) and
`make own-rc-fit` (layer RC fitted to the final extraction; `RC_RUN=NAME RC_OUT=flow/vlsu/layer_rc.tcl` renews the
flow's file).

## Tools

The project needs these installed tools, used where they lie:

- `signoff`, the project's sign-off command (configuration in `signoff/vlsu.toml`, which includes the specification's
  limits in `signoff/vlsu.limits.toml`). Only its SIGNOFF PASS counts as signed off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus Verilog 13, and the ASAP7 platform of
  OpenROAD-flow-scripts under `$FLOW_HOME`.
- rumur from Debian's packages for `make model` (the model Makefile installs it when missing).

## Status

The sign-off command passes: the whole run of full2 with `--record` ends SIGNOFF PASS with 28 checks passed and
6 not applicable. The block is **not signed off** by the specification's definition, because one own check of the
same run fails (correlation) and stands in `signoff/pending`.

Closed: the specification, interface and review documents; the two Murphi models (`make model`); the RTL at full size,
frozen at 92a6e39; the testbench with 12 runs, its reference model, the three figures, coverage and mutants in CI;
constraints by mode; the flow from synthesis to GDS with the floorplan, power grid, scan (16 chains, stitched by clock
branch), clock tree, routing, routed ECO, fill and hand-off views, rebuilt from an empty build folder by
`make signoff`; the layer RC of every estimate fitted to this block's extraction (`flow/vlsu/layer_rc.tcl`, generated
from run full1); the repair margins set from full1's measured losses (`flow/vlsu/margins.tcl`); the own checks for
floorplan and scan, X after reset, Vt mix, clock-path slew, clock skew and port registers, scan shift and stage
margins; `runs/signoff.csv` from run full2. Hold buffers fell from 8,163 (full1) to 2,946, of which 298 are on scan
links (5,470 in full1); the rest are what the input ports' hold budgets ask (`runs/signoff_full2.rst`).

Open:
- the correlation misses on 3 of its 200 paths (+5.1 to +5.23%, estimate slower than extraction, mean +0.41%); the
  error is spread over the cells of long enable paths to the load buffer's read clock gates, where the per-layer
  figures make short nets slightly heavy; the same check passed on the routed database before the ECO (worst
  +4.92%);
- the sign-off DRC reads a sample of 40 of the die's 200 windows; the whole run's sample and twelve more seeds on
  the final layout pass and together read 164 windows; 36, mostly on the west and east edges and along the macro
  row, have not been read, and the last seeds added almost none (`runs/signoff_full2.rst`);
- one protocol-model fault (a drain gate that is not kept) is not found within five minutes by `make model-faults`;
- the bench does not assert held-data stability inside the crossings, which it cannot see;
- the flow's hold repair after the tree and at global route spends the setup margin (80 ps became +25.9 ps after the
  tree, 45 ps became +14.4 ps at global route); the stage-margin target holds, but the margins are not kept to the
  end of each stage.
