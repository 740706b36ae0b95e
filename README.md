# Hawea-RSP

Hawea-RSP is the dual-polarization moment processor of a weather radar receiver. It takes the H and V pulse series of one range gate at a time from the data mover, removes ground clutter with a regression filter whose order is chosen for each gate, forms the lag-zero, lag-one and cross autocorrelations, and returns reflectivity, velocity, spectrum width, ZDR, rhoHV and PhiDP as one 128-bit record. The block is laid out flat on sky130hd at 75 MHz with ten SRAM macros, and the same RTL is synthesized for IHP SG13G2 as the reference netlist.

![Run 33's final layout (the local ECO's layout of a make signoff from an empty build folder): H banks west, V banks east, the basis table over the clutter map at the spine's south end](runs/routed.png)

## Targets and results

The figures come from run 33 (`runs/r32_clean_signoff.rst`): `make signoff` from an empty build folder, started at commit 1410556, with the local ECO and the sign-off sequence at commit 6228641, whose flow is that of 61738b1, and the block's `signoff` run again at commit ed60752 after the committed timing models were renewed from this layout. The run's block sign-off gave `SIGNOFF PASS hawea_rsp` (`SIGNOFF PASS hawea_rsp: 31 passed; not applicable: frozen, levels, record`). A row that names another source says so.

