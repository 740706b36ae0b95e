Runs 32 and 33: one make signoff from an empty build folder
============================================================

Run 32 is ``make signoff SIGNOFF_RECORD=1 FLOW_CPUS=0-7`` in a fresh
clone with an empty build folder, started at 06:14:07 at commit 9211916.
While its detailed routing ran, run 31's ECO showed that commit's ECO
stalling (try 5 in ``runs/r31_clean_signoff.rst``), and the clone was
moved to commit 1410556, which changes only the ECO scripts
(``flow/eco.tcl``, ``flow/eco_route.tcl``, ``flow/eco_local.tcl``). The
stages before the ECO ran with the same input digests at both commits,
and the ECO, the local ECO and the sign-off ran at 1410556.

Run 33 is the same command at commit 1410556 from the start, in a
second fresh clone with an empty build folder, started at 07:19:09 on
CPUs 7-14 (eight threads, as run 32). It is the run of one commit.
Both runs ran side by side, so each stage took longer than alone.

The flow repeats exactly at eight threads: run 32's and run 33's global
routes read 5,263,961 um, as run 31's, and their detailed routes went
through the same counts of violations pass by pass (58,318 at the first
pass to 0 at the eleventh), as did run 31's.

Stage times
-----------

==================  =========================  =========================  =========================================
stage               run 32 (CPUs 0-7)          run 33 (CPUs 7-14)         figures (both runs)
==================  =========================  =========================  =========================================
views, synthesis    06:14:07, 4 min            07:19:09, 2 min            72,619 standard cells
floorplan           06:18:07, 1 min            07:21:30, 1 min
global placement    06:19:23, 9 min            07:22:13, 8 min            placement gate passed
placement           06:28:43, 10 min           07:29:57, 9 min            placement gate passed, setup +0.17 ns
clock tree          06:39:02, 5 min            07:39:48, 4 min
global route        06:43:42, 15 min           07:44:40, 13 min           0 overflow, 5,263,961 um
detailed route      06:58:35, 59 min           07:57:38, 56 min           0 violations at the eleventh pass; one
                                                                          antenna round
finish              07:58:00, 3 min            08:53:21, 3 min
ECO                 08:01:00, 69 min           08:56:21, 71 min           see below
local ECO           09:09:40, 23 min           10:11:00, 27 min (at       see below
                                               61738b1)
sign-off sequence   09:32:12, 62 min           11:16:59, 60 min (at       see below
                                               6228641)
==================  =========================  =========================  =========================================

RTL to the local ECO's layout: 3 h 18 min in run 32.

The ECO
-------

The ECO's extraction of the routed block read setup +0.074 ns with the
SDC that the flow wrote, and -0.030 ns on ``out_ready`` to
``u_output/skid_data[109]`` once it read the project's SDC again, as
sign-off reads it. It then:

* put one clock buffer in front of the port register
  ``u_filter/g_lane[3].u_lane/g_basis[2].acc[32]``, 0.305 ns early;
* found 34 slew and 7 capacitance misses on the extracted nets, resized
  18 cells and added one buffer; repaired setup on 3 endpoints with one
  upsize; found no hold miss;
* upsized 14 buffers that still drove a slew miss and put a buffer at 4
  SRAM outputs that drove too much;
* split 14 clock nets whose sinks saw more than 0.170 ns of slew at the
  slow corner (worst 0.453 ns), with 17 new drivers; among them the
  bank 0 read-clock leaf that spanned 781 um;
* legalized 70 new, resized or moved cells; 123 nets changed;
* took the wires off all 85,746 signal nets and routed the block again:
  58,155 violations after the first pass, 0 after the tenth; one
  antenna round (80 nets, diodes), 3,941 violations, 0 after the tenth
  pass; 8 nets left over the antenna ratio.

The ECO's extraction of its result read setup +0.150 ns and hold
+0.085 ns, with 24 slew and capacitance misses (SRAM pins held to their
own 0.04 ns limit).

The local ECO upsized 1 cell, split 32 long nets with a ``buf_8``
halfway, and put a buffer beside 8 input pins over the antenna ratio (43
cells). Its local routing of their nets went from 1,963 violations to 0
in seven passes, without the whole-block fallback; one antenna round put
diodes on 10 nets and left 0 nets over the ratio and 0 router
violations. Its extraction of the result read setup +0.157 ns, hold
+0.085 ns and 0 slew and capacitance misses.

Run 32's sign-off
-----------------

The sign-off sequence (``scripts/signoff.sh``) on run 32's local ECO
layout, at commit 1410556, from 09:32:12:

