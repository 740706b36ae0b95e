# Hawea-RSP

Hawea-RSP is the dual-polarization moment processor of a weather radar receiver. It takes the H and V pulse series of one range gate at a time from the data mover, removes ground clutter with a regression filter whose order is chosen for each gate, forms the lag-zero, lag-one and cross autocorrelations, and returns reflectivity, velocity, spectrum width, ZDR, rhoHV and PhiDP as one 128-bit record. The block is laid out flat on sky130hd at 75 MHz with ten SRAM macros, and the same RTL is synthesized for IHP SG13G2 as the reference netlist.

![Run 10 after detailed placement: H banks west, V banks east, the basis table over the clutter map at the spine's south end](runs/placement.png)

The block is **not signed off**. The clock trees were reworked in run 13 (commit 6b11665): SRAM read clocks are hung by arrival and far-flung clock nets are split, and `make clock-report` passes on the built tree. With the tree builder's non-default rules taken off the clock nets (commit 1b7e550), global routing takes 8.5 minutes with no overflow and its repair meets setup (+0.067 ns) and hold (+0.151 ns) with estimated parasitics. Detailed routing reaches 0 violations (run 12 in 40 iterations, run 13 in 7), but no run has yet come through the antenna repair that follows: run 12 stopped on a clock net (GRT-0183), run 13's 2,810 late diodes stalled the reroute, and run 14 (commit 3b0b840, diodes at global route) came through five antenna rounds to a routed database with 0 router violations and 11 nets still over the antenna ratio (`runs/r14_antenna_at_global_route.rst`). Its fill, GDS and the whole `signoff` run of the sky130 level had not finished when this was written, and `signoff/pending` lists each check that is open. The IHP level has run whole.

## RTL freeze

The RTL is frozen at commit 3903709, the last one to change `rtl/`. None of the runs since then called for an RTL change: the IHP level's whole `signoff` run passes bench, coverage, mutants, gate-level simulation and equivalence, and every comparison of its check against the RTL, and the port traces of the two netlists agree. From now on the RTL changes only for a reason from a report, a review or a failing test. The outline is fixed with it:

| Item | Value |
|---|---|
| die | 0 0 2364.6 1977.9 um, 4,676,942 um2 (4.68 mm2), 1.20:1 |
| core (rows) | 2.76 2.72 2361.64 1974.72 um |
| spine | 918.4 um, for 46.0% of the placeable area |

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| `clk_core` setup at ss, 1.60 V, 100 C | 75 MHz, 0.4 ns uncertainty, 5% derates | +0.067 ns after global routing and its repair, estimated parasitics (run 10: -0.229 ns at a bank 1 read register, whose SRAM was clocked 1.44 ns after it) | run 13 |
| hold at ff, 1.95 V, -40 C | met | +0.151 ns after global routing and its repair, estimated parasitics | run 13 |
| global routing, met1 to met4 | no overflow | 0 overflowing gcells, 5,130,301 um; the stage's antenna repair left 14 of 869 violations | runs 13 and 14 |
| detailed routing | no violation | 0 router violations and 11 antenna nets after five antenna rounds (OpenROAD's checks, not sign-off's) | run 14 |
| clock-pin slew at typical | at most 150 ps | 117 ps on the built tree, estimated parasitics (run 11's tree: 434 ps) | `make clock-report`, run 13 |
| port registers against the mean clock arrival | within 3% of the period or 500 ps | 0.281 ns at the slow corner on the built tree | `make clock-report`, run 13 |
| cycles per 32-pulse gate | at most 300 | 218.8 (`FIGURE cycles_per_gate`) | `test=workload` in the IHP whole run (`runs/ihp_signoff.rst`) |
| cycles per 64- and 128-pulse gate | 5N + 80: 400 and 720 | 385.0 and 694.1 | `test=dwell`, commit 3dc9b02 |
| cells as placed | about 38,000 | 71,343 synthesized, 10 macros included (missed) | run 3 |
| starting utilization | 46% | 46.0% with a 918.4 um spine | runs 8 to 10 |
| aspect ratio | at most 1.5:1 | 1.20:1 (2,364.6 x 1,977.9 um) | `flow/outline.mk` |
| scan | eight chains balanced within one flop | 914 to 915 flops, one lockup latch; `make scan-shift` shifts every chain of the placed netlist | `make ci` |
| line and branch coverage | 90% | 99.65% and 99.61% | `signoff --only coverage`, commit 3dc9b02 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `signoff --only mutants`, commit 3dc9b02 |
| IHP reference netlist setup at slow, 1.08 V, 125 C | no violation at 75 MHz | +5.13 ns with an estimated wire load of 4 fF per pin | `make ihp-sta`, commit 3dc9b02 |
| IHP level, whole `signoff` run | every check that a synthesized netlist allows | lock, design, bench, coverage, mutants, gatesim, size, structure, equiv, crossings and record pass; rtl passes all its comparisons, and failed only on its pending row, since removed; sdc, constrained and exceptions stop on extraction of an unplaced die and pass in `--early` | `runs/ihp_signoff.rst` |
| port traces, IHP against sky130 | identical | identical in all 23,769 cycles on all 22 ports, both benches passing, against the synthesized sky130 netlist; not yet run on a routed one | `make port-traces` at dc4b9ae |
| static IR drop | under 3% per rail | not yet run (no routed block) | |

The SRAM timing rests on the macros' typical-corner Liberty, the only view that the kit ships, derated by 10%, so every slack above that involves an SRAM is an estimate.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; kit wrappers in `rtl/sky130/` and `rtl/ihp/` |
| `model/` | bit-exact reference model |
| `tb/`, `tests/` | self-checking testbench, its case generator and the generated cases |
| `constraints/` | SDC for the flow and for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and hooks, IHP synthesis |
| `scripts/` | own checks: floorplan, four-state reset simulation, scan shift, clock report, port traces, CI and sign-off sequences, layout picture |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | the plan, the interface specification, unit notes, verification, design review, integration notes |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command (the sign-off of record), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and Python 3, and the sky130A and ihp-sg13g2 kits under `$PDK_ROOT`. No other package is fetched.

## Test command

```
make ci
```

`.ci/run` calls it. It runs `signoff run signoff/hawea_rsp.toml --only lock,design,bench,mutants,coverage`, the Icarus reset check and its self-test, the IHP synthesis with its setup check, self-test and `signoff --early`, the sky130 flow through detailed placement with its placement gate and self-test, `signoff --early` on the placed database, the floorplan check, and the scan shift simulation, each with its self-test. It ends with a line `N passed, N failed`.

`make` builds the flow through placement; `make cts`, `make global_route`, `make route` and `make finish` continue it, and `make eco` (written, not yet run) repairs timing on the routed block. Each stage runs again only when the content of its inputs changes. `make signoff` builds the final layout and then runs the whole `signoff` of both levels and every own check on it (`scripts/signoff.sh`).
