Release 1.0
===========

Release 1.0 of Hawea-RSP is the dual-polarization moment processor laid
out flat on sky130hd at 75 MHz with ten SRAM macros, with its hand-off
views for chip integration and the same RTL synthesized for IHP SG13G2
as the reference netlist. Release 1.0 is made: the release run of the
machine's sign-off on the layout of record passed. These notes give the content,
the sign-off run of record, what is open and the known limits.

Content
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Content
   * - RTL
     - ``rtl/``, frozen at commit 3903709 with one later change: the
       carry-save compressor tree stands once as ``rsp_csa_tree``, proved
       equal to the frozen units by EQY (``make csa-equiv``). Kit wrappers
       for the SRAMs and clock cells in ``rtl/sky130/`` and ``rtl/ihp/``.
   * - Model and testbench
     - the bit-exact reference model (``model/``), the self-checking
       testbench (``tb/``) with its nine tests, and the generated cases
       (``tests/cases/``)
   * - Constraints
     - ``constraints/``: the flow's SDC and the ``func`` and ``shift``
       modes of sign-off
   * - Flow
     - ``flow/``: OpenROAD-flow-scripts configuration and hooks from
       synthesis to the local ECO, and the IHP synthesis. ``make signoff``
       builds the signed-off layout from the RTL.
   * - Sign-off
     - ``signoff/``: the configuration of both levels, the
       specification's locked limits and the pending list.
       ``scripts/signoff.sh`` runs the machine's ``signoff`` command and
       every own check.
   * - Hand-off views
     - ``views/``: the abstract (LEF) and the timing models at ss, tt and
       ff (Liberty) of run 33's layout, which sign-off compares with
       freshly built ones (``[[rebuilt]]``). ``make handoff`` builds all
       views into ``build/handoff/``: GDS, LEF, Liberty, the final and
       power-aware netlists, SPEF at each corner, the ``func`` and
       ``shift`` SDC, and the IHP reference netlist with its SDC.
   * - Documents
     - the design plan, the interface specification, the unit notes, the
       cell table, the verification plan, the design review, the
       integration notes and these notes (``doc/``); the run table and
       records (``runs/``)

Sign-off run of record
----------------------

Run 33 (``runs/r32_clean_signoff.rst``) is ``make signoff`` from an
empty build folder. It was started at commit 1410556 and built the
block from the RTL through the ECO; the local ECO and the sign-off
sequence ran at commit 6228641, whose flow equals that of 61738b1 (the
local ECO holds SRAM outputs 10% under their capacitance limit), and
the stages before them kept the same input digests, so a ``make
signoff`` at 6228641 from an empty build folder runs the same stages on
the same inputs. The block's ``signoff`` run was repeated at commit
ed60752, after the committed timing models were renewed from this
layout, and gave ``SIGNOFF PASS hawea_rsp: 31 passed; not applicable:
frozen, levels, record``. The release run,
``signoff run signoff/hawea_rsp.toml --release`` on the same layout at
commit 5cd4bf1 (12:21 to 12:49), gave ``SIGNOFF PASS hawea_rsp: 32
passed; not applicable: frozen, levels``, the ``record`` check among
them (17 of 17 figures within the record). It leaves nothing open for
the block, so the pending list holds no row for it.

The own scripts of run 33's sequence: 19 of its 21 steps passed (the
block's first ``signoff`` run failed only ``rebuilt`` and passed when
repeated as above). The floorplan check, the own clock report (port
registers 0.123 ns from the mean at ss against the project's 0.300 ns;
clock-pin slew 112 ps at tt), the scan shift, the four-state reset
simulation, the IHP runs and setup checks, the port traces of the IHP
and sky130 netlists (23,769 cycles, 22 ports, no difference) and the
compressor-tree proof passed, each with its self-test. The hand-off
check failed; see the open items.

Open items
----------

* The hand-off check fails on the layout of record: at ss the timing
  models put the arrival at ``cfg_wdata[21]`` and ``cfg_wdata[17]``
  0.152 and 0.135 ns later than the block does (setup slack lower, hold
  slack higher at the top), against its 0.100 ns tolerance. See the
  known limits for the cause; a buffer at those pins in the local ECO
  (run 34) left 3 nets over the antenna ratio and was taken out.
* Run 33 is a ``make signoff`` from an empty build folder, but it ran at
  two commits (1410556 to the ECO, 6228641 from the local ECO on), with
  the same stage inputs; no single command at one commit has given
  ``SIGNOFF PASS`` with every own script passing.
* The ECO routes the whole block again (about 70 minutes) rather than
  only the nets that it changes, since routing among kept wires stalled
  (run 31).
* The clock-tree stage alone leaves read-register clock nets over the
  clock-pin slew limit; the ECO splits them on the extraction.
* The compressor-tree proof's self-test failed once (run 32's sequence:
  SymbiYosys ended the partition with the counterexample in ERROR
  instead of FAIL) and passed in run 33's and in CI.
* The IHP level's rows in the pending list: the reference netlist is
  never placed, so the checks that need a layout stay open.

Known limits
------------

* The sky130 SRAMs ship only a typical Liberty view. Sign-off, the
  flow and the timing models use it at all three corners with a 10%
  derate, so every slack that involves an SRAM is an estimate, and so
  are the power and the static IR drop, which take the SRAMs' power
  from that view.
* The timing models carry one clock-to-output table for each output,
  the maximum, so they are optimistic for output hold (up to 2.16 ns on
  ``in_ready`` at ss by the hand-off check on run 27's layout). The
  reset bounds and the 5% net derate are not in the models. Judge hold
  at the outputs, the resets and scan shift on the netlist with the SPEF
  and the hand-off SDC.
* The register port's inputs on the west edge (``cfg_wdata``,
  ``cfg_addr``, ``cfg_req``, ``rst_cfg_n``) drive 110 to 177 fF of wire
  to their input buffers about 740 um away. The timing models lump that
  wire into the pin's capacitance, so at ss they read up to 0.15 ns
  later arrival (less setup slack, more hold slack) than the block at
  ``cfg_wdata[21]`` and ``cfg_wdata[17]``, beyond the hand-off check's
  0.1 ns tolerance. The register port runs at 25 MHz with over 18 ns of
  setup slack and 1.6 ns of hold slack at those pins.
* The hand-off ``shift`` SDC counts its budgets from the mean clock
  arrival, and on run 27's layout its worst setup slack at ss read
  0.668 ns where sign-off, counting from the clock port, read 0.385 ns.
* The abstract gives no antenna areas for its pins, so a chip antenna
  check does not see the gates behind the block's inputs.
* The IHP reference netlist is synthesized and never placed. Its setup
  check uses an estimated wire load of 4 fF per driven pin and ideal
  clocks, and its sign-off is open on every check that needs a layout
  (the pending list).
* The block has 72,619 synthesized standard cells against the first
  estimate of about 38,000. The cell table in the design plan shows the
  cause, the 28 multipliers and squarers of a one-sample-per-cycle
  datapath, and the plan carries the corrected size.
* The own clock report holds the port registers to 0.300 ns from the
  mean clock arrival, a margin that the project chose inside the
  specification's 0.5 ns; the integration notes give the budget that it
  leaves for the chip's jitter and balance error.
