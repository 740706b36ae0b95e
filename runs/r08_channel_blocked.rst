Run 8: channel between the macros blocked
=========================================

Run 8 kept run 7's stack and put a soft blockage over the channel
between the clutter map and the basis table. The spine grew from 885.4
to 918.4 um, as the floorplan check computed for 46%, so the die is now
2,364.6 x 1,977.9 um (4.68 mm2, 1.20:1). The placed setup slack rose to
+0.32 ns, and after the clock tree and repair it was +0.01 ns with hold
at +0.15 ns.

::

    check_floorplan: cell area 618427 um2, placeable 1344449 um2, utilization 46.0%
    check_floorplan: spine for 46.0%: 918.4 um (now 918.4 um)
    check_place: worst slack max 0.32
    worst slack max 0.01      (after the clock tree and repair)
    worst slack min 0.15
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_filter/coef_clk

.. list-table:: Overflowing gcells in the congestion reports
   :header-rows: 1

   * - Extra iteration
     - 5
     - 10
     - 15
     - 20
     - 25
   * - first round
     - 574
     - 406
     - 400
     - 214
     - not kept
   * - second round, after NDRs were dropped
     - 516
     - 406
     - 356
     - 350
     - 350

Global routing settled at 350 gcells in its second round and was
stopped. Nearly all of them belong to four two-pin nets, each between a
``buf_6`` that placement repair had put just north of the table and one
straight below it in the channel (for example ``u_order/wire8468`` at
y = 948 um and ``u_order/wire8469`` at y = 524 um). A soft blockage
admits repair buffers, so the second one stayed in the channel, and the
router ran each wire straight over the table at zero capacity rather
than round it.

Run 9 blocks the channel fully, so that no cell can be legalized there.
