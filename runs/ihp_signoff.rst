IHP level: whole sign-off run
=============================

The IHP reference netlist (93,567 cells with the synthesis buffers) went
through ``signoff run signoff/hawea_rsp_ihp.toml`` twice, on four
threads. The first run (with ``--record``, which wrote the level's rows
of ``runs/signoff.csv``) found two faults of the project:

- The level's design file ran a testbench test that does not exist
  (``+test=smoke``), so bench, coverage, mutants and gatesim failed. It
  now lists the nine runs of the sky130 level.
- The rtl check found no partner for about 20 registers of
  ``u_moments`` and ``u_accum`` that synthesis had merged, dropped or
  rebuilt, and then 744 registers downstream of them did not compare.
  Reading the netlist showed each one: ``ctl[2]`` merged into ``ctl[0]``
  (both decode the last microcode step), sign copies ``alu_b[19]`` and
  ``high_b[9]``, ``u_cordic.y[41]`` merged into the direction flag,
  ``angle_carry`` into the angle adder's carry, the constant
  ``u_accum.one``, and u_log2's table lookup moved ahead of fifteen new
  flops. They are listed under ``[[retimed]]``.

The second run, at the configuration of commit 5a5e5a4 with the
pending row for rtl still in place:

::

    PASS  lock, design, size, structure, equiv, crossings, bench, coverage, gatesim, mutants, record
    FAIL  rtl          7 of 8 items passed, 500 s
            fail pending/*: nothing fails under the pending row hawea_rsp_ihp:rtl: remove the row
            note: not a full proof: 105 of 25165 compare points rest on 20000 random cycles
    figures: bench_cycles_per_gate=218.8 synth_cells=93567 cell_area_um2=1.1695e+06
    SIGNOFF FAIL hawea_rsp_ihp (not signed off): 11 passed; failed: rtl; open: placement, macros,
    grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical,
    sdc, constrained, exceptions

The row was removed after this run, and the level has not been run
whole again since. The open layout and timing checks stand in
``signoff/pending`` because the netlist is never placed. sdc,
constrained and exceptions stop in a whole run, because extraction comes
first and needs a die (RCX-0081). They pass in ``make ihp-early``
(``signoff run --early``), and ``make ihp-sta`` times the netlist's
setup at the slow corner with an estimated wire load.
