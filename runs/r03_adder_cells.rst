Run 3: full-adder cells in the carry-save trees
===============================================

Run 2's netlist had 112,595 cells, nearly three times the plan's
38,000. Most of the logic is carry-save reduction in the 28 multipliers
and squarers and in the eight accumulate stages, written as explicit
three-input sums. With an empty adder map, ABC built each full adder
from two XOR gates and a majority function, about five cells each
(3,999 ``xor2_1`` and 1,042 ``xnor2_1`` cells in the filter alone).

The flow now maps ``$fa`` cells to the kit's ``fa_1`` and ``ha_1`` through
the platform's adder map. The prefix adders keep their tree nodes, so
they are not rebuilt as ripple chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - Gates only (run 2)
     - Full adders (run 3)
   * - synthesized cells, 10 macros included
     - 112,595
     - 71,343
   * - total area with macros (um2)
     - 3,321,732
     - 3,248,456
   * - scan-replaced cell area (um2)
     - 692,513
     - 618,427
   * - worst register path at synthesis, no wires (ns)
     - 7.71 arrival
     - 10.30 arrival

Placement at the slow corner, with the flow-mode constraints of run 2's
fix, closed every path before the clock tree (commit 3dc9b02, the CI
sequence run from a clean clone):

::

    check_place: checking 3_place (base)
    check_place: 0 unconstrained endpoints
    check_place: worst slack max 0.06
    check_place: tns max 0.00
    check_place: worst slack min 0.10

The same run's floorplan check failed on utilization, because the
smaller netlist left the spine too wide:

::

    check_floorplan: cell area 618427 um2, placeable 1504535 um2, utilization 41.1%
    check_floorplan: spine for 46.0%: 885.4 um (now 966.4 um)
    check_floorplan: FAIL utilization 41.1% is not within 1.5 points of 46.0%

The spine is now 885.4 um, which gives a die of 2,331.6 x 1,977.9 um
(4.61 mm2, 1.18:1). The cell count is still almost twice the plan's
38,000 and stays listed as a miss.
