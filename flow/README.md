# Hawea-RSP physical flow

The block is laid out on sky130hd with OpenROAD-flow-scripts (ORFS), driven by the top-level `Makefile`. The project adds its own settings (`flow/config.mk`, `flow/outline.mk`) and hook scripts to the stock flow, and its own gates after each placement stage. Everything that a run writes goes to `build/flow/`, which is never committed.

You start a full build with `make`. Each stage runs again only when the content of one of its inputs changes, or when the stage before it ran again. File dates play no part, so a fresh checkout or a touched file does not rebuild anything that is already built from the same sources. The digests are kept in `build/flow/keys/`.

## Targets

| Target | What it does |
|---|---|
| `views` | run-time copies of the three SRAM views in `build/flow/views/` |
| `synth` | Yosys synthesis of the RTL listed in `design.json` |
| `floorplan` | outline, macros, pins, blockages, scan flops, taps and power grid |
| `global_place` | global placement, scan stitching, then the placement gate |
| `place` | repair and detailed placement, then the placement gate |
| `cts` | clock tree and timing repair |
| `global_route`, `route`, `finish` | global routing, detailed routing and fill, final reports and GDS |
| `check_floorplan` | the floorplan and scan check on the placed design |
| `test_check_place` | the placement gate on a damaged database, which it must reject |
| `test_check_floorplan` | the floorplan check on a turned bank, which it must reject |
| `scan-shift`, `scan-shift-selftest` | shift a pattern through all eight chains of the placed netlist, and see a broken chain rejected |
| `clock-report`, `clock-report-selftest` | insertion delay, skew, port-register spread and clock-pin slew at each corner, and see an SRAM clock on the port net rejected |
| `port-traces`, `port-traces-selftest` | compare the IHP and sky130 netlists on every port in every cycle of the workload, and see an inverted output bit rejected |
| `picture` | draw the block at `PICTURE_STAGE` (default `3_place`) into `PICTURE_OUT` (default `runs/placement.png`) |
| `eco` | `finish`, then the ECO on the routed block into the variant `<variant>_eco` (`eco.sh`) |
| `eco_local` | `eco`, then the local ECO into the variant `<variant>_eco_local` (`eco_local.sh`) |
| `signoff` | `eco_local`, then `scripts/signoff.sh`: the whole `signoff` run of both levels, the IHP checks and every own check on the local ECO's layout; `SIGNOFF_RECORD=1` writes the block's figures into `runs/signoff.csv` |
| `all` | `place` and `check_floorplan` (the default) |

Runs use eight threads pinned to `FLOW_CPUS` (default `0-7`). `FLOW_VARIANT=name` keeps a separate build of the same sources.

## Stages and hooks

| Stage | Project file | Purpose |
|---|---|---|
| views | `sram_views.sh` | adds `ANTENNAGATEAREA 0.06` to every SRAM input pin, and drops the SRAMs' 0.04 ns pin slew limit |
| synthesis | `config.mk` | slow-corner Liberty for ABC, hierarchical synthesis, no enable flops |
| floorplan | `floorplan.tcl` | macros, channel blockages and pins (`FOOTPRINT_TCL`) |
| floorplan | `scan_replace.tcl` | scan flops, and the report of the scan-replaced cell area |
| floorplan | `floorplan_sdc.tcl` | rewrites the floorplan SDC after scan replacement |
| floorplan | `tapcell.tcl`, `pdn.tcl` | rows cut at the halos and under any hard blockage, taps, power grid |
| global placement | `scan_stitch.tcl` | eight chains by location (`POST_GLOBAL_PLACE_TCL`) |
| global placement | `config.mk` | a density limit of 0.50 (`PLACE_DENSITY`): at 0.58 the ring's slot registers filled the spine's north-west corner to the limit, the clock tree and hold buffers took it to 89%, and global routing overflowed there (run 30) |
| placement repair | `resize_setup.tcl` | a fanout limit of 24, so that large nets get buffer trees |
| placement repair | `sram_buffers.tcl` | a `buf_4` just outside the macro edge for each SRAM input whose driver stands over 200 um away, so that no long wire ends on an SRAM gate |
| detailed placement, clock tree, global route | `legalize_setup.tcl` | one free site each side of `conb_1`, new buffers on the supply nets, and cells moved out of the channel between the basis table and the clutter map |
| clock tree | `cts_setup.tcl` | a `clkbuf_16` root beside each clock pin, each clock gate over 150 um from the middle of its registers moved to the place of the register nearest that middle, and the SRAM clock pins held off the tree builder |
| clock tree | `post_cts.tcl` | SDC read again with the tree built, then the three scripts below, then timing repair |
| clock tree | `cts_macros.tcl` | each SRAM read clock on the net of the ungated `clk_core` tree whose arrival best matches its read registers' mean, each write clock on the nearest register leaf; a pin over 150 um from its driver gets two `clkbuf_16` of its own, one at each end of the wire |
| clock tree | `clock_nets.tcl` | every clock net whose sinks see over 170 ps of slew at the slow corner has its sinks grouped by location (groups of at most 200 um), each group behind a copy of the net's tree buffer (or, behind a clock gate, a new buffer) |
| clock tree | `port_clocks.tcl` | each `clk_core` port register brought within 0.2 ns of the mean clock arrival: a late one moves to a nearby tree net that arrives earlier (at most four to a net), the clock input of a gate of late registers moves to an earlier net, and an early one gets a `clkbuf_2` in front |

