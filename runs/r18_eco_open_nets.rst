Run 18: the ECO with open-net rounds
====================================

Run 18 is ``make signoff FLOW_VARIANT=base FLOW_CPUS=0-7`` at commit
8c64c06. Every stage up to the finish was up to date (run 16's keys);
only the ECO stage and the sign-off sequence ran, 08:26 to about 10:00.

ECO
---

The ECO repeated run 16's steps to the same figures (seven port clock
buffers, 92 changed cells, 203 and 982 nets rerouted, three DRC rounds on
the same two nets, antenna rounds of 32, 9 and 6 nets). The new count
before the first detailed route:

::

    [INFO FLW-0991] 38 nets without a wire have no global route before detailed routing

So 38 of the nets whose wires the ECO destroyed had no global route, and
the router never saw them; the other 72 lost their wires later. The new
open rounds at the end:

::

    [INFO FLW-0992] open round 1: 110 nets without a wire
    [INFO FLW-0993] open round 1: 110 of them routed from their global routes
    [INFO FLW-0992] open round 2: 0 nets without a wire
    [WARNING FLW-0995] the last detailed routing left violations, see .../base_eco/6_eco_drc.rpt

The last detailed route of the 110 nets went from 561 violations to 51
in 15 passes (31 met1 and 16 met2 shorts, 3 spacing), against the kept
wires around them, and the script does not free kept nets after the open
rounds.

Sign-off
--------

``SIGNOFF FAIL hawea_rsp (not signed off): 23 passed; failed: drc,
parasitics; open: routing, antenna, lvs, electrical, record``. Passed:
lock, design, size, bench, structure, grid, placement, crossings,
corners, equiv, slack (45 of 45: setup +0.111 ns, hold +0.092 ns),
coverage, macros, constrained, exceptions, clocks (16 of 16), sdc,
power (134.4 mW, estimate), ir, gatesim, mutants, rtl and goals.
Parasitics failed only on its pending row, since no net lacks parasitics
any more; the row is removed. The misses, each now a pending row:

::

    OPEN  routing   rules/Short/met1: 28, rules/Short/met2: 13, Metal_Spacing met1 2, met4 1, met3 short 1;
                    shorts: 26 (u_ring/net6637 to u_ring/net7494 on met1 at 944.380 1917.090 um, ...)
    OPEN  lvs       13 shorts
    FAIL  drc       rule/m1.2: 2 at (919.31, 1899.94), (960.79, 1883.61); rule/m4.2: 1 at (1708.16, 32.30)
    OPEN  antenna   9 nets (u_order/u_map/net7423 on met4, 19743.20 against 15675.56;
                    u_ring/net7736 on met3 at u_ring/place6768/A, 944.89 against 400.00; ...)
    OPEN  electrical  slew/func/ss_100C_1v60: 35 pins over, worst u_ring/g_bank[0].u_bank/place6669/A 4.926 ns;
                    capacitance: u_ring/g_bank[0].u_bank/wire12519/X 269.8 fF (at most 81.49), 5 pins
    OPEN  record    run 15's figures in runs/signoff.csv

The worst slew stays on the net of the ECO's own buffer ``wire12519``,
which was not among the open nets: the slew repair's choice, against
the extraction's load, is the cause to look at.

Own scripts: as in run 16. The clock report fails on ``u_regs/drain``
(0.428 ns from the mean against its own 0.300 ns limit); the floorplan
check, scan shift, xprop and port traces pass with their self-tests, and
the IHP level's runs pass as before.

Next steps that these figures point to: free the kept nets that the
violations name after the open rounds, as the DRC rounds do; find the
step that drops the global routes of 38 destroyed nets before the first
detailed route; and size the slew repair against the extracted load of
the long bank nets.
