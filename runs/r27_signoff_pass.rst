Run 27: the local ECO on run 22's layout, and the whole sign-off
================================================================

Run 27 is ``make signoff FLOW_VARIANT=base FLOW_CPUS=0-7
SIGNOFF_RECORD=1`` at commit 6110300, started at 19:08. Every stage up
to the ECO was up to date: the ECO's database is run 22's
(``runs/r22_eco_kept_routes.rst``). The local ECO
(``flow/eco_local.tcl``, ``runs/r23_local_eco.rst``) ran on it into
``base_eco_local``, followed by the whole sign-off sequence
(``scripts/signoff.sh``) on that layout. The run ended at 19:46.

Local ECO
---------

::

    [INFO FLW-0957] u_filter/u_table/place5546/X: loads up to 637 um away; sky130_fd_sc_hd__buf_8 eco_local_split_0 halfway drives 1 of 1 loads
    [INFO FLW-0957] u_order/u_map/place4770/X: loads up to 617 um away; sky130_fd_sc_hd__buf_8 eco_local_split_1 halfway drives 45 of 45 loads
    [INFO FLW-0957] u_ring/place6750/X: loads up to 675 um away; sky130_fd_sc_hd__buf_8 eco_local_split_2 halfway drives 3 of 3 loads
    [INFO FLW-0957] u_ring/wire7586/X: loads up to 949 um away; sky130_fd_sc_hd__buf_8 eco_local_split_3 halfway drives 4 of 4 loads
    [INFO FLW-0964] 0 cells upsized and 4 nets split for slew or capacitance
    [INFO FLW-0970] 5 nets over the antenna ratio in the source
    [INFO FLW-0973] 5 input pins get a buffer
    [INFO FLW-0975] pass1: the detailed routing left 0 violations
    [INFO FLW-0974] antenna round 1: 1 nets over the ratio
    [INFO FLW-0956] antenna round 1: 1 nets over the ratio after the diodes; the router left 0 violations
    [INFO FLW-0972] u_filter/u_table/u_macro/din0[29]: buffer eco_antenna_buffer_5 beside the pin
    [INFO FLW-0974] antenna round 2: 0 nets over the ratio
    [INFO FLW-0958] 0 nets over the antenna ratio after the stage; the last detailed routing left 0 violations
    eco_extract: after
    worst slack max 0.147
    worst slack min 0.100
    eco_extract: after slew and capacitance violations: 0

The four splits are the nets whose slew at ss passed the SDC's 1.5 ns
but not the stage's 1.35 ns. The five antenna pins are those of run 22's
final report. The sixth, ``din0[29]``, broke the ratio once its net had
been routed again. The stage took about 15 minutes.

Sign-off
--------

::

    SIGNOFF PASS hawea_rsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable because the run recorded its figures
(``--record``). ``runs/signoff.csv`` now holds them in place of run 15's.
The pending list held no row for the block's checks (commit 6110300
dropped antenna, electrical, slack, clocks and record, ahead of the run).
Figures, from sign-off's report:

::

    setup/func/ss_100C_1v60   +0.25345 ns  u_ring/g_bank[1].u_bank/u_macro/dout1[15] to u_ring/g_bank[1].held[15]$_DFF_P_/D
    hold/func/ff_n40C_1v95    +0.0994 ns   u_accum/one[0][7]$_DFF_P_ to u_accum/g_lag[0].u_imag_second/sum_row[30]$_DFF_P_
    slew/func/tt_025C_1v80    135.02 ps (at most 150), u_filter/table_rdata[4]$_DFF_P_/CLK; 0 of 7318 pins over
    port_skew/func/ss_100C_1v60/clk_core  0.33125 ns (at most 0.5), u_regs/drain$_DFF_PN1_/CLK
    electrical  0 pins over at every corner in both modes; worst slew u_ring/g_bank[4].u_bank/u_macro/addr0[0] 1.313 ns at ss
    antenna     0 nets break an antenna rule
    routing     0 of 86002 signal nets open, 0 shorts, 0 router violations
    lvs         0 opens, 0 shorts, 0 port faults
    drc         0 markers
    ir          0.236% (4.25 mV)
    power       134.4 mW over the workload (estimate: SRAM typical views)
    cells       85,124 placed, 743,581 um2 of standard cells

The worst path of each timing report (``scripts/excerpt/worst_paths.py``):

