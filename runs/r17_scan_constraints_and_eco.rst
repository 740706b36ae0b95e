Run 17: scan-input constraints and the first ECO on run 14's layout
=================================================================

Run 17 works on run 14's final layout (folder ``clka``, the renamed
``6_final.odb`` that run 15 signed off). It has two parts: the
constraints' answer to run 15's slack misses, judged with
``signoff --only`` on that layout, and the ECO stage (``flow/eco.sh``),
tried on it until it ran through.

Constraints
-----------

Run 15's slack misses were constraint faults, not paths. In ``func`` the
SDC timed every ``scan_in`` against ``clk_cfg`` (40 ns), while chains 1
to 7 begin on ``clk_core`` flops, so those seven paths were timed across
two clocks without a common period. In ``shift`` the functional paths
from ``u_cfg/access_wdata`` into ``u_regs/table_wdata`` were held to a
hold check across the two trees (about 4 ns apart at the slow corner),
although every scan flop loads its SCD pin while ``scan_en`` is high.

Changes (commits 56239ad and 3f85fa7):

* Each ``scan_in`` is timed against the clock of its chain's first flop:
  ``scan_in[0]`` against ``clk_cfg`` (chain 0 begins with the 83
  ``clk_cfg`` flops), the others against ``clk_core``, with the tester's
  18 ns in both modes.
* In ``func`` (sky130 only; the IHP netlist has no chains), the 18 ns on
  ``scan_in[1]`` to ``scan_in[7]`` exceeds a ``clk_core`` period, so
  ``set_multicycle_path -setup 2`` and ``-hold 1`` from those ports. Its
  reason: ``scan_en`` is held low in ``func``, so the SCD pins that these
  ports reach are never loaded. The testbench drives a random byte on
  ``scan_in`` in every core cycle of its ``func`` runs, on the RTL and in
  sign-off's gate-level simulation of the final netlist, and every record
  matches the model.
* In ``shift`` (sky130 only), ``set_false_path -hold`` from ``clk_cfg``
  to the D pins of the ``clk_core`` scan flops, since each of them loads
  SCD while ``scan_en`` is high. The scan path from ``clk_cfg`` ends on an
  SCD pin (through the lockup latch) and keeps its hold check; setup stays
  timed. The scan shift simulation of the final netlist compares every bit
  that leaves every chain.

A first version gave the seven ``clk_core`` scan inputs the flow's 6 ns in
``func``; sign-off's sdc check rejected it
(``fail input_delay/func: scan_in[1], ... [0, 6] ns ... (min at most 0,
max at least 18)``), so the 18 ns and the multicycle replaced it. The
IHP level's ``signoff --early`` then failed ``exceptions`` (``2 of 10
exceptions match no path in any mode``) until the multicycle became
sky130-only; it then passed lock, exceptions, constrained and sdc.

``signoff run signoff/hawea_rsp.toml --only slack,clocks,constrained,exceptions,sdc
-D variant=clka`` with the final SDC, on the same layout and parasitics
as run 15:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 15
     - Run 17
   * - setup, func, ss
     - -4.06 (scan_in[3])
     - +0.327 (SRAM read into ``held[15]``)
   * - hold, func, ff
     - -1.33
     - +0.088 (scan_in[6])
   * - hold, func, ss
     - -3.51
     - +0.378
   * - hold, shift, ss
     - -3.83 (53 endpoints)
     - +0.378
   * - recovery, shift, ss
     - -0.038 (14 endpoints)
     - -0.038 (14 endpoints), unchanged
   * - sdc, constrained, exceptions
     - pass
     - pass (23, 19 and 3 items)
   * - clocks, port skew, func, ss
     - 0.658 ns (u_accum/operand[2][14])
     - 0.658 ns, unchanged

ECO stage
---------

``flow/eco.sh clka`` (CPUs 8-13, six threads), four tries:

1. Stopped in incremental global routing: ``[ERROR GRT-0029] Pin
   wire11633/X does not have geometries below the max routing layer
   (met4)``. The slew repair had chosen ``sky130_fd_sc_hd__probe_p_8``,
   whose output lies on met5, since the script had not applied the
   platform's dont-use list. Fixed with ``set_dont_use``.
2. Stopped in detailed routing with ``[ERROR DRT-1010] Unsupported
   non-orthogonal wire`` on 153 nets that the ECO had not touched. Every
   one of them had an extension point in its wire (4,717 nets have one),
   so the third try rerouted all of those.
3. Its first pass ended with 697,179 violations (370,012 met2 shorts),
   on 5,424 rerouted nets. A detailed route of one of the 153 nets
   (``net316``) on the unextracted database, in a session of its own,
   gave no error and 0 violations, from the ODB and from the DEF. The
   difference was the extraction, which the first three tries had run in
   the ECO's own session before routing. Extraction moved to
   ``flow/eco_extract.tcl``, a session of its own, and the extension-point
   rerouting was dropped. The script also clears the stored global routes
   of every net that keeps its wires: with them, the router had assigned
   tracks to 476,000 wires, a whole routing.
4. Fourth try: routed 860 nets, and the router's passes fell from 1,923
   to 285 violations in eight passes and then stalled on 237 met1 shorts
   between rerouted nets and kept wires that run over the resized and
   moved cells. The script now also reroutes every net whose li1 to met2
   wires pass within 0.5 um of a new, resized or moved cell (3,008
   nets).

The before-ECO extraction (kit's maximum RC rules for the slow corner,
minimum for the fast, the flow's SDC with both corners loaded) read:
worst setup -0.217 ns, TNS -4.672 ns, worst hold +0.127 ns, and 941 slew
and capacitance lines. The ECO put three ``clkbuf_2`` in front of
``u_accum/operand[2][14]`` (0.692 ns before the mean of 6.108 ns), two in
front of ``u_accum/previous[1][15]`` (0.572 ns) and one in front of
``u_moments/u_cordic/ya[19]`` (0.392 ns); the slew repair resized 262
cells and inserted 111 buffers in 260 nets (432 slew and 33 capacitance
violations found); setup repair resized 3 cells (49 endpoints, worst
-0.195 ns, the reset recovery paths of ``shift``); hold repair inserted
4 buffers.

The fifth try, with the rounds of commit 350ff44 (every net named in the
router's DRC report routed again, and only those): 24 violations after
the first 15 passes, then 36 nets freed in each of two rounds, and 26
violations left after each, between the same nets (met1 shorts and
spacing, and spacing to the obstruction of the resized
``u_regs/range_step[10]`` flop). Rerouting does not clear them, so their
cause is in the ECO's placement or sizing of those cells, not in the
routing. The try was stopped there, to free the CPUs for run 16's
sign-off; no layout of run 17 is signed off.
