Run 13: clock trees reworked, global route with plain clock nets
================================================================

Run 13 is the build folder ``clk`` (``FLOW_VARIANT=clk``) of commits
6b11665 (clock tree) and 1b7e550 (global route). Synthesis, floorplan
and placement were rebuilt in that folder from the same sources as run
10; the placement gate passed and the repair's figures matched run 10's.

Diagnosis
---------

``make clock-report`` on run 11's global-route database (the tree of run
10) failed:

::

    FAIL typical clk_core: clock pin slew 0.434 ns at u_ring/g_bank[1].held[29]$_DFF_P_/CLK (limit 0.150)
    FAIL slow clk_core: port register u_ingest/gate_number[4]$_DFFE_PN0P_/CLK is 0.407 ns from the mean (limit 0.300)
    FAIL slow u_ring/g_bank\[1\].u_bank/u_macro/clk1: +1.444 ns from its read registers (limit 0.500)

A script that listed each clock net with a sink over 150 ps found 128
such pins on 17 nets. The tree builder had given small gated branches
few levels, so that one leaf net spanned up to 1,825 um for nine read
registers (``clknet_2_3__leaf_u_ring/g_bank[1].read_clk``), and leaves
on which a far SRAM write clock had been hung ran 800 um to that pin's
buffer. Each SRAM clock pin sat on the leaf nearest to it, whatever that
leaf's arrival, so bank 1's read clock came 1.44 ns after the registers
that take its data, which is the path that missed setup by 0.229 ns in
run 10.

Fix
---

* ``flow/cts_macros.tcl``: each SRAM read clock goes on the net of the
  ungated ``clk_core`` tree whose arrival best matches the mean of its
  read registers; a write clock goes on the nearest register leaf. A pin
  over 150 um from its driver gets two ``clkbuf_16`` of its own, one
  beside the driver and one beside the pin.
* ``flow/clock_nets.tcl``: every clock net with a sink over 170 ps at the
  slow corner has its sinks grouped by location, each group behind a copy
  of the net's tree buffer (behind a clock gate, a new buffer). In the
  first version each group got a new buffer, which added a level: the
  port registers behind it then came 0.756 ns from the mean at the slow
  corner, and the report failed on that instead.

Clock tree results
------------------

The second version split 16 nets (38 new drivers) in its first round and
one in its second, and left no clock pin over 170 ps at the slow corner
with estimated parasitics. Timing repair then met setup (+0.01 ns) and
hold (+0.15 ns) with 2,149 hold buffers. ``make clock-report`` on the
built tree (``4_cts.odb``) passed:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew (ns)
     - Port-register spread (ns)
     - Worst clock-pin slew (ns)
   * - slow
     - 4.995 to 7.024
     - 2.028
     - 0.281
     - 0.170
   * - typical
     - 2.853 to 4.061
     - 1.208
     - 0.184
     - 0.117
   * - fast
     - 1.948 to 2.804
     - 0.856
     - 0.136
     - 0.093

Every SRAM clock pin was within 0.5 ns of its read registers at every
corner (run 10's tree: 1.444 ns at the slow corner).

Global route
------------

The first global route of this tree stopped in the repair's incremental
route:

::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Its congestion report charged single gcells 200 tracks against a
capacity of 11 or 12 for the gated roots ``clknet_0_u_filter/coef_clk``,
``clknet_0_u_filter/acc_clk`` and ``u_filter/coef_clk``, each with the
tree builder's non-default rule. ``flow/grt_setup.tcl`` takes those rules
off all 280 clock nets before global routing. The stage then took 8.5
minutes (27 in run 10):

::

    met1            445633        202010           45.33%             0 /  0 /  0
    met2            396778        197477           49.77%             0 /  0 /  0
    met3            303732         98580           32.46%             0 /  0 /  0
    met4            187559         61062           32.56%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5130301 um

The repair after it inserted 251 buffers for slew and capacitance, met
setup at +0.067 ns and hold at +0.151 ns with 129 hold buffers
(estimated parasitics).

Detailed route
--------------

``make route FLOW_VARIANT=clk`` (eight threads, CPUs 0-7) reached 0
violations at its seventh iteration in 38.5 minutes (run 12: fortieth
iteration, 88 minutes):

::

    49983 30490 28286 5143 531 33 0
    [INFO DRT-0198] Complete detail routing.
    [INFO GRT-0012] Found 851 antenna violations.
    [INFO GRT-0015] Inserted 2810 diodes.

The 2,810 diodes went into the routed block, and the router that
followed started from 35,362 violations and stood at 1,432 after nine
iterations (35362 12453 10724 3958 2407 1747 1572 1453 1432), 48 minutes
in. It was stopped as not converging; no routed database was written.
Run 14 put the diodes in before detailed routing instead.