::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_ring/g_bank[7].u_bank/u_macro/dout1[23] 27.99 fF (at most 27.56)
            fail capacitance/shift/ss_100C_1v60: 1 pins over; worst u_ring/g_bank[7].u_bank/u_macro/dout1[23] 27.99 fF (at most 27.56)
    SIGNOFF FAIL hawea_rsp (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, record

Every other check of the block passed: slack, clocks, antenna, routing,
LVS, DRC, IR drop, power, the RTL and gate-level checks, faults and
goals (the die-area goal among them). Its figures: setup +0.160 ns at ss
(``func``), +0.278 ns (``shift``); hold +0.085 ns at ff; clock-pin slew
111.6 ps at tt; port registers 0.280 ns from the mean at ss (sign-off's
port check, at most 0.5 ns); IR drop 0.233% (4.19 mV); power 132.6 mW
over the workload (estimate: SRAM typical views); 84,021 placed cells,
732,121 um2 of standard cells; 3,960,364 um of wire. The own scripts
passed, the own clock report among them (port registers 0.123 ns from
the mean at ss, limit 0.300 ns; clock-pin slew 112 ps at tt).

Of the sequence's 21 steps, 18 passed and 3 failed: the block's
``signoff`` run above, the hand-off check and the self-test of the
compressor-tree proof.

* The hand-off check timed the abstract and the ss, tt and ff models
  under a small top against the block. At ss two ports were off by more
  than its 0.100 ns tolerance: ``cfg_wdata[21]`` by 0.152 ns and
  ``cfg_wdata[17]`` by 0.135 ns, setup slack lower and hold slack higher
  at the top by the same amount. The register port's inputs on the
  west edge drive 110 to 177 fF of wire to their input buffers about
  740 um away (``cfg_wdata[21]``: 177 fF, 1.06 ns to ``input403`` at
  x 738 um); the model lumps that wire into the pin's capacitance,
  which the top's driver then sees whole. Removing the 5% net derate
  moved the block's slack by 0.055 ns (setup) and 0.035 ns (hold) only,
  so the derate, which the models do not carry, is not the main part.
  Commit c75fbe1 puts a buffer at the pin of each data input whose net
  carries over 100 fF of wire (16 inputs on this layout).
* The self-test of the compressor-tree proof planted its inverted carry
  bit, and the proof did not pass: SymbiYosys found the counterexample
  on partition ``carry_row.5`` but ended that partition with ``ERROR``
  ("engine_0 did not return a status", rc 16) instead of ``FAIL``, and
  stopped the other partitions. The self-test requires a ``FAIL``
  verdict on a row partition, so it failed. The same self-test passed
  in CI at commit 61738b1 an hour earlier, on a quieter machine. It is
  a listed miss; the self-test was not changed.

The missed pin drives 27.99 fF, 1.6% over the SRAM's own limit. The
local ECO's extraction read the same net at 27.9 to 28.0 fF
(``report_net``), yet OpenSTA's capacitance check in that stage did not
list the pin, so no buffer went in. Commit 61738b1 makes the local ECO
read the SRAM output buses' limit from the views and put a buffer at
every SRAM output that drives more than 10% under it; on run 32's
layout that names 7 outputs, from 25.5 to 28.0 fF. Why OpenSTA's check
passed the pin is not known.

Run 33's sign-off
-----------------

Run 33's first sign-off sequence (commit 61738b1, with ``--record`` and
``--release`` together) stopped the block's run at once: ``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a
run of your own``. Meanwhile run 32's sign-off showed the hand-off
check's miss, and commit c75fbe1 put a buffer at the pin of the long
register-port inputs; that local ECO, on run 32's build (run 34), left 3
nets over the antenna ratio after its one round, and 6228641 took the
buffers out again, so that the flow is again that of 61738b1. Run 33's
sequence then ran at 6228641 (``make signoff SIGNOFF_RECORD=1``, from
11:10:02; every stage up to date, the sequence from 11:16:59):

