# Hawea-RSP

Hawea-RSP is the dual-polarization moment processor of a weather radar receiver. It takes the H and V pulse series of one range gate at a time from the data mover, removes ground clutter with a regression filter whose order is chosen for each gate, forms the lag-zero, lag-one and cross autocorrelations, and returns reflectivity, velocity, spectrum width, ZDR, rhoHV and PhiDP as one 128-bit record. The block is laid out flat on sky130hd at 75 MHz with ten SRAM macros, and the same RTL is synthesized for IHP SG13G2 as the reference netlist.

![Run 27's final layout (local ECO on run 22's ECO): H banks west, V banks east, the basis table over the clutter map at the spine's south end](runs/routed.png)

## Targets and results

The figures come from run 27, the last whole sign-off of the block (`make signoff SIGNOFF_RECORD=1` at commit 6110300, `runs/r27_signoff_pass.rst`), unless a row names another source.

| Target | Specification | Result | Source |
|---|---|---|---|
| `clk_core` setup at ss, 1.60 V, 100 C | 75 MHz, 0.4 ns uncertainty, 5% derates | met: +0.253 ns (`func`), worst `u_ring/g_bank[1].u_bank/u_macro/dout1[15]` to `u_ring/g_bank[1].held[15]` (estimate: SRAM typical views); `shift` +0.385 ns. Run 19, routed from a new global route, missed by 0.283 ns on the same path | sign-off, run 27 |
| hold at ff, 1.95 V, -40 C, every corner | met | met: +0.099 ns (ff), +0.162 ns (tt), +0.241 ns (ss), both modes | sign-off, run 27 |
| global routing, met1 to met4 | no overflow | 0 overflow, 5,263,961 um, from an empty build folder; the stage's antenna repairs left 0 nets over the ratio | run 31 |
| detailed routing, DRC, LVS and antenna | clean | met: 0 router violations, 0 DRC markers, LVS clean (0 opens, 0 shorts), 0 of 86,002 nets open, 0 nets over the antenna ratio | sign-off, run 27 |
| slew, capacitance and fanout | the SDC's limits | met: 0 pins over at every corner in both modes; worst slew 1.313 ns at ss (`u_ring/g_bank[4].u_bank/u_macro/addr0[0]`, limit 1.5 ns) | sign-off, run 27 |
| clock-pin slew at typical | at most 150 ps | met: 135.0 ps, worst `u_filter/table_rdata[4]` (run 19, from a new global route: 169.6 ps; run 11's tree: 434 ps) | sign-off, run 27 |
| port registers against the mean clock arrival | within 3% of the period or 500 ps | met: 0.331 ns at ss (`u_regs/drain`), after the ECO's clock buffers in front of early port registers (run 15: 0.658 ns); the own clock report's tighter 0.300 ns is missed at 0.428 ns | sign-off and `make clock-report`, run 27 |
| cycles per 32-pulse gate | at most 300 | 218.8 (`FIGURE cycles_per_gate`) | `test=workload` in the IHP whole run (`runs/ihp_signoff.rst`) |
| cycles per 64- and 128-pulse gate | 5N + 80: 400 and 720 | 385.0 and 694.1 | `test=dwell`, commit 3dc9b02 |
| cells | about 38,000 (first estimate) | corrected plan: 72,619 synthesized standard cells, by unit in the design plan's cell table (the 28 multipliers and squarers of a one-sample-per-cycle datapath); measured: 85,124 placed by sign-off's count in run 27 (71,333 synthesized at the RTL before the compressor-tree module); sign-off's size check passes under its 76,000 ceiling | `make cell-table`, run 29's synthesis; sign-off, run 27 |
| starting utilization | 46% | 46.0% with a 918.4 um spine | runs 8 to 10 |
| aspect ratio | at most 1.5:1 | 1.20:1 (2,364.6 x 1,977.9 um) | `flow/outline.mk` |
| scan | eight chains balanced within one flop | 914 to 915 flops, one lockup latch; `make scan-shift` shifts every chain of the placed netlist and of the ECO's final netlist, and its self-test rejects a broken chain 3 in both | `make ci`; `make signoff`, runs 16, 19 and 27 |
| line and branch coverage | 90% | 99.65% and 99.61% | `signoff --only coverage`, commit 3dc9b02 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `signoff --only mutants`, commit 3dc9b02 |
| IHP reference netlist setup at slow, 1.08 V, 125 C | no violation at 75 MHz | +5.13 ns with an estimated wire load of 4 fF per pin | `make ihp-sta`, commit 3dc9b02; again in run 27 |
| IHP level, whole `signoff` run | every check that a synthesized netlist allows | lock, design, bench, coverage, mutants, gatesim, size, structure, equiv, crossings and record pass; rtl passes all its comparisons, and failed only on its pending row, since removed; sdc, constrained and exceptions stop on extraction of an unplaced die and pass in `--early` | `runs/ihp_signoff.rst` |
| port traces, IHP against sky130 | identical | identical in all 23,769 cycles of `test=workload` on all 22 ports, against the final netlist of run 27; the self-test named the inverted `out_data[5]` | `make signoff`, run 27 |
| static IR drop | under 3% per rail | 0.236% (4.25 mV), fed at the met5 straps' ends; an estimate, since the SRAMs count 4 mW each | sign-off, run 27 |
| power | | 134.4 mW over the workload (estimate: SRAM typical views) | sign-off, run 27 |

The SRAM timing rests on the macros' typical-corner Liberty, the only view that the kit ships, derated by 10%, so every slack above that involves an SRAM is an estimate.

## Status

What is closed: the block signed off in run 27 (`SIGNOFF PASS hawea_rsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, in `func` and `shift` at every corner; run 28, a second `signoff` run of that layout at commit 5a7a385 without `--record`, passed all 30 checks). That layout was assembled across three commits: the route of run 16 (3f85fa7), the ECO of run 22 (2d5e2a7) and the local ECO at 6110300. The own scripts on it passed with their self-tests, except the own clock report, which holds port registers to 0.300 ns from the mean clock arrival and read `u_regs/drain` at 0.428 ns (sign-off's port check passed at 0.331 ns). The IHP level is open only on its pending rows, since it is never placed.

What is open: a layout built by one `make signoff` from an empty build folder, and with it release 1.0. Run 31 (`runs/r31_clean_signoff.rst`) brought the block from the RTL at commit 3150a96 to a detailed route with 0 router violations in 1 h 34 min, with one antenna round in detailed routing, and its ECO's extraction read setup +0.074 ns and hold +0.099 ns before any repair. Its ECO then stalled: the detailed routing of the changed nets left 431 violations that rerouting the named nets did not remove. No whole sign-off ran on that layout (sign-off's timing, electrical, clock, antenna and routing checks on its routed block before the ECO are in its record), and the hand-off views, the release run (`signoff run signoff/hawea_rsp.toml --release`) and the release notes wait for a layout of record. The open items and known limits are in `doc/release.rst`.

## Hand-off views

`make handoff` builds the hand-off views of the layout of record (`build/flow/results/sky130hd/hawea_rsp/base_eco_local/`) and of the IHP synthesis into `build/handoff/`; `make signoff` builds them before it signs off. `make handoff-check` reads the abstract and the three timing models into OpenROAD under a small top, applies the hand-off constraints and compares the port timing with the block's own at each corner within 0.1 ns; `make handoff-check-selftest` sees it reject a model with the `out_valid` arc shifted by 0.5 ns. Both are steps of `make signoff`. `make handoff-views` copies the abstract and the timing models into `views/`, where they are to be committed with `[[rebuilt]]` entries in `signoff/hawea_rsp.toml` once a layout of record is signed off. The integration notes (`doc/integration.rst`) tell the chip integrator how to use the views.

| View | Content |
|---|---|
| GDS | the signed-off stream, with the SRAM and standard-cell layouts inside it |
| LEF | the abstract: pins at their placed shapes on the north and west edges, met1 to met4 obstructions over the block, the met5 `VDD` and `VSS` straps as pins |
| Liberty | one model each for ss, tt and ff, each written in a session with one corner loaded and from an SDC without the clock ports' driving cell |
| netlists | the final Verilog, and a power-aware copy for the chip's LVS |
| SPEF | one file for each corner, from the extraction with the kit's rules that sign-off uses |
| SDC | `func` and `shift`, each standing alone, with the port budgets written as numbers from the mean clock arrival of the signed-off tree at each corner |
| IHP | the reference netlist and its `func` and `shift` SDC |

## RTL freeze

The RTL is frozen at commit 3903709, the last one to change `rtl/`. None of the runs since then called for an RTL change: the IHP level's whole `signoff` run passes bench, coverage, mutants, gate-level simulation and equivalence, and every comparison of its check against the RTL, and the port traces of the two netlists agree. From now on the RTL changes only for a reason from a report, a review or a failing test.

One such change has been made. The duplicate finder listed the carry-save compressor tree as written three times, in `rsp_mul`, `rsp_accum_mul` and `rsp_accum_square`, so the tree now stands once as the module `rsp_csa_tree`, which synthesis flattens back into each unit (`flow/flatten_trees.tcl`, since a kept tree boundary cost a third more cells). EQY proves each of the three units equal to its version at commit 3903709 at all six parameter sets that the design uses, with smtbmc and z3 (`make csa-equiv`, 11 minutes), and its self-test sees the proof fail on a tree with one inverted carry bit (`make csa-equiv-selftest`). The testbench, mutants (28 of 30, 19 of 20 in control) and coverage (99.65% of lines) give the same figures as before.

The outline is fixed with the freeze:

| Item | Value |
|---|---|
| die | 0 0 2364.6 1977.9 um, 4,676,942 um2 (4.68 mm2), 1.20:1 |
| core (rows) | 2.76 2.72 2361.64 1974.72 um |
| spine | 918.4 um, for 46.0% of the placeable area |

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
| `doc/` | the plan, the interface specification, unit notes, the cell table, verification, design review, integration notes, release notes |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command (the sign-off of record), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and Python 3, and the sky130A and ihp-sg13g2 kits under `$PDK_ROOT`. No other package is fetched.

## Test command

```
make ci
```

`.ci/run` calls it. It runs `signoff run signoff/hawea_rsp.toml --only lock,design,bench,mutants,coverage`, the Icarus reset check and its self-test, the self-test of the compressor-tree proof, the IHP synthesis with its setup check, self-test and `signoff --early`, the sky130 flow through detailed placement with its placement gate and self-test, `signoff --early` on the placed database, the floorplan check, the scan shift simulation, each with its self-test, and a comparison of the plan's cell table with the one that this synthesis gives, with the table's self-test. It ends with a line `N passed, N failed`.

`make` builds the flow through placement; `make cts`, `make global_route`, `make route` and `make finish` continue it, and `make eco` repairs the routed block against the kit's corner extraction (port-register clock skew, slew, capacitance, setup, hold and clock-pin slew) and routes the whole block again in detail along the global routes, into the variant `base_eco` (`flow/eco.sh`; routing only the changed nets among the kept wires stalled, `flow/README.md`). Each stage runs again only when the content of its inputs changes. `make eco_local` then mends what the ECO leaves on its layout and reroutes only the nets that it changes, into the variant `base_eco_local` (`flow/eco_local.sh`): long nets with slew misses get a buffer halfway, other drivers of slew and capacitance misses are upsized, and input pins over the antenna ratio get diodes or a buffer beside them. `make signoff` builds the local ECO's layout, builds the hand-off views from it (`make handoff`), and then runs the whole `signoff` of both levels and every own check on it (`scripts/signoff.sh`).
