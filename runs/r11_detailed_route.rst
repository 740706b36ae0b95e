Run 11: detailed routing started
================================

Run 11 reran run 10's global-route stage with ``SKIP_ANTENNA_REPAIR=1``
and went on into detailed routing. Floorplan, placement and the clock
tree were those of run 10 (the same content keys). Global routing gave
the same result as run 10 (0 overflow, 5,204,380 um), its repair the
same slack (-0.229 ns at ``u_ring/g_bank[1].held[12]``, 223 hold
buffers), and the stage wrote its database after 27 minutes.

Detailed routing started at 18:45 on eight threads. Its violation count
after each optimization iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7 to 12
   * - Violations
     - 47,209
     - 33,367
     - 30,793
     - 5,693
     - 991
     - 275
     - 95
     - 63 down to 52

The session ended while the router was still working on the last 52
violations, so the antenna repair after it, fill, the GDS and the
whole sign-off run of the sky130 level were not reached. No routed
database was written.
