Run 9: channel between the macros blocked fully
===============================================

Run 9 replaced run 8's soft blockage over the channel between the
clutter map and the basis table by a hard one. Three attempts:

1. Detailed placement stopped on ``u_ring/wire8383``, a repair buffer
   in the middle of the channel, more than 500 sites and 100 rows from
   any free row (DPL-0036). The legalization hook then moved every cell
   that repair leaves inside a hard blockage to its east edge.
2. Detailed placement then stopped on 533 taps, which the tap step had
   put in the rows under the blockage (DPL-0004, DPL-0033). The tap
   hook then cut those rows first.
3. Placement, the floorplan check and the clock tree passed (placed
   setup slack +0.39 ns, hold +0.10 ns), and global routing was stopped
   after 15 extra iterations.

::

    check_floorplan: cell area 618427 um2, placeable 1344449 um2, utilization 46.0%
    check_place: worst slack max 0.39
    check_place: worst slack min 0.10

.. list-table:: Overflowing gcells in the congestion reports
   :header-rows: 1

   * - Extra iteration
     - 5
     - 10
     - 15
   * - Run 8, soft blockage
     - 574
     - 406
     - 400
   * - Run 9, hard blockage
     - 3,314
     - 2,050
     - 2,016

In run 9 the overflow sat in the north-west of the spine and over the
east half of bank 3 (x from 400 to 1,200 um, y from 1,600 to 2,000 um),
1,666 of the report's entries vertical and 878 horizontal, most on nets
of ``u_ring``. The blockage changed global placement as a whole, and the
ring's logic moved up against the west-edge pins. The channel itself
was clean.

Run 10 goes back to run 8's soft blockage, whose placement routed
everywhere but over the table, and moves the few repair buffers left in
the channel to the corridor before each legalization.
