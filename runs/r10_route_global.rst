Run 10: global route without overflow
=====================================

Run 10 is run 8's floorplan (soft blockage over the channel between the
clutter map and the basis table, spine 918.4 um) with the legalization
hook that moves any cell left in that channel to the corridor east of
it. Global placement reproduced run 8's exactly (the same slack before
repair, -272.51 ns with ideal buffering). The hook moved the repair
buffers and clock buffers that had landed in the channel, and global
routing converged in its third round of extra iterations.

::

    [INFO FLW-0960] moved u_filter/wire8586 out of the channel between the tables
    [INFO FLW-0960] moved clkbuf_0_u_ring\/g_bank\[0\].read_clk out of the channel between the tables
    check_place: worst slack max 0.32
    check_place: worst slack min 0.11
    [INFO GRT-0096] Final congestion report:
    Total          1333695        568774           42.65%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5204380 um
    [INFO RSZ-0038] Inserted 250 buffers in 249 nets.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 223 hold buffers.
    [INFO GRT-0012] Found 872 antenna violations.
    [INFO GRT-0015] Inserted 1989 diodes.
    [INFO GRT-0012] Found 565 antenna violations.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 10
   * - overflowing gcells at the end of global routing
     - 350, stopped
     - 0
   * - met1 to met4 usage
     - not reached
     - 47.8%, 51.8%, 31.5%, 29.2%
   * - worst setup slack after routing repair, slow corner (ns)
     - not reached
     - -0.229, one endpoint
   * - worst hold slack after the clock tree, fast corner (ns)
     - +0.15
     - +0.15

The one setup miss is ``u_ring/g_bank[1].held[12]``, a read register of
bank 1 behind the half-cycle path from the SRAM's falling-edge data, at
the flow's estimated parasitics.

The stage then failed in its antenna repair. The first round put in
1,989 diodes and left 565 violations, and the incremental reroute of the
second round stopped on congestion (GRT-0232) after an hour in the
stage, so no global-route database was written. The diodes went into
the busiest part of the spine, where the routing had just converged.
The global-route stage now skips antenna repair and leaves it to the
rounds after detailed routing, where the router repairs locally (run
11, not finished). Detailed routing, the GDS and the whole sign-off run
of the sky130 level have not been reached.
