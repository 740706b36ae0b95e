Run 16: the whole flow by make, the ECO and the sign-off sequence
=================================================================

Run 16 is ``make signoff FLOW_VARIANT=base FLOW_CPUS=0-7`` from commit
3f85fa7 in the build folder ``base``, whose stage keys all differed from
the committed files (the constraints had changed), so every stage ran
from synthesis. The ECO stage began at commit 350ff44, which changed only
the ECO's own files; its key is taken when the stage starts.

A first start at commit 7b896dd was stopped in global routing, since the
constraints still applied the ``func`` multicycle to the IHP netlist; it
had reached the same clock-tree figures.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (CPUs 0-7)
     - Figures
   * - synthesis to detailed placement
     - 04:12 to 04:22
     - placement gate passed at global and detailed placement; design
       area 3,355,842 um2 with the macros (72%)
   * - clock tree
     - 4 min
     - 36 and 1 clock-net splits (worst clock-pin slew 0.170 ns at the
       slow corner, estimated); setup +0.04 ns, hold +0.15 ns
   * - global route
     - 04:26 to 04:35
     - 5,174,986 um; the stage's antenna repair 869 to 11 violations
       (2,819 diodes), then ``flow/grt_antenna.tcl`` with a 30% margin 653
       to 13 (2,802 diodes), then 3 nets over the ratio; setup
       TNS -0.147 ns, 14 slew and 10 capacitance violations (estimated)
   * - detailed route
     - 04:35 to 07:05
     - 0 violations at the ninth pass (33 min); then the flow's five
       antenna rounds: 176, 47, 33, 26 and 15 nets (750, 442, 296, 232
       and 159 diodes), each followed by routing to 0 violations; 14
       antenna nets left; 3,951,768 um of wire, 563,597 vias
   * - finish and GDS
     - 3 min
     - final report (the platform's extraction): worst setup -0.24 ns,
       one endpoint; hold met; 104 slew and 5 capacitance violations
       (run 14: 550 and 44)
   * - ECO (``flow/eco.sh base``)
     - 07:08 to 07:56
     - see below

ECO
---

The extraction of the routed block with the kit's maximum and minimum RC
rules (``flow/eco_extract.tcl``, the flow's SDC, both corners loaded)
read worst setup -0.236 ns, TNS -4.595 ns, worst hold +0.109 ns, and 165
slew and capacitance lines (run 14: 941). ``flow/eco.tcl`` then:

* put seven ``clkbuf_2`` in front of four ``clk_core`` port registers
  more than 0.35 ns before the mean arrival of 5.935 ns:
  ``u_accum/operand[2][14]`` (0.719 ns early, three),
  ``u_accum/previous[1][15]`` (0.608, two), ``u_moments/u_cordic/ya[19]``
  (0.450) and ``u_moments/u_exp2/low_a[0]`` (0.398);
* repaired slew and capacitance: 102 slew and 10 capacitance violations
  found, 51 cells resized, 27 buffers in 67 nets;
* repaired setup (25 endpoints, 9 cells resized) and hold (2 buffers);
* rerouted 203 nets of the 92 new, resized or moved cells and 982 nets
  that pass over them. The router left 1 violation; three rounds on the
  two nets that it named left 1 to 2;
* three antenna rounds: 32, 9 and 6 nets over the ratio.

It ended with ``[WARNING FLW-0989] detailed routing left violations``:
two met1 shorts, between ``u_filter/u_table/net12172`` and
``net12176`` at (1246.94, 539.00) and between ``u_filter/net8933`` and
``u_filter/u_table/net12177`` at (1246.30, 530.84), nets of buffers
that the slew repair added beside the basis table. Six antenna nets
remain. The same extraction of the ECO's final layout read worst setup
+0.105 ns, worst hold +0.101 ns, TNS 0, and 28 slew and capacitance
lines.

Sign-off sequence
-----------------

``scripts/signoff.sh`` on the ECO's layout (``base_eco``), 07:56 to
08:15: the whole ``signoff run signoff/hawea_rsp.toml`` on CPUs 0-7, the
IHP level beside it, and the own scripts.

``SIGNOFF FAIL hawea_rsp (not signed off): 22 passed; failed: routing,
lvs, parasitics, slack, clocks, record; open: antenna, electrical``.
Passed: lock, design, size, structure (the lockup latch listed), grid,
bench, crossings, coverage, placement, equiv, corners, macros,
exceptions, constrained, sdc, power, ir, gatesim, mutants, rtl, drc,
goals. Slack and clocks failed only on their pending rows, which nothing
failed under any more (``nothing fails under the pending row
hawea_rsp:slack: remove the row``); both rows are removed. The misses:

::

    FAIL  routing      5 of 6 items passed
        fail opens: 110 of 85992 signal nets open: scan_out[1] (output629/X on li1 at 1456.350 1790.382 um
        does not reach port scan_out[1]), cfg_rdata[28] (...), u_ring/bank_wr_data[9] (...) and 105 more
    FAIL  lvs          11 of 12 items passed
        fail opens: 110 opens: u_accum/g_recode[2].window[4] is in 5 pieces, ...
    FAIL  parasitics   0 of 3 items passed
        fail ss_100C_1v60: 110 of 84192 loaded nets have no or partial parasitics (unrouted or open?)
    OPEN  antenna      6 nets break an antenna rule: u_order/u_map/net7423 on met4 at
        u_order/u_map/u_macro/addr0[9] (ratio 19743.20, at most 15675.56), net310, net309 and 3 more
    OPEN  electrical   slew/func/ss_100C_1v60: 26 pins over; worst u_ring/g_bank[0].u_bank/place6669/A 4.922 ns
        (at most 1.5); capacitance: u_ring/g_bank[0].u_bank/wire12519/X 269.6 fF (at most 81.49),
        u_filter/u_table/u_macro/dout0[9] 33.03 fF (at most 27.56)
    FAIL  record       run 15's figures in runs/signoff.csv (setup and hold slack, exceptions, cell area)

The open nets: ``net386``, one of them, has no wire and no global route
in the ECO's final database, while its two cells
(``input387``, ``u_cfg/_677_``) stand where they stood in ``base``, where
the net had a wire and 13 global-route boxes. The ECO destroyed its wire
and left it unrouted. Which step did so is not yet found: the candidates
are the rerouting of nets over changed cells, the rounds that clear the
global routes of settled nets, and the antenna rounds, whose diodes move
neighbouring cells. The ECO's worst slew (4.92 ns) is on the net of its
own buffer ``wire12519``, likely one of the open nets. Timing on the 110
nets rests on no wire.

Worst path of each timing report (``python3
scripts/excerpt/worst_paths.py build/signoff/hawea_rsp/timing``):

::

    func  ss_100C_1v60  setup  +0.1059 ns  u_ring/g_bank[1].u_bank/u_macro -> u_ring/g_bank[1].held[15]$_DFF_P_
    func  ss_100C_1v60  hold   +0.3142 ns  u_filter/g_lane[3].u_lane/g_basis[2].u_mul/product[10]$_DFF_P_ -> u_ring/g_bank[1].held[24]$_DFF_P_
    func  tt_025C_1v80  setup  +2.6385 ns  u_ring/g_bank[1].u_bank/u_macro -> u_ring/g_bank[1].held[15]$_DFF_P_
    func  tt_025C_1v80  hold   +0.1518 ns  u_ring/bank_wr_data[24]$_DFF_P_ -> u_ring/g_bank[3].u_bank/u_macro
    func  ff_n40C_1v95  setup  +3.6456 ns  u_ring/g_bank[1].u_bank/u_macro -> u_ring/g_bank[1].held[15]$_DFF_P_
    func  ff_n40C_1v95  hold   +0.0917 ns  in_gate (input port clocked by clk_core) -> u_ingest/sample_count[7]$_DFFE_PN0P_
    shift ss_100C_1v60  setup  +0.3819 ns  rst_core_n (input port clocked by clk_core) -> u_filter/u_sequencer/pulse_line[14]$_DFF_PN0_
    shift ss_100C_1v60  hold   +0.3142 ns  u_filter/g_lane[3].u_lane/g_basis[2].u_mul/product[10]$_DFF_P_ -> u_ring/g_bank[1].held[24]$_DFF_P_
    shift tt_025C_1v80  setup  +5.5826 ns  rst_core_n (input port clocked by clk_core) -> u_filter/u_sequencer/pulse_line[14]$_DFF_PN0_
    shift tt_025C_1v80  hold   +0.1518 ns  u_ring/bank_wr_data[24]$_DFF_P_ -> u_ring/g_bank[3].u_bank/u_macro
    shift ff_n40C_1v95  setup  +7.7841 ns  rst_core_n (input port clocked by clk_core) -> u_filter/u_sequencer/sweep_pulse[0]$_DFFE_PN0P_
    shift ff_n40C_1v95  hold   +0.0917 ns  in_gate (input port clocked by clk_core) -> u_ingest/sample_count[7]$_DFFE_PN0P_

Port-register skew: 0.321 ns at ss (``u_regs/drain``, late), 0 of 343
over; clock-pin slew at typical 130 ps. Figures: cell area 742,776 um2,
84,964 placed cells, 3,914,783 um of wire, 561,573 vias, IR drop 0.236%
(4.24 mV), power 134.2 mW (both estimates: typical SRAM views).

Own scripts (``build/signoff-steps``): the floorplan check and its
self-test, the scan shift (all eight chains) and its self-test (chain 3
rejected), xprop and its self-test, the port traces (every port and
cycle against the IHP netlist) and its self-test (``out_data[5]``
named), and the clock report's self-test passed. The clock report
failed: ``FAIL slow clk_core: port register u_regs/drain$_DFF_PN1_/CLK is
0.428 ns from the mean (limit 0.300)``, the own script's register limit,
which sign-off's 0.5 ns for a block with macros does not bind; it is a
listed miss. The IHP level: whole run ``SIGNOFF OPEN`` with its pending
rows, ``--early`` (4 passed), the setup check and its failing trial
passed. The sequence counted 15 verdicts against an expected 16; the
script's count was wrong (15 steps) and is corrected.

Not done in this run: a sign-off of the layout before the ECO, and a
``--record`` run.
