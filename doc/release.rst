Release 1.0
===========

Release 1.0 of Hawea-RSP is to be the dual-polarization moment processor
laid out flat on sky130hd at 75 MHz with ten SRAM macros, with its
hand-off views for chip integration and the same RTL synthesized for
IHP SG13G2 as the reference netlist. **It is not made yet**: it waits for
a layout that one ``make signoff`` builds from an empty build folder and
signs off, whose hand-off views are then committed and which
``signoff run signoff/hawea_rsp.toml --release`` passes. These notes
give the content prepared for it, the state of the sign-off, what is
open and the known limits.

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
     - ``make handoff`` builds them into ``build/handoff/``: GDS, LEF,
       Liberty at ss, tt and ff, the final and power-aware netlists, SPEF
       at each corner, the ``func`` and ``shift`` SDC, and the IHP
       reference netlist with its SDC. The LEF and the three Liberty
       models are to be committed in ``views/`` from the layout of
       record, and sign-off is then to compare them with freshly built
       ones (``[[rebuilt]]``).
   * - Documents
     - the design plan, the interface specification, the unit notes, the
       cell table, the verification plan, the design review, the
       integration notes and these notes (``doc/``); the run table and
       records (``runs/``)

State of the sign-off
---------------------

The last whole sign-off of the block is run 27: ``SIGNOFF PASS
hawea_rsp: 29 passed``, on a layout assembled across three commits (the
route of run 16, the ECO of run 22 and the local ECO at 6110300). Its
build folder is gone with the machine that ran it, so its views cannot
be written again.

Run 31, one ``make signoff`` from an empty build folder at commit
3150a96, built the block to a detailed route with 0 router violations in
1 h 34 min, with one antenna round. Its ECO stalled on 431 router
violations that rerouting the named nets did not remove, so no whole
sign-off ran on it (the run's record gives the stage times and the four tries of
the ECO).

Open items
----------

* A layout that one ``make signoff`` builds from an empty build folder
  and signs off: the ECO's detailed routing of its changed nets on the
  routed block (run 31).
* The hand-off views of that layout in ``views/`` with their
  ``[[rebuilt]]`` entries, the integration tables regenerated from it,
  and the release run with ``--release``.
* The own clock report on the final layout; on run 27 it read
  ``u_regs/drain`` at 0.428 ns against the project's 0.300 ns.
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
  ``in_ready`` at ss by the hand-off check on run 27's layout). The reset bounds and the
  5% net derate are not in the models. Judge hold at the outputs, the
  resets and scan shift on the netlist with the SPEF and the hand-off
  SDC.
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
