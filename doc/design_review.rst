Design review
=============

The first architecture plan was reviewed before any design work by
readers who had no part in it and had only the requirements and the
plan. They worked concrete cases through it and reported faults that
they could show. A second reading of the plan against the requirements
added rows 11 to 13, and the first global route added row 14. Every row below has its failing case, the fix that
the plan and the specification now carry, and the test or run that
covers it. Run names are those of the top-level testbench (for example
``test=dwell``) or of the run records. A cover that is not yet run says
so.

Every test of the bench runs in the ``bench`` check of each ``make ci``
(the CI of this repository), and in the ``bench`` and ``gatesim`` checks
of a whole sign-off; the last whole sign-off of the block is run 33, a
``make signoff`` from an empty build folder. The floorplan check runs in
each ``make ci`` on the placed design, and runs 31 to 33 globally routed
the block without overflow and detailed-routed it to 0 violations from
an empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Under sustained 32-pulse traffic the ring fills. The host loads
       the 128-pulse basis and sets N to 128, so waiting gates are
       filtered with the wrong vectors and their slot addresses point at
       other gates' words.
     - high
     - ``DWELL``, the table and the map change only while drained. A
       drain request stops ingest after the open gate, the rest of the
       block empties, and ``STATUS.DRAINED`` reports it. Earlier writes
       are ignored and set ``ACCESS_ERR``.
     - ``test=dwell``; ``make ci`` and run 33's sign-off
   * - 2
     - The core raises its acknowledge, ``clk_cfg`` samples it, and
       ``rst_core_n`` falls. ``cfg_ack`` then rises for a write that the
       reset erased. With ``rst_cfg_n`` alone the core still sees the
       request and acts on fields that are changing.
     - high
     - The ``clk_cfg`` side is reset by either reset pin. The holding
       registers have no reset. A request pending across a core reset
       is performed once after it.
     - ``test=reset_core``, ``test=reset_cfg``, ``test=reset_both``; ``make ci`` and run 33's sign-off
   * - 3
     - With 46% taken over the core less the macros, the cells must fit
       the 520 um spine at 85 to 92% density, which does not route on
       met1 to met4.
     - high
     - Utilization is measured over the placeable area, and the spine is
       widened to about 740 um and sized from the first synthesis.
     - floorplan check at 46.0% (run 4, and each ``make ci``)
   * - 4
     - The basis table and clutter map stacked at the spine's south end
       leave about 130 tracks for about 220 signals where channel A meets
       the spine.
     - high
     - The map sits below channel A, and each table leaves corridors of
       at least 110 um. Row 14 later moved the basis table.
     - floorplan check (run 4, and each ``make ci``); global route (runs 7
       and 31 to 33)
   * - 5
     - Pass 2 starts with the previous-residual register holding the
       last residual of pass 1, and pass 1 with the previous gate's.
       Next to a gate 30 dB stronger the false term outweighs the true
       lag-one sum.
     - medium
     - The register is cleared at every pass start, and ``R1`` sums
       N - 1 products. The model does the same.
     - ``test=order``; ``make ci`` and run 33's sign-off
   * - 6
     - The plan's own cycle model gives 382 cycles per gate at N = 64
       and 702 at N = 128, so the 300-cycle bound holds only for
       32-pulse dwells.
     - medium
     - The 300-cycle bound applies to 32-pulse dwells, and the
       specification bounds a gate by 5N + 80 cycles.
     - ``test=workload``, ``test=dwell``; ``make ci`` and run 33's sign-off
   * - 7
     - The sky130 netlist's ``scan_out`` follows the last flop of each
       chain in ``func``, while the IHP netlist drives 0.
     - medium
     - Each ``scan_out`` is the AND of ``test_mode`` and its chain's end
       in the RTL.
     - every testbench run checks ``scan_out``; the port-trace comparison
       of the IHP and sky130 netlists (``make port-traces``, 23,769
       cycles, every port identical; runs 27 and 33)
   * - 8
     - A ``clk_cfg`` edge can coincide with a ``clk_core`` edge, so two
       netlists with other delays capture a request one core cycle apart.
     - medium
     - The testbench places ``clk_cfg`` edges half a core period from
       ``clk_core`` edges, and both netlists are simulated without
       delays.
     - ``test=workload`` places the edges; the port-trace comparison
       (``make port-traces``) applies them to both netlists (runs 27 and 33)
   * - 9
     - The write controls of every bank face the outer gaps, so a write
       to the west bank of row 1 would run 700 um along the north
       channel and down a 30 um gap.
     - medium
     - Each column has one shared write bus in its 40 um outer gap with a
       chip select for each bank.
     - floorplan check (run 4, and each ``make ci``); global route
       without overflow (runs 10, 13 and 31 to 33); detailed route to 0
       violations (runs 12 and 31 to 33)
   * - 10
     - 101 west-edge pins and 47 write signals of row 4 need 148 routes
       through a 50 um north channel that holds about 147.
     - medium
     - The north channel is 100 um tall and the west-edge pins take the
       northern 200 um of that edge.
     - floorplan check (run 4, and each ``make ci``); global route
       without overflow (runs 10, 13 and 31 to 33); detailed route to 0
       violations (runs 12 and 31 to 33)
   * - 11
     - ``rst_cfg_n`` falls just before a ``clk_core`` edge while a core
       write is under way and clears core flops asynchronously, so some
       register bits load and others do not.
     - high
     - ``rst_cfg_n`` reaches the core side only as a synchronous clear
       through its own synchronizer. A started access always completes,
       so a request pending at a cfg reset is performed completely or
       not at all.
     - ``test=reset_cfg``; ``make ci`` and run 33's sign-off
   * - 12
     - After a core reset the block accepts gates at once, before the
       host has loaded ``DWELL`` and the tables, and records leave with
       random basis values.
     - high
     - ``DRAIN`` is set by every core reset, so ``in_ready`` stays low
       until the host clears it. The host reloads ``DWELL`` and both
       tables after every core reset.
     - ``test=reset_core``, ``test=registers``; ``make ci`` and run 33's sign-off
   * - 13
     - A core reset in mid-ray restarts the gate count while the data
       mover continues, so later gates get the range correction and
       seed of the wrong gate.
     - medium
     - Every core reset also restarts the data mover at the first
       sample of a ray's first gate, and ingest discards samples until
       the next ``in_gate``. The specification and the integration notes
       say so.
     - ``test=reset_core``; ``make ci`` and run 33's sign-off
   * - 14
     - With the basis table level with row 3, the spine is blocked on
       met1 to met4 over 480 of its 885 um at that height, while the
       engine in the north half and the filter and ring reads in the south
       half exchange thousands of signals. Global routing ended with
       4,490 overflowing gcells over the table, its corridors and the
       row 3 banks. Centred over the clutter map at the south end, the
       table split the filter between two corridors, and 1,735 gcells
       overflowed over both macros.
     - high
     - The clutter map and the basis table stand at the spine's south end
       against a 40 um alley beside the west column, with an 80 um
       channel between them level with channel A for both macros' port 0
       pins, kept free of logic. East of them one corridor of 394 um
       joins the open spine north of row 2, and the spine grew to 918.4 um
       to keep the placeable area at 46%.
     - global route (runs 5 to 9 and 31), floorplan check (each
       ``make ci``)
