Verification
============

The block is verified against the interface specification and the
bit-exact reference model. The top-level testbench was written from the
specification alone, without reading the unit RTL, and every record that
it receives is compared with the model's record for the same gate. The
sign-off command ``signoff`` runs the testbench, coverage and mutants;
the project's own scripts cover the checks that it does not make.

Testbench runs
--------------

``tests/gen_cases.py`` writes the inputs and expected records of each run
into ``tests/cases/`` from the reference model. The testbench
(``tb/hawea_rsp_tb.sv``) reads them, drives both clocks with the
``clk_cfg`` edges half a core period from the ``clk_core`` edges, checks
every output in every cycle where the specification defines it, and
ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - sustained 32-pulse gates with ``FULL_PASSES``, register traffic
       during the stream, ``FIGURE cycles_per_gate``
   * - ``test=dwell``
     - 64- and 128-pulse dwells against 5N + 80 cycles per gate, a dwell
       change with the ring full, a table write before ``DRAINED``
   * - ``test=backpressure``
     - random gaps on ``in_valid`` and stalls on ``out_ready`` with the
       ring full
   * - ``test=reset_core``, ``test=reset_cfg``, ``test=reset_both``
     - each reset alone and both together at the minimum length, in
       mid-traffic and in each cycle of a register transfer, from random
       start states, with an access in the first cycle after each reset
   * - ``test=format``
     - every malformed-input case, ``DROPPED`` saturation, gate number
       wrap, back-to-back samples with both markers
   * - ``test=order``
     - seeds, hold bits, convergence, strong gates next to weak ones, and
       gates at the comparator's bit boundaries
   * - ``test=registers``
     - reset values, access rules, write-one-to-clear, the register-port
       timing bounds, arithmetic limits

``scan_out`` is checked to be 0 at every sample point of every run,
because ``test_mode`` is 0 throughout.

Coverage and mutants
--------------------

The figures below come from ``signoff run signoff/hawea_rsp.toml --only
design,bench,coverage,mutants`` on the RTL of the commit named in the
README.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - line coverage
     - 99.65% (1,142 of 1,146)
     - 90%
   * - branch coverage
     - 99.61% (511 of 513)
     - 90%
   * - mutants caught, all modules
     - 28 of 30
     - 26
   * - mutants caught, control logic
     - 19 of 20
     - 14

Three mutants survive. Each one removes the reset of a flop, and no input
within the specification can show it at the ports:

* ``u_order.u_energy.operand_valid`` loads ``running & ~coefs_valid``
  at every edge, and ``running`` is held at 0 by the core reset, so the
  flop is 0 after the first of the twelve ``clk_core`` edges that the
  minimum reset length guarantees.
* ``u_moments.u_cordic.absolute`` likewise loads 0 at the first edge of
  the reset, because the unit's ``held`` and ``busy`` flops are in reset.
* The first stage of the acknowledge synchronizer in ``u_cfg`` differs
  only if the core acknowledge is 1 at the edge where the ``clk_cfg``
  reset releases. A core reset clears that acknowledge at once, and a
  ``clk_cfg`` reset clears it within three ``clk_core`` cycles through
  the synchronous clear, well inside the 160 ns minimum.

