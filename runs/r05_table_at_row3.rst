Run 5: clock tree and global route with the table level with row 3
==================================================================

Run 4's database went through the clock tree, timing repair and global
routing with the flow of commit fb17817 and the clutter map turned to
MX. Global routing did not converge. It was stopped during its second
round of 30 extra iterations, so no routed database exists.

::

    [INFO CTS-0011]  Clock net "clk_core_tree" for macros has 147 sinks.
    [INFO CTS-0011]  Clock net "clk_core_tree_regs" for registers has 3501 sinks.
    Clock clk_core
       5.03         network latency u_filter/g_lane[2].u_lane/g_basis[2].acc[2]$_SDFF_PP0_/CLK
               8.21 network latency u_ring/g_bank[0].u_bank/u_macro/clk1
               3.18 skew
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_152_clk_core

The congestion report after 25 extra iterations lists 4,490 overflowing
gcells, 4,164 of its entries in the vertical direction. Of those gcells,
4,359 lie at the height of row 3 (y from 978 to 1,395 um) and 1,101 over
the basis table itself. At that height the banks and the table leave
only the two 198 um corridors beside the table and the outer gaps for
vertical wires, while the engine in the north half of the spine and
the filter and ring reads in the south half exchange thousands of
signals. The router then spread the excess over the row 3 banks.

The clock tree builder put the 128 clock gates and the 19 SRAM clock
pins on one tree and the 3,501 free registers on another, and balanced
neither against the other. The slowest SRAM clock pin arrived 3.18 ns
after the earliest register.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - After the clock tree and repair
   * - worst setup slack (ns)
     - +0.02
   * - worst hold slack, fast corner (ns)
     - +0.14, with 901 hold buffers
   * - ``clk_core`` insertion delay (ns)
     - 5.03 to 8.21
   * - ``clk_core`` skew (ns)
     - 3.18
   * - ``clk_cfg`` insertion delay (ns)
     - 1.46 to 1.67
   * - overflowing gcells, extra iteration 25
     - 4,490

The fix moved the basis table to the spine's south end over the clutter
map (design review, row 14), which run 6 takes through routing. The
clock tree result led to the project's own clock-tree script.
