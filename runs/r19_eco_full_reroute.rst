Run 19: the ECO routes the whole block again from a new global route
=====================================================================

Run 19 is ``make signoff FLOW_VARIANT=base FLOW_CPUS=0-7`` at commit
657827e (the sign-off sequence's script as at 70ce0ea). Every stage up
to the finish was up to date (run 16's keys); the ECO stage ran from
10:33 to 11:55 and the sign-off sequence from 11:55 to about 12:30.

What changed, and why
---------------------

Two causes from run 18:

* The repair ran on the extracted parasitics alone, so it saw no wire on
  the nets that it added:

  ::

      [WARNING EST-0027] no estimated parasitics. Using wire load models.

  It put ``clkbuf_1`` cells on wires of 940 um (``wire12519``) and
  546 um (``wire12526``). Sign-off then read 4.93 ns of slew and 270 fF
  on the first. A probe on run 16's layout showed that, with every net
  first estimated from the placement and the extracted parasitics read
  over the estimates, the repair estimates only the nets that it changes
  or adds; it then put ``buf_16`` cells on the same wires. Fillers must
  be removed before the estimate, or ``repair_design`` stops
  (``[ERROR EST-0104] inconsistent parasitics state``).
* Rerouting only the touched nets left shorts against kept wires in
  every try. The ECO now destroys every signal wire and routes the block
  again: a new global route, the routing stage's antenna repair with a
  30% margin, a detailed route, and antenna rounds.

The ECO also upsizes, two steps, each buffer that still drives a slew
miss after the repair (``place5541``, ``buf_6`` to ``buf_12``, which
drives 22 diodes), and buffers an SRAM output over its load limit
(``eco_dout_buffer_0`` at ``u_filter/u_table/u_macro/dout0[9]``).

ECO
---

The repair's counts equal run 18's (7 port clock buffers; 51 resized,
27 buffers in 67 nets; 2 buffers removed and 2 hold buffers); 89 cells
were new, resized or moved (run 18: 92). The setup repair ended at +0.118 ns on the extracted
parasitics. Then:

::

    [INFO FLW-0985] wires destroyed on 84154 signal nets
    [INFO GRT-0018] Total wirelength: 5200937 um
    [INFO GRT-0015] Inserted 1381 diodes.   (then 452, 218, 183 and 142)
    detailed route: 53,518 violations after the first pass, 0 after 27 minutes
    [INFO FLW-0990] antenna round 1: 109 nets over the ratio   (441 diodes)
    [INFO FLW-0990] antenna round 2: 15 nets over the ratio    (126 diodes)
    [INFO FLW-0990] antenna round 3: 8 nets over the ratio     (67 diodes)
    [INFO FLW-0989] the last detailed routing left 0 violations

The ECO took 74 minutes, against about 50 for run 18's partial
reroute. The extraction of the result read a worst setup slack of
-0.284 ns and a worst hold slack of +0.042 ns.

Sign-off
--------

``SIGNOFF FAIL hawea_rsp (not signed off): 22 passed; failed: routing,
drc, lvs, slack, clocks; open: antenna, electrical, record``.

* Routing, DRC and LVS are clean. They fail only on their pending rows,
  which no longer have anything to cover (``nothing fails under the
  pending row hawea_rsp:routing: remove the row``, and the same for drc
  and lvs).
* slack: ``setup/func/ss_100C_1v60 -0.28255 ns``,
  ``u_ring/g_bank[1].u_bank/u_macro/dout1[15]`` to
  ``u_ring/g_bank[1].held[15]``, 1 of 15,244 endpoints. The first hop
  after the SRAM, the net of ``u_ring/wire8666`` (``buf_6``), went
  another way in the new global route: 0.192 pF in the extraction before
  the ECO, 0.265 pF after. The path lost 0.40 ns.
* clocks: clock-pin slew at typical 169.6 ps against 150 ps,
  ``u_filter/table_rdata[4]``, 9 of 7,318 pins (run 18: 130.7 ps). The
  clock nets were routed again from the new global route too. Port-register
  skew passed.
* antenna: 5 nets, all at SRAM address pins on met4, e.g.
  ``u_ring/g_bank[4].u_bank/net4864`` at ``addr1[4]`` (ratio 15,849
  against 8,694).
* electrical: at ss, 77 pins over the slew limit, worst
  ``u_filter/u_table/u_macro/din0[14]`` at 2.41 ns, then diodes at
  1.81 ns on nets that the new antenna repair loaded; 6 capacitance
  misses, worst ``place6025/X`` at 213.4 fF against 198.7 fF.
  ``wire12519``'s 4.93 ns is gone.
* Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv,
  rtl, structure, crossings, placement, macros, grid, power (134.5 mW,
  estimate), ir, corners, parasitics, sdc, constrained, exceptions and
  goals.

Worst path of each report (``python3 scripts/excerpt/worst_paths.py``):

::

    func  ss_100C_1v60  setup  -0.2826 ns  u_ring/g_bank[1].u_bank/u_macro -> u_ring/g_bank[1].held[15]$_DFF_P_
    func  ss_100C_1v60  hold   +0.0475 ns  u_filter/table_rdata[16]$_DFF_P_ -> u_filter/g_lane[1].u_lane/g_basis[0].operand[5]$_DFF_P_
    func  tt_025C_1v80  setup  +2.3802 ns  u_ring/g_bank[1].u_bank/u_macro -> u_ring/g_bank[1].held[15]$_DFF_P_
    func  tt_025C_1v80  hold   +0.0129 ns  u_filter/table_rdata[16]$_DFF_P_ -> u_filter/g_lane[1].u_lane/g_basis[0].operand[5]$_DFF_P_
    func  ff_n40C_1v95  setup  +3.4695 ns  u_ring/g_bank[1].u_bank/u_macro -> u_ring/g_bank[1].held[15]$_DFF_P_
    func  ff_n40C_1v95  hold   +0.0394 ns  u_filter/table_rdata[16]$_DFF_P_ -> u_filter/g_lane[1].u_lane/g_basis[0].operand[5]$_DFF_P_
    shift ss_100C_1v60  setup  +0.2384 ns  rst_core_n (input port clocked by clk_core) -> u_filter/u_sequencer/pulse_line[7]$_DFF_PN0_
    shift ss_100C_1v60  hold   +0.0475 ns  u_filter/table_rdata[16]$_DFF_P_ -> u_filter/g_lane[1].u_lane/g_basis[0].operand[5]$_DFF_P_
    shift tt_025C_1v80  setup  +5.4986 ns  rst_core_n (input port clocked by clk_core) -> u_filter/u_sequencer/pulse_line[14]$_DFF_PN0_
    shift tt_025C_1v80  hold   +0.0129 ns  u_filter/table_rdata[16]$_DFF_P_ -> u_filter/g_lane[1].u_lane/g_basis[0].operand[5]$_DFF_P_
    shift ff_n40C_1v95  setup  +7.7388 ns  rst_core_n (input port clocked by clk_core) -> u_filter/u_sequencer/sweep_pulse[0]$_DFFE_PN0P_
    shift ff_n40C_1v95  hold   +0.0394 ns  u_filter/table_rdata[16]$_DFF_P_ -> u_filter/g_lane[1].u_lane/g_basis[0].operand[5]$_DFF_P_

Figures: cell area 749,830 um2, 3,960,100 um of wire, power 134.52 mW.

Own scripts: the floorplan check, scan shift, xprop and port traces pass
with their self-tests. The clock report fails on ``u_regs/drain``
(0.426 ns from the mean against its own 0.300 ns). The IHP whole run
(12 passed, the rest open on its pending rows), ``--early``, and the setup
check with its failing trial pass.

Diagnosis and next step
-----------------------

A new global route loses what the repair judged: the repair saw the old
routes' parasitics, and the new routes differ on long nets, the clock
nets among them. The new antenna repair also loaded nets with diodes
after the slew repair. Run 20 keeps the global routes. The global router
routes only the nets whose pins the repairs changed, and the detailed
router routes the whole block again along the routes that it had
followed before. There is no new antenna repair before the detailed
route. The setup margin goes from 0.10 to 0.20 ns.
