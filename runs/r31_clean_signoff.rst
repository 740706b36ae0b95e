Run 31: a clean make signoff, routed; the ECO stalls
=====================================================

Run 31 is ``make signoff SIGNOFF_RECORD=1 FLOW_CPUS=0-7`` from an empty
build folder at commit 3150a96, started at 01:05:56. It brought the
block from the RTL to a detailed route with 0 router violations in
1 h 34 min, and stopped in the ECO. The ECO was changed three times and
the same command run again in the same build folder (commits 08cd38c,
ab787f1 and bd3c839); none of them changes an input of the stages before
the ECO, so their content digests left synthesis to the finish stage as
run 31 had built them. No whole sign-off ran on this layout (a partial one on the routed block is below): the block's last
whole sign-off is run 27's.

Stage times (CPUs 0-7, eight threads)
-------------------------------------

==================  ==========  =========  =======================================
stage               start       time       figures
==================  ==========  =========  =======================================
views, synthesis    01:05:56    2 min      72,619 standard cells, as the cell table
floorplan           01:07:50    1 min
global placement    01:08:21    4 min      placement gate passed
placement           01:13:02    7 min      placement gate passed
clock tree          01:20:51    4 min      setup +0.17 ns, hold +0.15 ns (estimate);
                                           24 clock gates moved, 21 port registers
                                           moved, 304 hold buffers
global route        01:24:27    12 min     0 overflow, 5,263,961 um; antenna repair
                                           925 to 0 violations, then the 30% margin
                                           726 to 0
detailed route      01:36:19    60 min     0 violations at the eleventh pass (48 min);
                                           one antenna round: 131 violations, 181
                                           diodes, routed again; 14 nets over the
                                           ratio left
finish              02:36:48    4 min      worst setup +0.21 ns, TNS 0 (platform
                                           extraction); 162 slew and 17 capacitance
                                           misses
==================  ==========  =========  =======================================

The density limit of 0.50 (commit 3150a96) cured run 30's overflow in the
spine's north-west corner: the clock-tree stage added 304 hold buffers in
place of 2,186, setup after the tree read +0.17 ns in place of -0.29 ns,
and global routing converged by its twentieth iteration. Global
placement did not cap every bin at 0.50: the densest 100 um bin read 68%
after it, against 59% at 0.58, but the corner's bins read 52 to 55%.

The ECO
-------

The ECO's own extraction of the routed block (the kit's maximum RC at
ss, minimum at ff) read worst setup +0.074 ns and hold +0.099 ns, with
one port register, ``u_filter/g_lane[3].u_lane/g_basis[2].acc[32]``,
0.305 ns before the mean clock arrival of 5.520 ns.

=========  ==========  ====================================================
try        commit      result
=========  ==========  ====================================================
1          3150a96     stopped in its first setup move with GRT-0703: the
                       incremental global router found no route segment at
                       the pin where a removed buffer's two nets were to be
                       joined
2          08cd38c     setup repair without buffer removal; the detailed
                       router stopped before its first pass with DRT-1231,
                       ``u_cfg/cfg_rdata[14]`` ``RESET_B`` without an access
                       point, on a net that the ECO had not touched
3          ab787f1     the router's stop on a pin without an access point
                       now takes the wires off that cell's nets and routes
                       again (flow/eco_route.tcl), and it did; 160 cells and
                       375 nets changed; the router stayed at 1,568
                       violations from its fifth pass to its 24th, and a
                       rip-up round of the 875 named nets (only 455 found,
                       since the bus bits lost their escapes) gave 1,568
                       again; stopped by hand
4          bd3c839     margins that leave the block as it met timing (setup
                       and hold 0.05 ns, slew and capacitance 0), and a
                       rip-up round that reads the names as written: 38
                       cells and 81 nets changed; the router stayed at 431
                       violations, and a rip-up round of 248 nets gave 431
                       again
