# Hawea-RSP

Hawea-RSP is the dual-polarization moment processor of a weather radar receiver. It takes the H and V pulse series of one range gate at a time from the data mover, removes ground clutter with a regression filter whose order is chosen for each gate, forms the lag-zero, lag-one and cross autocorrelations, and returns reflectivity, velocity, spectrum width, ZDR, rhoHV and PhiDP as one 128-bit record. The block is laid out flat on sky130hd at 75 MHz with ten SRAM macros, and the same RTL is synthesized for IHP SG13G2 as the reference netlist.

![Run 19 after its ECO (final database): H banks west, V banks east, the basis table over the clutter map at the spine's south end](runs/routed.png)

The block is **not signed off**. Run 16 (`make signoff` from commit 3f85fa7, build folder `base`, `runs/r16_make_signoff.rst`) rebuilt every stage from synthesis and routed the block to 0 router violations; that routed layout is the source of every ECO since. Run 19 (`make signoff` at commit 657827e, `runs/r19_eco_full_reroute.rst`) ran the ECO stage, which now repairs with placement estimates under the extracted parasitics and routes the whole block again, and the whole sign-off sequence on the ECO's layout (`base_eco`). On run 19's layout `signoff` passes 22 checks, routing, DRC and LVS among them (0 router violations, 0 DRC markers, 0 shorts and opens). It misses setup by 0.283 ns on one SRAM read path, whose first wire the new global route took another way, and clock-pin slew at typical (169.6 ps on 9 pins against 150 ps); antenna (5 nets at SRAM inputs), electrical (77 slow-corner slew pins) and record stay open. Each miss stands in `signoff/pending` with its figure. The ECO at the current commit keeps the global routes of the unchanged nets (run 20, `runs/r20_eco_kept_routes.rst`). Run 20 routed the block to 0 router violations and 5 antenna nets in three and a half hours. It then stopped on a padding check after the fill and wrote no database, so it has no sign-off. That check now runs without the tie-cell padding, and the routed database is saved before it. Of the own scripts on run 19's layout, the clock report fails (`u_regs/drain` 0.426 ns from the mean against its own 0.300 ns), and the rest pass with their self-tests.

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
| `clk_core` setup at ss, 1.60 V, 100 C | 75 MHz, 0.4 ns uncertainty, 5% derates | missed: -0.283 ns (`func`) on 1 of 15,244 endpoints, `u_ring/g_bank[1].u_bank/u_macro/dout1[15]` to `u_ring/g_bank[1].held[15]`; `shift` +0.238 ns. Run 18's layout (with shorts) met it at +0.111 ns | sign-off, run 19 |
| hold at ff, 1.95 V, -40 C, every corner | met | met: +0.013 ns (tt), +0.039 ns (ff), both modes | sign-off, run 19 |
| global routing, met1 to met4 | no overflow | 0 overflowing gcells, 5,174,986 um; the stage's antenna repairs left 3 nets over the ratio | run 16 |
| detailed routing, DRC and LVS | clean | met: 0 router violations, 0 DRC markers, LVS clean, 0 of 85,991 nets open, after run 19's ECO; 5 nets over the antenna ratio (open) | sign-off, run 19 |
| clock-pin slew at typical | at most 150 ps | missed: 169.6 ps on 9 of 7,318 pins after run 19's reroute of the clock nets (run 18: 130.7 ps; run 11's tree: 434 ps) | sign-off, run 19 |
| port registers against the mean clock arrival | within 3% of the period or 500 ps | met: 0.312 ns at ss, after the ECO's clock buffers in front of early port registers (run 15: 0.658 ns) | sign-off, run 19 |
| cycles per 32-pulse gate | at most 300 | 218.8 (`FIGURE cycles_per_gate`) | `test=workload` in the IHP whole run (`runs/ihp_signoff.rst`) |
| cycles per 64- and 128-pulse gate | 5N + 80: 400 and 720 | 385.0 and 694.1 | `test=dwell`, commit 3dc9b02 |
| cells as placed | about 38,000 | 71,333 synthesized, 87,667 placed by sign-off's count (missed); sign-off's size check passes under its 76,000 ceiling | run 3; sign-off, run 19 |
| starting utilization | 46% | 46.0% with a 918.4 um spine | runs 8 to 10 |
| aspect ratio | at most 1.5:1 | 1.20:1 (2,364.6 x 1,977.9 um) | `flow/outline.mk` |
| scan | eight chains balanced within one flop | 914 to 915 flops, one lockup latch; `make scan-shift` shifts every chain of the placed netlist and of the ECO's final netlist, and its self-test rejects a broken chain 3 in both | `make ci`; `make signoff`, runs 16 and 19 |
| line and branch coverage | 90% | 99.65% and 99.61% | `signoff --only coverage`, commit 3dc9b02 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `signoff --only mutants`, commit 3dc9b02 |
| IHP reference netlist setup at slow, 1.08 V, 125 C | no violation at 75 MHz | +5.13 ns with an estimated wire load of 4 fF per pin | `make ihp-sta`, commit 3dc9b02 |
| IHP level, whole `signoff` run | every check that a synthesized netlist allows | lock, design, bench, coverage, mutants, gatesim, size, structure, equiv, crossings and record pass; rtl passes all its comparisons, and failed only on its pending row, since removed; sdc, constrained and exceptions stop on extraction of an unplaced die and pass in `--early` | `runs/ihp_signoff.rst` |
| port traces, IHP against sky130 | identical | identical in every cycle of `test=workload` on every port, against the final netlist of run 19; the self-test named the inverted `out_data[5]` | `make signoff`, run 19 |
| static IR drop | under 3% per rail | 0.236% (4.25 mV), fed at the met5 straps' ends; an estimate, since the SRAMs count 4 mW each | sign-off, run 19 |
| power | | 134.5 mW over the workload (estimate: SRAM typical views) | sign-off, run 19 |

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

`make` builds the flow through placement; `make cts`, `make global_route`, `make route` and `make finish` continue it, and `make eco` repairs the routed block against the kit's corner extraction (port-register clock skew, slew, capacitance, setup and hold) and routes the whole block again in detail, into the variant `base_eco` (`flow/eco.sh`). Each stage runs again only when the content of its inputs changes. `make eco_local` then mends what the ECO leaves on its layout and reroutes only the nets that it changes, into the variant `base_eco_local` (`flow/eco_local.sh`): long nets with slew misses get a buffer halfway, other drivers of slew and capacitance misses are upsized, and input pins over the antenna ratio get diodes or a buffer beside them. `make signoff` builds the local ECO's layout and then runs the whole `signoff` of both levels and every own check on it (`scripts/signoff.sh`).