::

    func  ss_100C_1v60  setup  +0.2534 ns  u_ring/g_bank[1].u_bank/u_macro -> u_ring/g_bank[1].held[15]$_DFF_P_
    func  ss_100C_1v60  hold   +0.2411 ns  u_filter/g_lane[3].u_lane/g_basis[2].u_mul/product[10]$_DFF_P_ -> u_ring/g_bank[1].held[24]$_DFF_P_
    func  tt_025C_1v80  setup  +2.7067 ns  u_ring/g_bank[1].u_bank/u_macro -> u_ring/g_bank[1].held[15]$_DFF_P_
    func  tt_025C_1v80  hold   +0.1620 ns  u_filter/g_lane[3].u_lane/g_basis[2].u_mul/product[10]$_DFF_P_ -> u_ring/g_bank[1].held[24]$_DFF_P_
    func  ff_n40C_1v95  setup  +3.6805 ns  u_ring/g_bank[1].u_bank/u_macro -> u_ring/g_bank[1].held[15]$_DFF_P_
    func  ff_n40C_1v95  hold   +0.0994 ns  u_accum/one[0][7]$_DFF_P_ -> u_accum/g_lag[0].u_imag_second/sum_row[30]$_DFF_P_
    shift ss_100C_1v60  setup  +0.3845 ns  rst_core_n (input port clocked by clk_core) -> u_order/u_energy/step[0]$_DFFE_PN0P_
    shift ss_100C_1v60  hold   +0.2411 ns  u_filter/g_lane[3].u_lane/g_basis[2].u_mul/product[10]$_DFF_P_ -> u_ring/g_bank[1].held[24]$_DFF_P_
    shift tt_025C_1v80  setup  +5.6083 ns  rst_core_n (input port clocked by clk_core) -> u_order/u_energy/step[0]$_DFFE_PN0P_
    shift tt_025C_1v80  hold   +0.1620 ns  u_filter/g_lane[3].u_lane/g_basis[2].u_mul/product[10]$_DFF_P_ -> u_ring/g_bank[1].held[24]$_DFF_P_
    shift ff_n40C_1v95  setup  +7.8089 ns  rst_core_n (input port clocked by clk_core) -> u_order/u_energy/step[0]$_DFFE_PN0P_
    shift ff_n40C_1v95  hold   +0.0994 ns  u_accum/one[0][7]$_DFF_P_ -> u_accum/g_lag[0].u_imag_second/sum_row[30]$_DFF_P_

Before and after, on the same SRAM read path and the same clock pins:

=============================  ==========  ==========  ==========
figure                         run 19      run 26      run 27
=============================  ==========  ==========  ==========
setup at ss (ns)               -0.283      -0.263      +0.253
hold, worst corner (ns)        +0.013 tt   +0.042 ff   +0.099 ff
clock-pin slew at tt (ps)      169.6       169.4       135.0
slew pins over at ss           77          0           0
antenna nets                   5           0           0
router violations, DRC         0, 0        0, 0        0, 0
=============================  ==========  ==========  ==========

Run 19 routed from a new global route, and run 26 is the local ECO on
run 19's layout. Run 27 keeps the global routes on which the ECO
repaired setup (run 22), and adds the local ECO.

The other steps of the sequence:

::

    signoff: hawea_rsp_ihp passed
    SIGNOFF OPEN hawea_rsp_ihp (not signed off): 12 passed; open: placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
    signoff: ihp-early passed
    signoff: ihp-sta passed
    signoff: ihp-sta-fails passed
    signoff: floorplan passed, floorplan-selftest passed
    signoff: scan-shift passed, scan-shift-selftest passed
    signoff: xprop passed, xprop-selftest passed
    signoff: port-traces passed, port-traces-selftest passed
    signoff: clocks-selftest passed
    signoff: clocks FAILED
    FAIL slow clk_core: port register u_regs/drain$_DFF_PN1_/CLK is 0.428 ns from the mean (limit 0.300)
    14 passed, 1 failed

The IHP level is open only on its pending rows: it is never placed. The
own clock report holds port registers to 0.300 ns from the mean, tighter
than the specification's 0.5 ns, which sign-off checks and which passes
at 0.331 ns. ``u_regs/drain`` misses the own limit by 0.128 ns. It is a
listed miss.

Noticed and left alone: sign-off's worst ``shift`` setup item names an
antenna diode as its endpoint (``rst_core_n to ANTENNA_3670/DIODE``,
+1.778 ns at ss).

Run 28: the same layout against the record
------------------------------------------

Run 28 is ``taskset -c 0-7 signoff run signoff/hawea_rsp.toml -j 8 -D
variant=base_eco_local --out <folder>`` at commit 5a7a385, on run 27's
layout, without ``--record``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hawea_rsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures that run 27 recorded in ``runs/signoff.csv`` are met.
