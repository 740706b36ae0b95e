Runs
====

One row for each run that decided something. Slack is at the slow
corner (ss, 1.60 V, 100 C) for setup and the fast corner (ff, 1.95 V,
-40 C) for hold, with the flow's estimated parasitics and ideal clocks
before the clock tree. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - fde3e49
     - synthesis
     -
     -
     -
     -
     -
     - 692,513 after scan
     - trial synthesis, ``NUM_BASIS``
   * - 2
     - 1635321 (RTL), flow before 3dc9b02
     - detailed placement
     - -2.93
     - -3,643
     - +0.10
     - not routed
     - not routed
     - 692,513 after scan
     - first placement
   * - 3
     - 3dc9b02
     - detailed placement
     - +0.06
     - 0
     - +0.10
     - not routed
     - not routed
     - 618,427 after scan
     - full-adder cells
   * - 4
     - fdb7ca4
     - detailed placement
     - +0.88
     - 0
     - +0.10
     - not routed
     - not routed
     - 618,427 after scan
     - spine sized for 46%
   * - 5
     - fb17817
     - global route, stopped
     - +0.02 after the tree
     - 0
     - +0.14
     - 4,490 gcells
     - not routed
     - 618,427 after scan
     - table level with row 3
   * - 6
     - uncommitted, between fb17817 and c2c40a3
     - global route, stopped
     - +0.11 after the tree
     - 0
     - +0.15
     - 1,735 gcells
     - not routed
     - 618,427 after scan
     - table centred over the map
   * - 7
     - uncommitted, after c2c40a3
     - global route, stopped
     - -0.41 placed
     - not read
     - +0.11 placed
     - 3,096 gcells
     - not routed
     - 618,427 after scan
     - table and map against a west alley
   * - 8
     - uncommitted, after 17a3cf0
     - global route, stopped
     - +0.01 after the tree
     - 0
     - +0.15
     - 350 gcells
     - not routed
     - 618,427 after scan
     - channel blocked, spine 918.4 um
   * - 9
     - 5a5e5a4
     - global route, stopped
     - +0.39 placed
     - 0
     - +0.10 placed
     - 2,016 gcells
     - not routed
     - 618,427 after scan
     - channel blocked fully
   * - 10
     - dc4b9ae
     - global route, stopped in antenna repair
     - -0.229 after routing repair
     - -0.2
     - +0.15
     - 0
     - not routed
     - 618,427 after scan
     - global route without overflow
   * - 11
     - c89685a
     - detailed route, cut by the end of the session
     - -0.229 after routing repair
     - -0.2
     - +0.15
     - 0
     - 52 router violations at iteration 12
     - 618,427 after scan
     - detailed routing started
   * - 12
     - 3263b41
     - detailed route complete (0 violations), stopped in antenna repair
     - -0.229 after routing repair
     - -0.2
     - +0.15
     - 0
     - 0 router violations at iteration 40; 832 antenna violations
     - 618,427 after scan
     - detailed routing converged, stopped in antenna repair
   * - 13
     - 6b11665, 1b7e550
     - detailed route to 0 violations; stopped in the rerouting after 2,810 antenna diodes
     - +0.067 after routing repair
     - 0
     - +0.151
     - 0
     - 0 router violations at iteration 7; 1,432 after the diodes, stopped
     - 618,427 after scan
     - clock trees reworked, global route with plain clock nets
   * - 14
     - 3b0b840 (run 13's tree)
     - detailed route, 0 violations after five antenna rounds
     - +0.067 after routing repair
     - 0
     - +0.151
     - 0
     - 0 router violations; 11 antenna nets left
     - 618,427 after scan
     - antenna diodes at global route
   * - 15
     - 3b0b840 (run 14's layout, nets renamed)
     - GDS, whole sign-off run of both modes and three corners
     - -4.06 (ss, 7 scan-input paths), sign-off
     - -24.8 (ss, func)
     - -3.83 (ss, shift)
     - 0
     - sign-off DRC, LVS and routing pass; 11 antenna nets
     - 724,313 (sign-off, with tree, repair and diodes)
     - first whole sign-off run
   * - 16
     - 3f85fa7 (ECO at 350ff44)
     - make signoff: every stage from synthesis, the ECO, and the whole sign-off sequence
     - +0.106 (ss, func), sign-off after the ECO
     - 0
     - +0.092 (ff), sign-off
     - 0
     - 0 router violations before the ECO; after it sign-off DRC passes, routing and LVS fail on 110 open nets, 6 antenna nets
     - 742,776 (sign-off)
     - first layout built by make; ECO stage; timing met
   * - 17
     - 56239ad to 350ff44 (run 14's layout)
     - constraints judged by sign-off; five ECO tries, none written to a signed-off layout
     - +0.327 (ss, func), sign-off
     - 0 in func
     - +0.088 (ff, func)
     - 0
     -
     -
     - constraints for the scan inputs; ECO tries
   * - 18
     - 8c64c06
     - make signoff: the ECO stage with open-net rounds, and the whole sign-off sequence
     - +0.111 (ss, func), sign-off
     - 0
     - +0.092 (ff), sign-off
     - 0
     - no open nets; 45 routing violations, 26 shorts, 3 DRC spacing errors, 9 antenna nets
     - 742,780 (sign-off)
     - open nets routed again; timing and clocks met
   * - 19
     - 657827e
     - make signoff: the ECO routes the whole block again from a new global route; the whole sign-off sequence
     - -0.283 (ss, func), sign-off
     - -0.283
     - +0.013 (tt), sign-off
     - 0
     - routing, DRC and LVS clean; 5 antenna nets; clock-pin slew 169.6 ps at typical
     - 749,830 (sign-off)
     - r19_eco_full_reroute.rst
   * - 20
     - 7a7df31
     - make eco: the ECO keeps the global routes of the unchanged nets and routes every net again along them
     -
     -
     -
     - 0
     - first detailed route 0 violations after 35 passes (77 minutes); antenna rounds 85, 22, 9, 5 nets; stopped on the placement check after the fill, no database written
     -
     - r20_eco_kept_routes.rst
   * - 22
     - 2d5e2a7
     - make signoff, stopped after its ECO stage: the ECO along the kept global routes, with the padding cleared before the fill
     - +0.147 (ss), ECO's extraction
     - 0
     - +0.100, ECO's extraction
     - 0
     - 0 router violations; 5 antenna nets; placement check passed; 2 h 48 min
     -
     - r22_eco_kept_routes.rst
   * - 23
     - draft before 5affa09 (antenna part only)
     - the local ECO's SRAM antenna buffers on run 19's layout, and the block's sign-off (CPUs 8 to 14)
     - -0.283 (ss, func), sign-off
     - -0.283
     - +0.013 (tt), sign-off
     - 0
     - routing, DRC and LVS clean; 0 antenna nets; 77 slew and 5 capacitance pins at ss
     - 749,867 (sign-off)
     - r23_local_eco.rst
   * - 24
     - draft between 5affa09 and 4700f58
     - the local ECO with upsizing and antenna rounds on run 19's layout, and the block's sign-off
     - -0.279 (ss, func), sign-off
     - -0.279
     - +0.012 (tt), sign-off
     - 0
     - routing, DRC and LVS clean; 0 antenna nets; 3 slew and 1 capacitance pins at ss
     - 750,029 (sign-off)
     - r23_local_eco.rst
   * - 25
     - draft between 5affa09 and 4700f58
     - the local ECO with halfway buffers on run 19's layout
     -
     -
     -
     - 0
     - stopped on a Tcl error at its end (script changed while it ran), no database
     -
     - r23_local_eco.rst
   * - 26
     - 4700f58
     - the local ECO (halfway buffers, diodes before buffers) on run 19's layout, and the block's sign-off
     - -0.263 (ss, func), sign-off
     - -0.263
     - +0.042 (ff), sign-off
     - 0
     - routing, DRC and LVS clean; 0 antenna nets; no electrical miss; clock-pin slew 169.4 ps at typical
     - 750,207 (sign-off)
     - r23_local_eco.rst
   * - 27
     - 6110300
     - make signoff SIGNOFF_RECORD=1: the local ECO on run 22's layout and the whole sign-off sequence; SIGNOFF PASS hawea_rsp
     - +0.253 (ss, func), sign-off
     - 0
     - +0.099 (ff), sign-off
     - 0
     - routing, DRC, LVS, antenna and electrical clean; clock-pin slew 135.0 ps at typical
     - 743,581 (sign-off)
     - r27_signoff_pass.rst
   * - 28
     - 5a7a385
     - signoff run of run 27's layout without --record; SIGNOFF PASS hawea_rsp, 30 passed, record among them
     - +0.253 (ss, func), sign-off
     - 0
     - +0.099 (ff), sign-off
     - 0
     - as run 27
     - 743,581 (sign-off)
     - r27_signoff_pass.rst
   * - 29
     - 277f35b to CTS, then 84d51e7
     - clock tree; cut off in global routing
     - -0.29 after CTS (estimate)
     -
     - +0.15 after CTS (estimate)
     - 3,918 gcell edges at 277f35b
     - not routed
     - 72,619 standard cells synthesized
     - first start of a clean ``make signoff`` from an empty build folder. Global routing overflowed (6.06 m of wire against run 16's 5.21 m). The clock-gate move, which had put ring slot gates over bank 3, was taken for the cause; 84d51e7 moves a gate to its register nearest the middle instead, and the run resumed from the clock tree stage with the earlier stages' inputs unchanged. Run 30 found the cause elsewhere. It was cut off during global routing when the machine was replaced, and nothing after the clock tree was kept. Its synthesis gives the plan's cell table
   * - 30
     - 84d51e7
     - global route (overflow)
     - -0.29 after CTS (estimate)
     -
     - +0.15 after CTS (estimate)
     - 3,945 gcell edges, 6,079,120 um
     - not routed
     - 72,619 standard cells synthesized
     - clean ``make signoff`` from an empty build folder (23:35 to 00:03). The overflow lay in the spine's north-west corner, where the ring's 704 slot registers and their read logic sit at the placement density limit of 0.58; the clock tree and 2,186 hold buffers took the hottest 100 um bin from 59% to 89%. Probes from its placement, at iteration 5 of global routing (run 30: 2,868): without the clock-gate move 2,687; without the SRAM input buffers 3,165; the RTL before the compressor-tree module 148 (49 at iteration 10, corner at 75%); the corner blocked 1,161 (63 at iteration 10), but the floorplan check then read 49.3% utilization against 46.0 +- 1.5. A setup margin of 0 gave the same clock tree stage. Next: density limit 0.50
   * - 31
     - 3150a96; ECO at 08cd38c, ab787f1, bd3c839
     - detailed route; ECO stalled
     - +0.074 (ss, func), ECO's extraction of the routed block
     - 0
     - +0.099 (ff), ECO's extraction
     - 0, 5,263,961 um
     - 0 router violations after detailed routing; the ECO's router left 431 to 1,568
     - 72,619 standard cells synthesized
     - r31_clean_signoff.rst
   * - 32
     - 9211916; ECO and after at 1410556
     - whole sign-off; failed on one SRAM output's load
     - +0.160 (ss, func), sign-off
     - 0
     - +0.085 (ff), sign-off
     - 0, 5,263,961 um
     - 0 router violations, 0 DRC markers, LVS clean, 0 antenna nets
     - 732,121 (84,021 placed cells)
     - r32_clean_signoff.rst. ``make signoff`` from an empty build folder; the ECO routed the whole block again (0 violations at its tenth pass, one antenna round) and the local ECO routed its 43 cells' nets clean. ``SIGNOFF FAIL hawea_rsp: 29 passed; failed: electrical``: ``u_ring/g_bank[7].u_bank/u_macro/dout1[23]`` drove 27.99 fF at ss against 27.56 fF. The own clock report passed (port registers 0.123 ns from the mean at ss, clock-pin slew 112 ps at tt)
   * - 33
     - 1410556 to the ECO; local ECO and sign-off at 6228641 (flow of 61738b1); block sign-off again at ed60752
     - whole sign-off: ``SIGNOFF PASS hawea_rsp``
     - +0.160 (ss, func), sign-off
     - 0
     - +0.085 (ff), sign-off
     - 0, 5,263,961 um
     - 0 router violations, 0 DRC markers, LVS clean, 0 antenna nets
     - 732,168 (84,026 placed cells)
     - r32_clean_signoff.rst. ``make signoff`` from an empty build folder, beside run 32; stages and figures as run 32's to the ECO. The local ECO of 61738b1 buffered 9 SRAM outputs over 24.8 fF. The block's sign-off failed only ``rebuilt`` (run 32's models committed) and, with run 33's models committed (ed60752), passed all 31 checks (``--record``). Own scripts: 19 of 21 steps passed; the hand-off check failed at ``cfg_wdata[21]`` and ``[17]`` (0.152 and 0.135 ns at ss, tolerance 0.100). The release run (``--release`` at 5cd4bf1) passed: ``SIGNOFF PASS hawea_rsp: 32 passed``.
   * - 34
     - run 32's build to the ECO; local ECO at c75fbe1
     - local ECO; stopped before sign-off
     -
     -
     -
     - 0, 5,263,961 um
     - 0 router violations; 3 nets over the antenna ratio after the local ECO
     -
     - r32_clean_signoff.rst. The local ECO of c75fbe1 put a buffer at the pin of the 16 data inputs with over 100 fF of wire (the register port's west-edge inputs), beside the SRAM-output buffers of 61738b1; its one antenna round left 3 nets over the ratio, one of them the new wire from a port buffer to ``input392`` (a ``clkdlybuf4s15_1``). Stopped, and c75fbe1 taken out again (6228641)
