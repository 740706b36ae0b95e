Run 15: first whole sign-off run of the routed block
====================================================

The routed block of run 14 (folder ``clka``) went through the flow's
finish and GDS targets (``do-finish do-gds``, 3 minutes; the final report
read setup +0.12 ns with the platform's extraction), then through
``signoff run signoff/hawea_rsp.toml`` in both modes at the three
corners. The first whole run (``FLOW_VARIANT=clka scripts/signoff.sh``,
02:01 to 02:22) ended ``SIGNOFF FAIL``:

::

    ERROR size         0 of 1 items passed, 0 s
        error run: files.synth: there is no file build/flow/results/sky130hd/hawea_rsp/clka/1_2_yosys.v
    OPEN  gatesim      0 of 2 items passed, 18 s
        error final/build: yosys exited with 1: .../layout/final.v:93927: ERROR: Cannot add cell `\clock_split_0'
        because a signal with the same name was already created at .../layout/final.v:82293.7-82293.20!

Diagnosis and fixes
-------------------

* ``flow/clock_nets.tcl`` named each new clock net as its buffer, which
  Verilog cannot hold; every check that reads the final netlist
  (gatesim, equiv, rtl, structure, crossings, power, ir) stopped, and
  the extraction left the 20 such nets unannotated. The script now names
  the net ``clock_split_net_N``; run 14's final database was rewritten
  with ``flow/rename_nets.tcl`` (39 nets renamed, names only, no
  geometry), the original kept in the build cache.
* The hand-built folder lacked the synthesized netlist and the scan
  reports of the stages before the tree; they were copied from folder
  ``clk``, whose synthesis and placement the folder shares.
* The lockup latch of the chain that passes from ``clk_cfg`` to
  ``clk_core`` was not listed under ``[[allow]]``; with the entry added,
  ``signoff run --only structure -D variant=clka`` passes (7 of 7 items
  and the latch listed) on the same layout.

Second whole run
----------------

``signoff run signoff/hawea_rsp.toml -j 12 -D variant=clka --record``
on CPUs 0-11, from 02:32. Checks that passed: lock, design, size,
bench, coverage, mutants, grid, placement, macros, parasitics, corners,
sdc, constrained, exceptions, routing, gatesim, equiv, rtl, crossings,
power, ir, lvs, goals. Open with their figures (``signoff/pending``):

::

    OPEN  structure    5 of 6 items passed
        fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
    OPEN  antenna      0 of 1 items passed
        fail nets: 11 nets break an antenna rule: u_accum/first_carry[148] on met1 ... (ratio 447.34, at most 400.00),
        u_ring/g_bank[4].u_bank/net7478 on met4 at u_ring/g_bank[4].u_bank/u_macro/din0[29] (ratio 14932.40, at most 13589.00) ...
    OPEN  electrical   9 of 19 items passed
        fail slew/func/ss_100C_1v60: 887 pins over; worst u_ring/g_bank[0].u_bank/u_macro/din0[1] 2.513 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 52 pins over; worst u_ring/place5451/X 402.9 fF (at most 353.4)
    OPEN  slack        35 of 45 items passed
    OPEN  clocks       15 of 16 items passed
        fail port_skew/func/ss_100C_1v60/clk_core: 0.65772 ns (at most 0.5), u_accum/operand[2][14]$_DFF_P_/CLK at 5.162, mean 5.82

Worst path of each timing report (``python3
scripts/excerpt/worst_paths.py`` on the second run's reports):

::

    func  ss_100C_1v60  setup  -4.0566 ns  scan_in[3] (input port clocked by clk_cfg) -> u_accum/operand[2][14]$_DFF_P_
    func  ss_100C_1v60  hold   -3.5073 ns  scan_in[6] (input port clocked by clk_cfg) -> u_ring/g_slot[41].info[7]$_DFF_P_
    func  tt_025C_1v80  setup  -4.5117 ns  scan_in[3] (input port clocked by clk_cfg) -> u_accum/operand[2][14]$_DFF_P_
    func  tt_025C_1v80  hold   -1.9607 ns  scan_in[6] (input port clocked by clk_cfg) -> u_ring/g_slot[41].info[7]$_DFF_P_
    func  ff_n40C_1v95  setup  -4.6568 ns  scan_in[3] (input port clocked by clk_cfg) -> u_accum/operand[2][14]$_DFF_P_
    func  ff_n40C_1v95  hold   -1.3266 ns  scan_in[6] (input port clocked by clk_cfg) -> u_ring/g_slot[41].info[7]$_DFF_P_
    shift ss_100C_1v60  setup  -0.0382 ns  rst_core_n (input port clocked by clk_core) -> u_order/u_energy/step[2]$_DFFE_PN0P_
    shift ss_100C_1v60  hold   -3.8339 ns  u_cfg/access_wdata[20]$_DFFE_PP_ -> u_regs/table_wdata[20]$_DFF_P_
    shift tt_025C_1v80  setup  +5.4167 ns  rst_core_n (input port clocked by clk_core) -> u_order/u_energy/step[2]$_DFFE_PN0P_
    shift tt_025C_1v80  hold   -2.1742 ns  u_cfg/access_wdata[20]$_DFFE_PP_ -> u_regs/table_wdata[20]$_DFF_P_
    shift ff_n40C_1v95  setup  +7.7455 ns  rst_core_n (input port clocked by clk_core) -> u_output/out_data[117]$_DFFE_PN0P_
    shift ff_n40C_1v95  hold   -1.4892 ns  u_cfg/access_wdata[20]$_DFFE_PP_ -> u_regs/table_wdata[20]$_DFF_P_

Reading of the misses (not yet acted on): in ``func`` the failing paths
are the seven scan inputs into their chains' first SCD pins, which the
SDC times against ``clk_cfg`` (the tester's budget) while ``clk_core``
flops capture them, two clocks with no common period; every
register-to-register path of ``func`` meets setup and hold. In
``shift`` the ``clk_cfg`` to ``clk_core`` register transfer is timed as
one 25 MHz clock across two trees whose insertion differs by about 4 ns
at the slow corner. The slew misses are the long write-data and address
nets from the spine to the banks.

The own scripts on this layout (the scan shift and the port traces on
the renamed copy ``6_final_named.odb``, written by
``flow/rename_nets.tcl``):

* ``scripts/check_floorplan.sh clka 6_final``: passed.
* ``make clock-report`` (``scripts/signoff.sh``): passed, and its
  self-test rejected bank 0's clock on the port net.
* ``make scan-shift``: all eight chains shift (1,171 cycles). Its self-test
  FAILED on this netlist: the chain-break script traced only one flop
  from ``scan_in[3]`` and stopped before breaking the chain, so the
  check was not seen to reject a broken chain of the final netlist.
* ``make xprop`` and its self-test: passed.
* ``make port-traces``: every port of the IHP netlist and the final
  sky130 netlist matches in every cycle of ``test=workload``. Its
  self-test was not rerun on the renamed copy.
* The IHP level's whole run inside ``scripts/signoff.sh``: passed as
  before, with its pending rows.

The layout picture of the final database is ``runs/routed.png``.