5          9211916     the SDC read again over the extraction (setup on the
                       out_ready path -0.030 ns), 14 clock nets split with
                       17 new drivers, 70 cells and 123 nets changed; the
                       wires taken off the 25,864 nets whose global routes
                       share a gcell with a changed net's as well; the
                       router went from 59,816 violations to 11,250 by its
                       tenth pass and stayed there to its 24th (met1 shorts
                       6,371 at the fifth); a rip-up round of the same kind
                       around the 6,921 named nets took the wires off
                       82,922 nets and was stopped by hand, since 1410556
                       routes the whole block again
=========  ==========  ====================================================

A probe before try 5 (CPUs 0-7, then 8-14) took the state of try 4
just before its detailed routing, took the wires off the 21,803 nets
whose global routes cross a gcell of the 81 changed nets, and routed:
50,886 violations after the first pass and 28,660 after the second, when
it was stopped for try 5. Of try 4's 431 violations, 414 lay between a
changed net and a kept one, 11 between two changed nets and 6 on one
changed net.

The violations of try 4 are shorts and spacing between nets, on met2
(223), met1 (110), met4 (58) and met3 (40), most in the spine's corridor
east of the basis table (x 1,200 to 1,600 um, y 400 to 1,000 um), and
some along the west gap. In the west gap the rerouted output net of the
upsized buffer ``u_ring/g_bank[0].u_bank/place6922`` shorts a kept net,
``u_ring/net6820``, at x 21.8 um every 48.3 um from y 1,014 to 1,256 um.
The same nets come back after their wires are taken off, so the cause
lies in what the router keeps or follows (the kept wires of the other
nets, or the incremental global routes), not in the nets themselves. It
was not found in this run, but two probes on the routed block narrowed
it. Read without any change (fillers removed, the incremental global
route started and ended, then the detailed router for three passes), the
router stopped on the same pin without an access point, so that stop
comes from routing the routed database again, not from the ECO's edits.
With the retry of ``flow/eco_route.tcl`` it took the wires off the six
nets of that flop and routed them: 23 violations after the first pass,
0 after the second. The stall therefore comes with the ECO's own
changes (38 cells and 81 nets in try 4), not with the retry. The local ECO on run 22's fully rerouted
layout routed its changes clean (run 27), and the ECO's full reroute
along kept global routes routed clean in 2 h 48 min (run 22).

Sign-off of the routed block before the ECO
-------------------------------------------

``signoff run signoff/hawea_rsp.toml -D variant=base --only
corners,parasitics,slack,clocks,electrical,antenna,routing`` on the
finish stage's layout (its own ``--out``, CPUs 4-7) read:

::

    PASS  routing      6 of 6 items passed
    PASS  corners, parasitics
    FAIL  slack        setup/func/ss_100C_1v60: -0.041622 ns, out_ready to u_output/skid_data[109]; 2 of 15244 endpoints miss, by 0.05858 ns in all
    FAIL  electrical   slew at ss: 342 pins over, worst u_filter/wire9599/A 2.585 ns (at most 1.5); capacitance at ss: 22 pins over;
                       at tt 2 slew and 4 capacitance pins over, at ff 3 capacitance pins (SRAM dout1 pins of banks 4 and 6)
    FAIL  clocks       clock-pin slew at tt 319.83 ps (at most 150), u_ring/g_bank[0].held[21]; 25 of 7318 pins over; the port-register checks pass
    FAIL  antenna      14 nets, e.g. table_wdata[15] on met3 at u_filter/u_table/place5730/A (ratio 923.62, at most 400)
    hold               +0.0996 ns (figures line)

So the layout that one ``make signoff`` routes needs, before sign-off,
a setup repair of 0.042 ns on one input path, the slew and capacitance
repair of a few long nets, the clock-pin slew of 25 read-register clock
pins, and 14 antenna nets: the ECO's work, which stalled here. The ECO's
own extraction had read setup at +0.074 ns, 0.116 ns above sign-off on
this path.

Open
----

* The ECO's detailed routing of changed nets among kept wires keeps
  violations that rerouting the named nets, or their gcell neighbours,
  does not remove (tries 4 and 5). Since commit 1410556 the ECO routes
  the whole block again (runs 32 and 33, ``runs/r32_clean_signoff.rst``).