Probed copies of the RTL with each of the three mutants passed all nine
runs, and the flop in question was 0 at every reset release (138 core
releases, 198 register-port releases).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Seen to fail on
   * - four-state reset simulation in Icarus, all flops starting at X
     - ``make xprop``
     - ``make xprop-selftest``, a copy without the ``out_valid`` reset
   * - IHP setup at slow 1.08 V 125 C with an estimated wire load
     - ``make ihp-sta``
     - ``make ihp-sta-fails``, a 4 ns ``clk_core``
   * - placement gate (unconstrained endpoints, unmatched constraints,
       illegal macros, unconnected supplies)
     - part of ``make place``
     - ``make test_check_place``, four planted faults
   * - floorplan and scan targets
     - ``make check_floorplan``
     - ``make test_check_floorplan``, a turned bank
   * - scan shift through all eight chains of the placed netlist, each
       chain's delay equal to its length and every bit matched
     - ``make scan-shift``
     - ``make scan-shift-selftest``, a netlist with a broken chain 3
   * - clock trees: insertion delay, skew, port-register spread, clock-pin
       slew, SRAM clock pins against their read registers, at each corner
     - ``make clock-report``
     - ``make clock-report-selftest``, bank 0 ``clk1`` on the port net
   * - port traces of the IHP and sky130 netlists over ``test=workload``,
       every port in every ``clk_core`` cycle, both benches passing
     - ``make port-traces``
     - ``make port-traces-selftest``, ``out_data[5]`` inverted
   * - the three units that hold the compressor tree equal to their
       versions at the RTL freeze, at every parameter set in use (EQY,
       smtbmc with z3)
     - ``make csa-equiv``
     - ``make csa-equiv-selftest``, one carry bit of the tree inverted
   * - the plan's cell table rolled up from the synthesis report, its
       totals equal to the report's
     - ``make cell-table``
     - ``make cell-table-selftest``, a count changed and a line cut short
   * - hand-off abstract and timing models under a small top, port
       timing within 0.1 ns of the block's own at each corner
     - ``make handoff-check``
     - ``make handoff-check-selftest``, ``out_valid`` clock-to-output
       0.5 ns late in the ss model
   * - integration tables (pins by edge, feed points, clocks, scan,
       model limits) from the hand-off views and reports
     - ``make integration-tables``
     - ``make integration-selftest``, nine damaged inputs

``make signoff`` runs these on the final layout, beside the whole
``signoff`` run of both levels, except the integration tables, which are
written from its results afterwards.

Three faults of this design are planted by ``signoff`` itself in a copy
of the project (``[[fault]]`` in the sign-off configuration): a bank
read register that loads one cycle late fails the testbench's workload
run, a register-port request flag without its reset makes ``in_ready``
unknown in the four-state reset simulation, and a synchronizer cut to
one flop fails the crossing check on a synthesized database. On run 14's final layout the scan-shift
self-test first traced one flop of chain 3 and stopped, since repair had
put delay cells on the scan path; its chain tracer now looks through
buffers and delay cells, and on that layout it broke chain 3 at its
100th and 400th flops and the check rejected chain 3 alone. The
port-trace self-test on the same layout named the inverted
``out_data[5]`` (run 17).

The port-trace comparison runs both netlists in Icarus with zero delay,
except 100 fs on every flop and latch output in run-time copies of the
cell models. Without it a flop behind a clock gate or tree buffer took
its neighbour's new value in the same edge. Before the testbench's
reset, every flop and latch of both netlists is set to 0 (1 with
``PORT_TRACES_START=1``) and held there until 1 ns, so that the value
survives the X events at time 0. This is sound because the block's
outputs after reset do not depend on its power-up state, which
``signoff``'s gate-level simulation from random states and from all
ones shows.

With every flop left at X instead, both benches fail: record 0 leaves
with X in its Z, W, ZDR and RHOHV fields. The cause is X pessimism of
the gate models, not a design fault. At the first step of record 0 the
CORDIC's ``x``, ``y``, ``shift`` and ``anticlockwise`` registers, which
have no reset, are not yet written. The gates built for
``iterate & (y_shifted ^ anticlockwise)`` reconverge, so that one input
of ``xb`` is 0 whatever those registers hold, but the models give X. A
SAT proof on that cone in both netlists shows the constant, and forcing
that single flop input to its value makes record 0 equal the RTL's bit
for bit. The RTL started from four random states gives the same record
0.

On the synthesized sky130 netlist and the IHP netlist both benches pass,
and the traces agree in all 23,769 cycles on all 22 ports (267 bits a
cycle). With start values 0 and 1 the traces differ only in the ten
cycles before the first reset.