| Target | Specification | Result | Source |
|---|---|---|---|
| `clk_core` setup at ss, 1.60 V, 100 C | 75 MHz, 0.4 ns uncertainty, 5% derates | met: +0.160 ns (`func`), worst `u_filter/basis[17]` to `u_filter/g_lane[1].u_lane/g_basis[1].u_mul/sum_row[13]`; `shift` +0.278 ns | sign-off, run 33 |
| hold at ff, 1.95 V, -40 C, every corner | met | met: +0.085 ns (ff), +0.177 ns (tt), +0.354 ns (ss), both modes | sign-off, run 33 |
| global routing, met1 to met4 | no overflow | 0 overflow, 5,263,961 um, from an empty build folder (runs 31, 32 and 33 alike); the stage's antenna repairs left 0 nets over the ratio | runs 31 to 33 |
| detailed routing, DRC, LVS and antenna | clean | met: 0 router violations, 0 DRC markers, LVS clean, 0 nets over the antenna ratio; each routing stage has one antenna round | sign-off, run 33 |
| slew, capacitance and fanout | the SDC's limits | met: 0 pins over at every corner in both modes (run 32, one SRAM output at 27.99 fF against 27.56 fF, before the local ECO held SRAM outputs 10% under their limit) | sign-off, run 33 |
| clock-pin slew at typical | at most 150 ps | met: 111.6 ps (the clock-tree stage alone: 320 ps on run 31's routed block; the ECO splits such nets) | sign-off, run 33 |
| port registers against the mean clock arrival | within 3% of the period or 500 ps | met: 0.280 ns at ss by sign-off; the own clock report's tighter 0.300 ns is met: 0.123 ns at ss (run 27: 0.428 ns) | sign-off and `make clock-report`, run 33 |
| cycles per 32-pulse gate | at most 300 | 218.8 (`FIGURE cycles_per_gate`) | `test=workload`, sign-off's bench, run 33 |
| cycles per 64- and 128-pulse gate | 5N + 80: 400 and 720 | 385.0 and 694.1 | `test=dwell`, commit 3dc9b02 |
| cells | about 38,000 (first estimate) | corrected plan: 72,619 synthesized standard cells, by unit in the design plan's cell table (the 28 multipliers and squarers of a one-sample-per-cycle datapath); measured: 84,026 placed by sign-off's count, 732,168 um2; sign-off's size check passes under its 76,000 ceiling | `make cell-table`; sign-off, run 33 |
| starting utilization | 46% | 46.0% with a 918.4 um spine | runs 8 to 10 |
| die area | the outline fixed at RTL freeze | 4,676,942 um2 (2,364.6 x 1,977.9 um); sign-off's goal on `die_area_um2` passes | sign-off, run 33 |
| aspect ratio | at most 1.5:1 | 1.20:1 | `flow/outline.mk` |
| scan | eight chains balanced within one flop | 914 to 915 flops, one lockup latch; `make scan-shift` shifts every chain of the final netlist, and its self-test rejects a broken chain 3 | `make ci`; `make signoff`, run 33 |
| line and branch coverage | 90% | 99.65% and 99.61% | sign-off, run 33 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off, run 33 |
| IHP reference netlist setup at slow, 1.08 V, 125 C | no violation at 75 MHz | +5.13 ns with an estimated wire load of 4 fF per pin | `make ihp-sta`, run 33 |
| IHP level, whole `signoff` run | every check that a synthesized netlist allows | 12 checks pass; the checks that need a layout are open in the pending list, since the netlist is never placed | `runs/ihp_signoff.rst`; run 33 |
| port traces, IHP against sky130 | identical | identical in all 23,769 cycles of `test=workload` on all 22 ports, against run 33's final netlist | `make signoff`, run 33 |
| static IR drop | under 3% per rail | 0.233% (4.19 mV), fed at the met5 straps' ends; an estimate, since the SRAMs count 4 mW each | sign-off, run 33 |
| power | | 132.6 mW over the workload (estimate: SRAM typical views) | sign-off, run 33 |

The SRAM timing rests on the macros' typical-corner Liberty, the only view that the kit ships, derated by 10%, so every slack above that involves an SRAM is an estimate.

## Status

What is closed: the block signs off on a layout that `make signoff` built from an empty build folder. Run 33's block sign-off (`signoff run signoff/hawea_rsp.toml --record` at ed60752) gave `SIGNOFF PASS hawea_rsp: 31 passed; not applicable: frozen, levels, record`, in `func` and `shift` at every corner, with the die-area goal met and the committed hand-off views equal to the rebuilt ones. The release run, `signoff run signoff/hawea_rsp.toml --release` on the same layout at commit 5cd4bf1, gave `SIGNOFF PASS hawea_rsp: 32 passed; not applicable: frozen, levels`, so release 1.0 is made (`doc/release.rst`), with the open items below. The IHP level is open only on its pending rows, since it is never placed. CI (`.ci/run` from a clean clone with an empty HOME) passed 16 of 16 at commits 61738b1 and 34fcf05; the commits after 34fcf05 change documents, run records, `runs/signoff.csv` and the picture only.

What is open:

* The hand-off check, one of the own scripts of `make signoff`, fails on run 33's layout: at ss the timing models put the arrival at `cfg_wdata[21]` and `cfg_wdata[17]` 0.152 and 0.135 ns later than the block does, against its 0.100 ns tolerance. The register port's west-edge inputs drive 110 to 177 fF of wire to input buffers about 740 um away, and the model lumps that wire into the pin. A local-ECO buffer at those pins (run 34) left 3 nets over the antenna ratio and was taken out again. Every other own script passed, the own clock report among them (port registers 0.123 ns from the mean at ss, limit 0.300 ns).
* Run 33 is not one command at one commit: it was started at 1410556 and ran its local ECO and sign-off sequence at 6228641, whose flow is that of 61738b1; the stages before kept their input digests, so a clean run at 6228641 runs the same stages on the same inputs, and runs 31 to 33 repeated each stage's figures exactly. From the RTL to the local ECO's layout took 3 h 18 min in run 32 and 3 h 15 min of stage time in run 33, and the sign-off sequence about an hour, each beside a second run on the same machine; the whole of run 32 took 4 h 20 min against the aim of about 4.5 h; run 33's whole time is not one piece, since it was resumed.
* The ECO routes the whole block again (69 to 71 min) instead of only the nets it changes: among kept wires the detailed router stalled at 431 violations with 81 changed nets and at 11,250 with 25,864 neighbours rerouted as well (run 31).
* The clock-tree stage alone does not meet the clock-pin slew: on run 31's routed block 25 read-register clock pins saw up to 320 ps at tt, since the stage judges its splits on the placement estimate; the ECO splits those nets on the extraction (14 nets, 17 drivers).
* The compressor-tree proof's self-test failed once in run 32's sequence (SymbiYosys ended the counterexample partition with ERROR, not FAIL) and passed in run 33's and in CI.

The open items and known limits are also in `doc/release.rst`.

## Hand-off views

`make handoff` builds the hand-off views of the layout of record (`build/flow/results/sky130hd/hawea_rsp/base_eco_local/`) and of the IHP synthesis into `build/handoff/`; `make signoff` builds them before it signs off. `make handoff-check` reads the abstract and the three timing models into OpenROAD under a small top, applies the hand-off constraints and compares the port timing with the block's own at each corner within 0.1 ns; `make handoff-check-selftest` sees it reject a model with the `out_valid` arc shifted by 0.5 ns. Both are steps of `make signoff`. `make handoff-views` copies the abstract and the timing models into `views/`; those of run 33's layout are committed there, and the `[[rebuilt]]` entries in `signoff/hawea_rsp.toml` make every sign-off compare them with the ones built from the layout that it judges. The integration notes (`doc/integration.rst`) tell the chip integrator how to use the views.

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

`make` builds the flow through placement; `make cts`, `make global_route`, `make route` and `make finish` continue it, and `make eco` repairs the routed block against the kit's corner extraction (port-register clock skew, slew, capacitance, setup, hold and clock-pin slew) and routes the whole block again in detail along the global routes, into the variant `base_eco` (`flow/eco.sh`; routing only the changed nets among the kept wires stalled, `flow/README.md`). Each stage runs again only when the content of its inputs changes. `make eco_local` then mends what the ECO leaves on its layout and reroutes only the nets that it changes, into the variant `base_eco_local` (`flow/eco_local.sh`): long nets with slew misses get a buffer halfway, other drivers of slew and capacitance misses are upsized, SRAM outputs that drive more than 10% under their capacitance limit get a buffer at the pin, and input pins over the antenna ratio get diodes or a buffer beside them; only if that local routing leaves violations is the whole block routed again. `make signoff` builds the local ECO's layout, builds the hand-off views from it (`make handoff`), and then runs the whole `signoff` of both levels and every own check on it (`scripts/signoff.sh`).
