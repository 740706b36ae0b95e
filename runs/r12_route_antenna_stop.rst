Run 12: detailed routing converged, stopped in antenna repair
==============================================================

Run 12 took run 11's global-route database (commit c89685a, the same
content keys) into ``make route`` again, on eight threads pinned to CPUs
0-7, from 20:08 to 22:05.

Detailed routing
----------------

The router's violation count after each iteration fell to zero at the
fortieth:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8 to 12
     - 13 to 29
     - 30 to 39
     - 40
   * - Violations
     - 53,376
     - 33,367
     - 30,797
     - 5,693
     - 991
     - 275
     - 95
     - 63 down to 52
     - 6 down to 2
     - 1
     - 0

The last violations were met1 spacing between a slot's clock net and a
neighbouring data net near (903.2, 1932.8) um. The tool's lines:

::

    [INFO DRT-0198] Complete detail routing.
    Total wire length = 3962002 um.
    Total number of vias = 546881.
    [INFO DRT-0267] cpu time = 08:15:45, elapsed time = 01:28:20, memory = 5016.48 (MB), peak = 5376.13 (MB)

Antenna repair after routing
----------------------------

The flow's antenna repair then found 832 violations, placed 2,487
diodes and stopped in the incremental global route that follows:

::

    [INFO GRT-0012] Found 832 antenna violations.
    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    [INFO GRT-0015] Inserted 2487 diodes.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_filter/acc_clk
    [ERROR GRT-0183] Net delaynet_93_clk_core: heap underflow during 3D maze routing.

The stage writes its database only at the end, so no routed database
was kept.

Diagnosis and fix
-----------------

GRT-0183 came on a clock net while the router was dropping the tree's
non-default rule from another (GRT-0273). The same rules had made the
global router charge a single gcell 200 tracks against a capacity of 12
for the gated roots ``u_filter/coef_clk`` and ``u_filter/acc_clk`` in
the clock-tree rework's first global route (run 13), which stopped with
GRT-0232. The global-route stage now takes the non-default rules off all
clock nets before routing (``flow/grt_setup.tcl``, 280 nets).