The global-route stage's hook `grt_setup.tcl` (after `legalize_setup.tcl`) takes the tree builder's non-default rules off the clock nets: with them the router charged a gated root 200 tracks in one gcell (GRT-0232), the stage's antenna repair stopped on congestion (run 10), and the antenna repair after detailed routing stopped on a clock net (GRT-0183, run 12). Without them the stage's own antenna repair converges (run 14). After it, `grt_antenna.tcl` (`POST_GLOBAL_ROUTE_TCL`) repairs again to 30% below each antenna limit, since run 14's detailed routes still broke the rule on 202 nets, and the detailed router's repair finishes the rest. The diodes come after the stage's slew repair (run 16: 2,802 diodes, and 104 slew misses at its finish). A second `repair_design` after them stopped with an inconsistent estimator (EST-0104), in every order of the incremental route that was tried, so the ECO repairs what they leave. For the stage's estimates `grt_setup.tcl` scales the platform's layer and via resistance by `GRT_RESISTANCE_SCALE` (1.45). On run 16's routed block the kit's maximum-RC extraction gave nets over 20 fF 1.14 to 1.66 times the resistance of the global-route estimate and within 15% of its capacitance; with the scale the estimate read -0.217 ns of worst setup slack and 116 slew and capacitance misses, against the extraction's -0.236 ns and 165 (-0.139 ns and 74 unscaled). Scaling the capacitance as well overshot (-0.627 ns), because the estimate already doubles the capacitance of short nets. The placement estimate of the same block read +0.316 ns, so the clock-tree stage's repair is left to the global-route stage's. `SETUP_SLACK_MARGIN` (0.1 ns) covers the remaining difference. Detailed routing has one round of antenna repair (`MAX_REPAIR_ANTENNAS_ITER_DRT`), where run 16 spent five rounds and two hours: the SRAM input buffers remove the nets that diodes cannot mend, and what the round leaves goes to the ECO.

