# Saltmarsh-VLSU

Saltmarsh-VLSU is the SIMD structure load/store unit of a mobile CPU core. It executes the interleaved structure loads
and stores (LD1 to LD4 and ST1 to ST4), the load-and-replicate forms and the single-lane forms, moving up to 64 bytes an
operation between the L1 data cache (256-bit beats) and the SIMD register file (two 128-bit write ports and two read
ports). Loads are aligned by a byte rotator into a 64-byte assembly register and scattered by a permute network; stores
take the inverse path. Eight 64x64 two-port SRAM macros stage the beats. The block is `vlsu`, one flat block in ASAP7
for 800 MHz at the slow corner (SS, 0.63 V, 100 C).

![Routed vlsu block of run full4, 190.6 x 95.3 um](runs/vlsu_layout.png)

The picture shows the routed block of run full4: placement density in 2 um bins, from dark (under 45% of the bin
covered by cells) to light (75% and over), the eight macros in grey along the north edge, the monitor keep-out
hatched in red in the east half, and the supply straps on M8 (horizontal) and M9 (vertical). Fill and taps are left
out (`make image`).

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the review table is
`doc/design_review.rst`.

## Targets and results

RTL is frozen at commit 92a6e39. Routed figures come from run full4: `make signoff` from an empty build folder with
the flow of commit 49d78a2 on 12 threads, ending with a whole run of the sign-off tool with `--record` in both modes at
SS, TT and FF (`runs/signoff_full4.rst`). The sign-off tool's verdict on that run is SIGNOFF PASS, and every own check
of the same run passes except the correlation (see Status). The bench, mutant and coverage figures come from the same
run. Figures that rest on the typical-only SRAM model are estimates. The block is flat, so its sign-off timing is flat
timing.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 800 MHz at SS with OCV | WNS +40.6 ps at SS after the routed ECO | full4, signoff slack |
| Hold at FF | no negative slack | +4.6 ps (+12.6 at TT, +12.3 at SS) | full4, signoff slack |
| Load throughput | at least 25.6 GB/s | 25.60 GB/s | bench workload |
| Store throughput | at least 25.6 GB/s | 25.60 GB/s | bench workload |
| Load latency | at most 7 cycles | 6 cycles (4 in order) | bench workload |
| Size | about 48,000 cells, corrected to about 43,400 at synthesis | 43,407 synthesized, 48,283 routed, QUEUE_DEPTH 16 | full4 |
| Outline at freeze | 2:1 at 52% starting utilization; die at most 18,163 um2 | die 190.566 x 95.310 um (18,162.8 um2), core 186.246 x 90.990 um | full4, signoff goals |
| Scan | 16 chains, at most 600 flops | 15 chains of at most 585 on clk, 122 on apb_clk; all 16 shift on the routed netlist | full4, own script |
| Vt mix | SLVT at most 25% of cells | 8.3% | full4, own script |
| Pin edges, keep-out, macro rows, routing layers | as the specification's floorplan | own floorplan check passes; abstract read back | make check-floorplan (CI), full4 make views |
| Testbench | every run passes | 12 of 12, and on the routed netlist | full4, signoff bench, gatesim |
| Held data of the handshakes | stable from request to acknowledge | 1,378 transfers checked in 12 runs | scripts/held_check.sh |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | full4, signoff mutants |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | full4, signoff coverage |
| X after reset | no unknown control output | none in 218 cycles | scripts/xcheck.sh |
| Static IR drop | 3% per rail | 1.72% on the worst rail | full4, signoff ir |
| Clock-path slew | 80 ps at SS | 70.6 ps at SS, 62.3 ps at TT, 60.3 ps at FF | full4, own script |
| Port registers | within 30 ps of the mean | worst -19.9 ps at SS | full4, own script |
| Macro clock lead | at least 45 ps at FF | 58.0 ps on the earliest flop (estimate) | full4, own script |
| Correlation | 200 worst paths within 5% | mean -0.08%, standard deviation 1.47%, worst +5.29%, 3 paths over (open; best +5.23%, full2) | full4, own script |
| Stage margins | no endpoint meeting its margin fails | pass with margins 110, 80 and 45 ps set from full1; losses near critical 89.6, 49.5 and 40.9 ps | full4, own script |
| Timing models | port timing within 2 ps of flat timing | worst 1.22 ps (SS), 1.18 (TT), 1.14 (FF) | full4, make views |
| DRC, LVS, routing | clean | DRC clean on every window read, 177 of 200 over 24 seeds; LVS clean; routing: no marker | full4 |
| Power | on the workload | 33.7 mW at TT (estimate) | full4, signoff power |

## Test command

```
make ci
```

`.ci/run` installs what CI needs and calls it. It runs the sign-off tool's `lock`, `design`, `bench`, `mutants` and
`coverage` checks, the four-state check after reset and its self-test, the held-data check and its self-test, the
flow through global placement with the floorplan and scan check and `signoff run --early`, and the self-tests of the
floorplan check and of the flow's guards. On a clean clone at commit 76651aa with an empty HOME it passed 8 of 8
steps in 23 minutes on 8 threads, and at commit bbe3296 (the flow of release 1.0; later commits change only records
and documents) 8 of 8 in 32 minutes on 4 threads, beside runs of the DRC check.

