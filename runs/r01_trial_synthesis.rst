Run 1: trial synthesis and the number of basis vectors
=======================================================

The first syntheses of the complete RTL were made to count cells before
the floorplan was sized, as the plan asks.

With ``NUM_BASIS`` = 4 the filter alone came to 32,561 cells (plain
Yosys mapping for the slow corner, unit synthesis of ``rsp_filter``), and
the IHP SG13G2 synthesis of the whole block to 105,553 cells, of which
4,685 were ABC buffers. Both are far above the plan's 38,000 cells for
the whole block. The filter's sixteen 20 x 16 multipliers and the
accumulator's sixteen 16 x 16 multipliers are most of it.

``NUM_BASIS`` was set to 3, the plan's own fallback. It removes four of
the filter's multipliers and a quarter of its coefficient registers and
accumulators, and leaves the cycle count unchanged. The same unit
synthesis gave 24,885 cells for the filter. Polynomial clutter filters of
order 0 to 2 remain, and the specification, the model and the testbench
cases were changed with it.

The accumulator was reworked at the same time: squarers for the four
lag-zero products and multipliers with a carry-save output that the
accumulate stage reduces, which took it from 24,251 to 21,276 cells
(plain mapping) with the same numbers and cycle timing.

.. list-table:: sky130hd synthesis with the flow's settings, ``NUM_BASIS`` = 3
   :header-rows: 1

   * - Unit
     - Area (um2)
   * - ``rsp_filter`` (with the 191,000 um2 table macro)
     - 457,000
   * - ``rsp_accum``
     - 203,000
   * - ``rsp_order`` (with the 203,000 um2 map macro)
     - 242,000
   * - ``rsp_moments``
     - 81,800
   * - ``rsp_ring`` (with eight 284,500 um2 banks)
     - 2,310,000
   * - all
     - 3,321,732 in 112,595 cells, 10 of them macros

The scan-replaced standard-cell area is 692,513 um2. The cell count is
still almost three times the plan's 38,000, and stays listed as a miss.
Run 3 looks at the mapping of the carry-save trees.
