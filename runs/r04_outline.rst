Run 4: spine sized for 46%
==========================

Run 3's netlist filled 41.1% of the placeable area, so the spine was
narrowed from 966.4 um to the 885.4 um that the floorplan check
computed for 46%. The die is now 2,331.6 x 1,977.9 um (4.61 mm2,
1.18:1), and the basis table keeps corridors of 202.8 um on each side.
The run was made from a clean clone with the CI sequence's targets.

::

    check_floorplan: cell area 618427 um2, placeable 1344325 um2, utilization 46.0%
    check_floorplan: spine for 46.0%: 885.4 um (now 885.4 um)
    check_floorplan: chain 0: 915 flops, 1 lockup latch
    check_floorplan: chain 7: 914 flops, 0 lockup latch
    check_floorplan: passed
    check_place: checking 3_place (base)
    check_place: 0 unconstrained endpoints
    check_place: worst slack max 0.88
    check_place: tns max 0.00
    check_place: worst slack min 0.10

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3, 966.4 um spine
     - Run 4, 885.4 um spine
   * - utilization (placeable area)
     - 41.1%
     - 46.0%
   * - worst setup slack, slow corner (ns)
     - +0.06
     - +0.88
   * - total negative slack (ns)
     - 0
     - 0
   * - worst hold slack, fast corner (ns)
     - +0.10
     - +0.10

The narrower spine shortened the wires between the banks and the
engine, so the slack rose. These figures are from estimated placement
parasitics with ideal clocks; the clock tree, routing and extraction
are not run yet. ``runs/placement.png`` shows this database (drawn by
``make picture``).