Other targets: `make place` (flow through placement), `make model` and `make model-faults` (protocol models with
rumur, outside CI), `make signoff` (the whole flow from a clean checkout to GDS and hand-off views, then the sign-off
run and the own checks; about 3.5 hours on 12 threads, outside CI; `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`), `make views` (hand-off views with the model and abstract checks; `make test-views` shows the
checks failing on bad inputs), `make grid-trial` (a drop estimate of a candidate grid script, `GRID_PDN`, on the
placed design) and `make own-rc-fit` (layer RC fitted to the final extraction; `RC_RUN=NAME
RC_OUT=flow/vlsu/layer_rc.tcl` renews the flow's file), `make image` (the layout picture above, from the final GDS
and DEF) and `make own-checks-selftest` (each own check failing on its bad input). `scripts/integration_tables.sh
--run NAME` prints the integration notes' timing tables from the final database, its parasitics and the sign-off
report. The flow library is described in `doc/flow_library.rst`,
and the hand-off in `doc/integration.rst`.

## Tools

The project needs these installed tools, used where they lie:

- `signoff`, the project's sign-off command (configuration in `signoff/vlsu.toml`, which includes the specification's
  limits in `signoff/vlsu.limits.toml`). Only its SIGNOFF PASS counts as signed off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus Verilog 13, and the ASAP7 platform of
  OpenROAD-flow-scripts under `$FLOW_HOME`.
- rumur from Debian's packages for `make model` (the model Makefile installs it when missing).

## Status

Run full4 ends SIGNOFF PASS from the sign-off tool: 29 checks passed, 5 not applicable, in both modes at SS, TT and
FF. Of the own checks of the same run every one passes except the correlation (3 of 200 paths over 5%). The
specification calls the block signed off only when both pass on one run, so the block is **not signed off**. The
correlation miss is the one row of `signoff/pending`.

**Release 1.0** is declared at the commit that adds this paragraph, tagged `v1.0` in this repository. It is the
routed block of run full4 (RTL 92a6e39, flow 49d78a2), with the views that `make signoff` builds from it, the
integration notes (`doc/integration.rst`) and the flow guide (`doc/flow_library.rst`). `signoff run
signoff/vlsu.toml --release` on that layout ends SIGNOFF PASS with 30 checks passed (`runs/release_1.0.rst`, with
what the command could not judge). The release carries the correlation miss of the own checks: 3 of 200 paths over
5% (worst +5.29% on full4, best figure +5.23% on full2), caused by the wire estimate's per-pin M2 wire and the
resistive shielding of 24-fanout nets, which per-layer figures cannot hold. The block is released as not signed
off.

Closed: the specification, interface and review documents; the two Murphi models (`make model`, 5 runs) and their
seeded faults (`make model-faults`, 15 of 15 found within five minutes); the RTL at full size, frozen at 92a6e39;
the testbench with 12 runs, its reference model, the three figures, coverage and mutants in CI; held data of both
handshakes checked at the receivers (`scripts/held_check.sh`, outside the sign-off bench, which may not reach inside
the design); constraints by mode; the flow from synthesis to GDS with the floorplan, power grid, scan (16 chains,
stitched by clock branch), clock tree, routing, routed ECO, a final reroute of the router's last violations, fill and
hand-off views, rebuilt from an empty build folder by `make signoff`; the keep-out's routing obstruction grown off
the track grid's traps, which cleared full3's one router marker; the hand-off views (GDS, LEF, netlist, SPEF and
Liberty for each corner, SDC for each mode) with the models checked against flat timing and the abstract read back;
the integration notes with their timing tables printed by `scripts/integration_tables.sh`; the layer RC fitted to
this block's extraction with a per-pin term folded into M2 (`flow/vlsu/layer_rc.tcl`, generated from run full1);
the repair margins set from full1's losses (`flow/vlsu/margins.tcl`); the own checks for floorplan and scan, X after
reset, Vt mix, clock-path slew, clock skew and port registers, scan shift and stage margins; `runs/signoff.csv` from
run full4; the flow library for the next block (`doc/flow_library.rst`), with no name of this block left in
`flow/lib`.

Open:
- the correlation misses on 3 of its 200 paths on full4 (+5.29% worst, the enables of three load beat buffer read
  clock gates) after three layer RCs, each from a fit to an earlier run: the platform's (full1, worst +9.56%), a fit
  on global-route lengths (full2, +5.23%, 3 over, the best figure) and the same fit with a per-pin term folded into
  M2 (full3, +5.50%, 4 over; full4, +5.29%, 3 over). The estimate runs a wire on M2 from every pin to its
  global-route cell and does not see the resistive shielding of 24-fanout nets, which no per-layer figure can follow,
  and the spread between paths of one run is 1.3 to 1.8%, so 5% holds only at about three standard deviations;
- the sign-off DRC reads a sample of 40 of the die's 200 windows; on full4 the whole run and 23 more seeds read 177
  of them, all clean, and 23 windows along the east edge, the macro row and the keep-out have not been read
  (`runs/signoff_full4.rst`);
- hold at FF keeps +4.6 ps inside the block (a scan link), within the 4 to 6 ps that flat timing at the chip can
  lose (integration notes, section Hold inside the block);
- the timing models hold only the latest delay on the two reset-to-ready arcs, and their earliest clock-to-output
  arcs are kept apart by an `sdf_cond` that another Liberty reader may merge;
- the flow's hold repair after the tree spends the setup margin (80 ps became +29.3 ps after the tree); the
  stage-margin target holds, but the margins are not kept to the end of each stage;
- the held-data check cannot fail on the configuration handshake at the bench's clocks, since the core takes the
  data within three `clk` edges; it does fail there with `clk` at 50 ns;
- capture mode (`scan_mode` high, `scan_en` low) is not timed.
