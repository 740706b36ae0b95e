Run 6: basis table centred over the clutter map
===============================================

After run 5 the basis table moved to the spine's south end, centred
over the clutter map with a 60 um channel between them and corridors of
198 um on each side. Placement and the clock tree went through, and
global routing was stopped after 25 extra iterations without
converging. The flow was fb17817's with this floorplan, which was not
committed as such.

::

    check_place: worst slack max 0.10
    check_place: worst slack min 0.10
    check_floorplan: cell area 618427 um2, placeable 1344325 um2, utilization 46.0%
    worst slack max 0.11      (after the clock tree and repair)
    worst slack min 0.15
    [INFO GRT-0101] Running extra iterations to remove overflow.

.. list-table:: Overflowing gcells in the congestion reports
   :header-rows: 1

   * - Extra iteration
     - 5
     - 10
     - 15
     - 20
     - 25
   * - Run 6
     - 3,694
     - 1,356
     - 1,725
     - 1,543
     - 1,735

At iteration 25, 766 of the report's entries are vertical ones over the
table, 569 horizontal ones over the map, 150 horizontal ones over the
table and 105 in the channel between them. Most name nets of
``u_filter``. The placer had put 165,526 um2 of the filter's 245,229 um2
of cells south of the table's top edge, in both corridors and the
channel, so the filter's nets crossed the stack both ways, and the
only east-west passage was the 65 um channel.

The fix put both macros against a 40 um alley beside the west column,
which leaves one corridor of 360 um that joins the open spine (run 7,
design review row 14). The placed setup slack fell from +0.88 ns in
run 4 to +0.10 ns. The filter's spread may explain it, but its paths
were not read.
