Run 7: table and map against a west alley
=========================================

Run 6's filter spread over two corridors and crossed the stack both
ways. Run 7 put the clutter map (R180) and the basis table (MY) against
a 40 um alley beside the west column, with an 80 um channel between
them and one corridor east of them. The alley carries a soft blockage.
Placement and the clock tree went through, and global routing was
stopped after ten extra iterations.

::

    check_floorplan: cell area 618427 um2, placeable 1315557 um2, utilization 47.0%
    check_place: worst slack max -0.41
    check_place: worst slack min 0.11

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - overflowing gcells, extra iteration 5
     - 3,694
     - 3,832
   * - overflowing gcells, extra iteration 10
     - 1,356
     - 3,096
   * - placed setup slack, slow corner (ns)
     - +0.10
     - -0.41

At iteration 10, 2,000 of the report's entries are vertical ones over
the table and 825 over bank 1 of the west column. The filter had
156,490 um2 of cells in the corridor and 17,982 um2 in the channel
between the macros, and u_ring, u_regs and u_order had cells there too.
Cells in that channel reach the rest of the spine only through its
85 um east mouth, so their nets went over the table instead.

Run 8 blocks the channel for placement and widens the spine by 33 um to
918.4 um, which returns the placeable area to 46% of the cell area.