`make eco` runs `eco.sh`, which runs `eco.tcl` on the routed database and writes the result, its final report and GDS into the variant `<variant>_eco`, with the source variant's synthesized netlist and scan reports beside them. `eco_extract.tcl` first extracts the layout in a session of its own, with the kit's maximum RC rules for the slow corner and its minimum rules for the fast one. `eco.tcl` estimates every net from the placement and then reads those parasitics over the estimates, so that the nets which the repairs change or add are estimated and the rest keep their extracted values (with no estimate, the repair saw no wire on its new nets and put `clkbuf_1` cells on wires of up to 940 um). It then reads the project's SDC again, as the flow does after the clock tree, and the parasitics after it: the port budgets count from the mean clock arrival, and the SDC that the flow writes holds the reference pins that the clock-tree stage chose. On run 31's routed block the mean had moved, and the ECO read the path from `out_ready` to `u_output/skid_data[109]` at +0.074 ns where sign-off read -0.042 ns; with the SDC read again the ECO reads -0.030 ns. It puts up to three `clkbuf_2` in front of each `clk_core` port register whose clock arrives more than 0.25 ns before the mean; repairs slew and capacitance, then setup and hold with margins (0.05 ns of setup and hold, none on slew and capacitance); upsizes each buffer that still drives a slew miss and buffers an SRAM output that still drives too much; and splits every clock net whose sinks see more than 0.170 ns of slew at the slow corner on the extracted wires, with the procedures of `clock_nets.tcl` (on run 31's routed block a bank's read-clock leaf ran 700 um from its `clkbuf_16` to nine registers, 320 ps at the typical corner at sign-off, where the clock-tree stage's placement estimate had read it under its target; the ECO found 14 such nets and added 17 drivers). It legalizes only the new and changed cells, with every other cell locked, routes the changed nets globally, and then takes the wires off every signal net and routes the whole block again in detail along the global routes (`eco_route.tcl`), with one round of the router's diodes. The setup repair removes no buffers, since a removal on routed nets stopped the incremental router (GRT-0703, run 31). A detailed routing that stops on a pin without an access point (DRT-1231, run 31) takes the wires off the nets of that pin's cell and runs again. The ECO therefore re-routes every net, not only the changed ones: among kept wires the detailed router stalled on run 31's changes, at 431 violations with the 81 changed nets rerouted (414 of them against kept nets, many at its worker boundaries every 48.3 um, and the same count after the named nets were rerouted), and at 11,250 from its tenth pass on with the 25,864 nets whose global routes share a gcell with a changed net rerouted as well, while the routing stage, which starts from no wire, routes the same block to 0. Up to run 22 the stage did the same and took 2 h 48 min with three antenna rounds.

`make eco_local` runs `eco_local.sh` on the ECO's final database and writes the result into the variant `<variant>_eco_local`. It extracts the source in a session of its own, as `make eco` does, and `eco_local.tcl` then changes only what it must and keeps every other wire: each cell that drives a slew or capacitance miss against limits 10% under the SDC's is upsized two sizes; an SRAM output over its load gets a `buf_4` at the pin, and so does one that drives more than 10% under the SRAM's own capacitance limit, read from the views' output buses (run 32's sign-off failed on `u_ring/g_bank[7].u_bank/u_macro/dout1[23]` at 27.99 fF against 27.56 fF, a pin that OpenSTA's capacitance check in the stage had not listed; run 33 buffered 9 such outputs); each input pin over the antenna ratio (not on a clock net) gets a `buf_4` beside it (4 um out of the macro edge for an SRAM pin), so that the long wire ends on the buffer's gate. The new and resized cells are legalized with every other cell locked, the global router routes their nets, and the detailed router routes only the nets without a wire; if that routing leaves violations, the whole block is routed again as in the ECO. One further round buffers the pins that the new routes break. An SRAM input has a gate area of 0.06 um2, so a long met4 wire to it breaks the side-area ratio whatever diodes the net carries, and the ECO's antenna rounds stop on such nets (run 19: 5 nets). On run 19's layout the antenna buffers alone left 0 antenna nets, 0 router violations, 0 DRC markers and a clean LVS at sign-off (run 23). On run 22's layout (run 27) it split 4 nets and buffered 6 pins in about 15 minutes, and the whole `signoff` run of the result passed. The two stages stay apart: the ECO judges the whole block on its extraction and repairs timing, and the local ECO mends on a fresh extraction the slew and antenna misses that the ECO's own routes leave. The local ECO routes only the nets that it changes when that routing comes out clean; the ECO routes the whole block again. `make signoff` signs off the variant `<variant>_eco_local`, after `make handoff` has built its hand-off views.

`scan_replace` builds new flop instances, and timing exceptions that named the old ones are written out with empty object lists. The floorplan stage therefore writes `2_1_floorplan.sdc` again from the project's SDC once the flops are replaced.

## Outline

The die holds two columns of four 512 x 32 banks (683.1 x 416.54 um) with the logic spine between them. Its width is the two 40 um outer gaps, the two columns and the spine. Its height is the bank stack: a 30 um south channel, channels A, B and C of 60, 40 and 60 um between the rows, and a 100 um north channel. Each bank's top edge is moved up to the next point 0.8 um above a multiple of 6.9 um, where SRAM columns are known to route, so each channel is at most 6.9 um wider than planned. The stack is then 1977.9 um high.

Utilization is the standard-cell area of the scan-replaced netlist, without taps or fill, over the placeable area: the core less the macros, a 5 um halo round each, and the blockages over the channels and gaps. The read-register bands in channels A and C are placeable. The placeable area grows by the core height, 1972.46 um, for each micron of spine, so the spine for the 46% start is

    spine = S + (A / 0.46 - P) / 1972.46

where A is the scan-replaced cell area and P the placeable area with the present spine S. `check_floorplan` prints this width for the current netlist. The outline in `outline.mk` is kept until the RTL is frozen.

| Item | Value |
|---|---|
| scan-replaced cell area A | 618,427 um2 |
| spine | 918.4 um |
| die | 2364.6 x 1977.9 um (4.68 mm2), 1.20:1 |
| core | one row in from the die on each side |
| placeable area | 1,344,449 um2, 46.0% utilized |

The core stands one row in from the die, so that the met1 rails stop short of the edge and only the met5 straps become supply pins.

## Floorplan

The west column holds H banks 0 to 3 and the east column V banks 4 to 7, row 1 at the south. West rows 1 and 3 are R0 and rows 2 and 4 MX, east rows MY and R180, so that every read port faces channel A or C and every write-control side faces an outer gap. The clutter map (R180) and the basis table (MY) stand at the spine's south end against a 40 um alley beside the west column, which a soft blockage keeps for routing. The map is flush with the core's south edge, and the table stands over it with an 80 um channel between them level with channel A for both macros' port 0 pins, its top edge snapped like the banks'. A soft blockage keeps logic out of that channel, and the legalization hook moves any repair buffer left in it to the corridor, because its wire would run over the table. East of them one corridor of 394 um joins the open spine north of row 2.

Every channel and gap carries a soft placement blockage, so that only repair buffers land there. Channels A and C keep a band of five rows open over each column's read data pins, for the read registers.

| Edge | Layer | Pins, in order |
|---|---|---|
| north, over the spine, west to east | met2 | `in_valid`, `in_ready`, `in_gate`, `in_last`, `in_data[0]` to `[31]`, `out_valid`, `out_ready`, `out_data[0]` to `[127]` |
| west, northern 200 um, north to south | met3 | `clk_core`, `rst_core_n`, `clk_cfg`, `rst_cfg_n`, `cfg_req`, `cfg_we`, `cfg_addr`, `cfg_wdata`, `cfg_ack`, `cfg_rdata`, `test_mode`, `scan_en`, `scan_in`, `scan_out` |

Signals route on met1 to met4. The grid has met1 rails, met4 straps at 27.14 um and met5 straps at 27.2 um, which are the block's `VDD` and `VSS` pins and run from edge to edge. Over each SRAM the met5 straps land on the met4 sides of its supply ring.

## Scan

`scan_replace` swaps every flop for its scan twin after the floorplan. Synthesis uses no enable flops, because their scan twin `sedfxtp` has twice the setup time of a mux ahead of `sdfxtp`. After global placement `scan_stitch.tcl` builds eight chains, within one flop of each other in length. Chain i ends at the flop behind `scan_out[i]`, which is bit i of the `RANGE_STEP` register. The `clk_cfg` flops fill the heads of the first chains, and a `dlxtn` lockup latch clocked by `clk_cfg` passes each such chain to `clk_core`, once. Within a clock domain the flops follow a serpentine through 40 um stripes. `scan_en` drives every scan enable. The chains are listed in `reports/.../scan_chains.txt`.

## Checks

`flow/check_place.py` gates both placement stages. It reads the database afresh and fails on a warning from the SDC, an object query in the SDC that matches nothing, an unconstrained endpoint, a macro that is unplaced, turned, off the manufacturing grid, outside the die or overlapping another, a supply pin off `VDD` or `VSS`, a supply grid that `check_power_grid` rejects, an illegal placement after detailed placement, or an error in the flow's own logs. It also prints the slack at the slow corner.

`scripts/check_floorplan.sh` holds the placed design to this guide: outline and aspect ratio, bank positions, orientations and channels, the 6.9 um rule, the tables and corridors, halos, blockages, utilization within 1.5 points of 46%, pin edges, layers and order, and the scan chains traced from `scan_in` to `scan_out`.

Both checks fail when they cannot read what they judge. `make test_check_place` and `make test_check_floorplan` run them on the damaged inputs in `tests/cases/` and pass only if the checks reject them for the planted reason.