::

    SIGNOFF FAIL hawea_rsp (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record
            fail views/hawea_rsp_ss.lib: 20 entries differ from build/handoff/hawea_rsp_ss.lib: hawea_rsp/bus/cfg_rdata[27]/capacitance (0.1777 against 0.1606), ...
    19 passed, 2 failed (hawea_rsp, handoff-check)

The committed models were run 32's, whose local ECO had routed some
register-port output nets otherwise. Commit ed60752 committed run 33's
abstract and models (the abstract was unchanged), and the block's run
was repeated on the same layout (``taskset -c 0-7 signoff run
signoff/hawea_rsp.toml -j 8 -D variant=base_eco_local --out
build/signoff/hawea_rsp --record``, 11:47:05 to 12:17:47):

::

    PASS  rebuilt      4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  antenna, routing, lvs, drc, ir, power, goals, faults, ...
    SIGNOFF PASS hawea_rsp: 31 passed; not applicable: frozen, levels, record

Figures, from sign-off's report: setup +0.160 ns at ss (``func``),
+0.278 ns (``shift``); hold +0.085 ns at ff, +0.177 ns at tt, +0.354 ns
at ss; clock-pin slew 111.6 ps at tt; port registers 0.280 ns from the
mean at ss (at most 0.5 ns); IR drop 0.233% (4.19 mV); power 132.6 mW
over the workload (estimate: SRAM typical views); 84,026 placed cells,
732,168 um2 of standard cells; 3,960,458 um of wire; die area
4,676,942 um2, the goal met. ``runs/signoff.csv`` holds them.

The worst path of each timing report (``scripts/excerpt/worst_paths.py``):

::

    func  ss_100C_1v60  setup  +0.1602 ns  u_filter/basis[17]$_SDFF_PN0_ -> u_filter/g_lane[1].u_lane/g_basis[1].u_mul/sum_row[13]$_DFF_P_
    func  ss_100C_1v60  hold   +0.3543 ns  u_ingest/commit_gate[8]$_DFF_P_ -> u_ring/g_slot[62].info[8]$_DFF_P_
    func  tt_025C_1v80  setup  +2.7291 ns  u_ring/g_bank[1].u_bank/u_macro -> u_ring/g_bank[1].held[17]$_DFF_P_
    func  tt_025C_1v80  hold   +0.1774 ns  u_ingest/commit_gate[6]$_DFF_P_ -> u_ring/g_slot[32].info[6]$_DFF_P_
    func  ff_n40C_1v95  setup  +3.7260 ns  u_ring/g_bank[1].u_bank/u_macro -> u_ring/g_bank[1].held[10]$_DFF_P_
    func  ff_n40C_1v95  hold   +0.0852 ns  u_ingest/commit_gate[6]$_DFF_P_ -> u_ring/g_slot[32].info[6]$_DFF_P_
    shift ss_100C_1v60  setup  +0.2781 ns  rst_core_n (input port clocked by clk_core) -> u_regs/noise_v[16]$_DFF_PN0_
    shift ss_100C_1v60  hold   +0.3543 ns  u_ingest/commit_gate[8]$_DFF_P_ -> u_ring/g_slot[62].info[8]$_DFF_P_
    shift tt_025C_1v80  setup  +5.5087 ns  rst_core_n (input port clocked by clk_core) -> u_regs/noise_v[16]$_DFF_PN0_
    shift tt_025C_1v80  hold   +0.1774 ns  u_ingest/commit_gate[6]$_DFF_P_ -> u_ring/g_slot[32].info[6]$_DFF_P_
    shift ff_n40C_1v95  setup  +7.7765 ns  rst_core_n (input port clocked by clk_core) -> u_regs/noise_v[16]$_DFF_PN0_
    shift ff_n40C_1v95  hold   +0.0852 ns  u_ingest/commit_gate[6]$_DFF_P_ -> u_ring/g_slot[32].info[6]$_DFF_P_

The other steps of run 33's sequence at 6228641:

::

    signoff: ihp-synth, handoff, floorplan, floorplan-selftest passed
    signoff: clocks passed, clocks-selftest passed
    signoff: scan-shift passed, scan-shift-selftest passed
    signoff: xprop passed, xprop-selftest passed
    signoff: hawea_rsp_ihp passed (SIGNOFF OPEN hawea_rsp_ihp: 12 passed; open on its pending rows)
    signoff: ihp-early, ihp-sta, ihp-sta-fails passed
    signoff: port-traces passed (23,769 cycles, 22 ports, 0 differences), port-traces-selftest passed
    signoff: csa-equiv passed, csa-equiv-selftest passed
    signoff: handoff-check FAILED
      handoff check: FAIL func ss cfg_wdata[17] setup slack 18.8005 at the top against 18.9352 in the block (-0.1347 ns)
      handoff check: FAIL func ss cfg_wdata[21] setup slack 18.6937 at the top against 18.8453 in the block (-0.1516 ns)
      (and the same ports' hold, +0.1344 and +0.1517 ns)
    signoff: handoff-check-selftest passed
    19 passed, 2 failed

The own clock report on the final layout, with the hand-off parasitics:

::

    corner   clock      sinks    min   mean    max    skew spread   slew
    slow     clk_core    7274  4.815  5.504  6.744   1.930  0.123  0.172
    fast     clk_core    7274  1.731  2.020  2.496   0.765  0.078  0.082
    typical  clk_core    7274  2.679  3.085  3.816   1.137  0.103  0.112
    clock_report: passed


The release run
---------------

With the figures committed (5cd4bf1), the release run on the same
layout (``taskset -c 0-7 signoff run signoff/hawea_rsp.toml -j 8 -D
variant=base_eco_local --out build/signoff/release --release``, 12:18:45
to 12:49:15):

::

    PASS  rebuilt      4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS hawea_rsp: 32 passed; not applicable: frozen, levels

Open
----

* The hand-off check's miss at ``cfg_wdata[21]`` and ``[17]``: the
  inputs' long wires to their buffers. A buffer at the pin needs its own
  antenna care (run 34), or the placement must keep the input buffers
  at their pins.
* The ECO routes the whole block again.
* The clock-tree stage alone leaves clock nets over the slew limit,
  which the ECO splits.
* Run 33 ran at two commits with the same stage inputs, not as one
  command at one commit.
