Integration notes
=================

Hawea-RSP is the dual-polarization moment processor of a weather radar
receiver. It takes the H and V pulse series of one range gate at a time
from the data mover and returns six radar moments for the gate as one
128-bit record. The block is a hard macro on sky130hd, laid out flat
with ten SRAM macros and its supply straps on met5, and the same RTL is
delivered as a synthesized IHP SG13G2 netlist for the second source.
These notes are for you if you place the block in a receiver chip. The
interface specification gives the exact behaviour at the ports and
registers.

The figures that come from the layout are in generated tables, and
each table names the run that built its inputs. This edition describes
run 33, the signed-off layout ``base_eco_local`` of a ``make signoff``
from an empty build folder.

Hand-off views
--------------

``make handoff`` builds the views from the signed-off layout and the IHP
synthesis into ``build/handoff/``. The abstract and the three timing
models are committed in ``views/`` (``make handoff-views`` renews them
from the last hand-off). The other views are built again from the
repository and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - File
     - Content and use
     - Committed
   * - ``hawea_rsp.gds``
     - Layout of the block for the chip's stream. The SRAM and standard
       cell layouts are drawn inside it (the hand-off ``README`` of run 33
       says so for the three SRAM masters and all standard cell masters),
       so you need not merge the kit's GDS for them.
     - no
   * - ``hawea_rsp.lef``
     - Abstract for placement and routing. It has the signal pins, the
       met5 supply straps as ``VDD`` and ``VSS`` pins, and an obstruction
       over li1 to met4 across the whole block.
     - ``views/hawea_rsp.lef``
   * - ``hawea_rsp_ss.lib``, ``hawea_rsp_tt.lib``, ``hawea_rsp_ff.lib``
     - Timing models of the functional mode (``test_mode`` and
       ``scan_en`` low) at ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V
       -40 C. They carry the block's cell derates, so you must not
       derate them again.
     - ``views/``
   * - ``hawea_rsp.v``
     - Netlist for timing with the parasitics. It keeps the antenna
       diodes, which the parasitics name, and leaves out fill and taps.
     - no
   * - ``hawea_rsp.pg.v``
     - Netlist with all cells and their supply connections, for the chip's
       LVS.
     - no
   * - ``hawea_rsp_ss.spef``, ``hawea_rsp_tt.spef``,
       ``hawea_rsp_ff.spef``
     - Parasitics extracted with the kit's maximum, nominal and minimum
       RC rules.
     - no
   * - ``hawea_rsp_func_<corner>.sdc``, ``hawea_rsp_shift_<corner>.sdc``
     - Stand-alone constraints of the functional and scan shift modes at
       each corner, with the port budgets written as numbers from the
       clock edge at the port.
     - no
   * - ``hawea_rsp_ihp.v``
     - IHP SG13G2 reference netlist, synthesized and never placed.
     - no
   * - ``hawea_rsp_ihp_func.sdc``, ``hawea_rsp_ihp_shift.sdc``
     - Constraints of the IHP netlist. Its clocks are ideal, since the
       netlist has no clock tree.
     - no
   * - ``README``
     - The layout that the views come from, the contents of the stream
       and the rules for using the models.
     - no

``make handoff-check`` instantiates the abstract and each model under a
small top (``tests/cases/handoff_top.v``) and compares the slack at each port
with that of the block's netlist and parasitics at each corner. It
passes when the two agree within 0.1 ns on the ports that the models can
represent. ``make handoff-check-selftest`` shows the check rejecting a
model whose ``out_valid`` clock-to-output is 0.5 ns late. The limits that
the check found are listed under Estimates and limits below.

Memory and clock-cell mapping
-----------------------------

Each kit cell sits behind a wrapper in ``rtl/sky130/`` or ``rtl/ihp/``,
and the rest of the RTL is shared by both kits. The wrappers have the same
module name and ports in both kits.

.. list-table::
   :header-rows: 1
   :widths: 13 17 17 19 12 22

   * - Wrapper
     - sky130
     - IHP SG13G2
     - Ports in use
     - Latency
     - Read data held by
   * - ``rsp_bank_ram``, eight banks in ``u_ring``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - sky130 port 0 writes (``web0`` tied low, all mask bits set) and
       port 1 reads. IHP port A writes and port B reads.
     - one cycle
     - ``u_ring/g_bank[b].held`` at the bank's read pins, clocked through
       ``u_read_gate`` only in the cycle after a read of that bank
   * - ``rsp_table_ram``, basis table ``u_filter/u_table``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - Port 0 (IHP A) reads and writes, and serves the register port
       while the engine is idle. Port 1 (IHP B) reads.
     - one cycle
     - ``u_filter/word_a`` and ``word_b`` at the table's pins, clocked
       through ``u_port_a_gate`` and ``u_port_b_gate`` only in the cycle
       after a read of their port
   * - ``rsp_map_ram``, clutter map ``u_order/u_map``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - ``RM_IHPSG13_1P_1024x8_c2_bm_bist``
     - sky130 port 0 reads and writes, and port 1 is disabled (``csb1``
       tied high). IHP has the one port A.
     - one cycle
     - ``u_order/map_rdata``, loaded through its enable multiplexer only
       in the cycle after a read
   * - ``rsp_clock_gate``
     - ``sky130_fd_sc_hd__sdlclkp_4``
     - ``sg13g2_slgcp_1``
     - ``CLK``, ``GATE``, ``SCE`` (from ``test_mode``), ``GCLK``
     - none
     - not a memory
   * - ``rsp_sync``
     - two ``sky130_fd_sc_hd__dfrtp_1``
     - two ``sg13g2_dfrbp_1``
     - ``CLK``, ``D``, ``RESET_B``, ``Q``
     - two edges
     - not a memory
   * - ``rsp_reset_sync``
     - two ``sky130_fd_sc_hd__dfrtp_1`` and a ``sky130_fd_sc_hd__mux2_1``
     - two ``sg13g2_dfrbp_1`` and a ``sg13g2_mux2_1``
     - ``CLK``, ``D``, ``RESET_B``, ``Q``, and the multiplexer's
       ``S`` from ``test_mode``
     - release two edges after ``rst_n`` rises
     - not a memory

Each memory wrapper samples address and controls on the rising edge and
has no output register. The IHP macros drive read data a
clock-to-output delay after that edge, with ``A_DLY`` and ``B_DLY`` tied
to 1 and the BIST inputs tied low. The sky130 macros drive it only after
the falling edge. In both kits the word is taken at the next rising edge
by a read register at the macro's read pins with no logic in front of it
(the map's register has only its enable multiplexer), so the RTL sees one
cycle of latency in both kits. On sky130 that path has half a period less
the macro's access time. Because the sky130 macro drives unknown data
after a cycle without a read, each read register loads only in the cycle
after a read of its port and keeps the word until the next one. The IHP
netlist has the same registers, and its port traces match those of the
sky130 netlist in each cycle of the workload (``make port-traces``).

Pins
----

The signal pins are on two edges. The north edge carries the data
mover's ports on met2 over the spine, in the data mover's order from west
to east (the design plan, section Pins): ``in_valid``, ``in_ready``,
``in_gate``, ``in_last``, ``in_data[0]`` to ``in_data[31]``,
``out_valid``, ``out_ready``, ``out_data[0]`` to ``out_data[127]``. The
west edge carries, from north to south within its northern 200 um,
``clk_core``, ``rst_core_n``, ``clk_cfg``, ``rst_cfg_n``, the register
port, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` on met3.

The table is generated from the abstract. A centre is the x coordinate
from the west edge for a north pin and the y coordinate from the south
edge for a west pin. ``make integration-pins`` fails on a pin that it
cannot place on exactly one die edge, on an abstract that it cannot read,
and on an order along an edge that differs from the one above.

.. include:: integration_pins.rst

Signals use met1 to met4 inside the block, and the abstract obstructs
li1 to met4 across the whole block. You may route over the block on met5
between the supply straps.

Power
-----

The block's ``VDD`` and ``VSS`` pins are its met5 straps, which run from
the west edge to the east edge. Feed each strap at both ends, as a ring
around the block would. The feed points are listed as the power sources
of the block's sign-off configuration (``signoff/hawea_rsp.toml``), and
``make integration-power`` fails if a strap that reaches an edge has no
feed point there, or if a feed point lies on no strap.

Sign-off computes the static drop with ideal supplies at those points,
so the drop in the second table is the block's share of the chip's
budget. The specification allows 3% of 1.8 V (54 mV) on each rail, and
your grid from the pads to the strap ends must fit in the rest. A shape
in the last column of the first table that reaches neither edge needs no
feed, because it is joined to the grid inside the block (sign-off's grid
check found no cut-off shape in run 33).

.. include:: integration_power.rst

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Port
     - Frequency
     - Use
   * - ``clk_core``
     - up to 75 MHz (13.333 ns) and at least twice the ``clk_cfg``
       frequency
     - processing, the data mover ports and all ten SRAMs
   * - ``clk_cfg``
     - up to 25 MHz (40 ns)
     - register port, asynchronous to ``clk_core``

``clk_cfg`` may stop while ``cfg_req`` and ``cfg_ack`` are low.

Both clock trees are inside the block, each rooted at its clock pin. The
hand-off constraints count the port budgets from the mean clock arrival
at the block's registers at each corner, written into each budget as a
number. Give your clock tree builder that mean arrival as the insertion
delay of the block's clock pin at each corner, so that the edge reaches
the pin that much earlier than your data mover's flops.

.. list-table:: Port budgets of the hand-off constraints
   :header-rows: 1
   :widths: 38 12 25 25

   * - Ports
     - Clock
     - Mode
     - Delay outside the block (ns)
   * - ``in_valid``, ``in_gate``, ``in_last``, ``in_data``,
       ``out_ready``
     - ``clk_core``
     - ``func``
     - input 0.0 to 5.3
   * - ``in_ready``, ``out_valid``, ``out_data``
     - ``clk_core``
     - ``func``
     - output 0.0 to 5.3
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``clk_cfg``
     - ``func``
     - input 0.0 to 18.0
   * - ``cfg_ack``, ``cfg_rdata``
     - ``clk_cfg``
     - ``func``
     - output 0.0 to 18.0
   * - ``scan_en``, ``scan_in[0]``
     - ``clk_cfg``
     - ``shift``
     - input 0.0 to 18.0
   * - ``scan_in[1]`` to ``scan_in[7]``
     - ``clk_core``
     - ``shift``
     - input 0.0 to 18.0
   * - ``scan_out``
     - ``clk_core``
     - ``shift``
     - output 0.0 to 18.0

The constraints drive each input with ``sky130_fd_sc_hd__buf_2`` and
load each output with 20 fF. They set 0.4 ns of setup and 0.05 ns of
hold uncertainty, and 5% derates on cells and nets (10% on the SRAMs).
The data mover's side of each 5.3 ns path carries the same 0.4 ns, which
must cover your clock jitter, your tree's balance error and the offset
of the block's port register from the mean. The project holds port
registers to 0.300 ns from the mean, which leaves 0.1 ns for jitter and
balance error (the design plan, section Port registers).

The first table below comes from the clock report (``make
clock-report``) on the signed-off layout. Its insertion delays span all
registers and SRAM clock pins of a clock, and its skew is the span from the
earliest to the latest. In ``make signoff`` the report reads the
hand-off parasitics of each corner (``build/handoff``), the same
extraction as the hand-off constraints in the second table; its mean
still differs from theirs, since it counts the SRAM clock pins as well
and the second table counts registers only. Take the second table for
balancing. Where the report finds a port register
beyond the project's 0.300 ns, your allowance for jitter and balance
error is smaller by the excess at that register. The specification's
bar of 0.5 ns, which sign-off checks, was met in run 33 (0.280 ns at
ss), and the clock report found every port register within the
project's 0.300 ns (0.123 ns at ss).

.. include:: integration_clocks.rst

Resets
------

Each reset is asserted asynchronously and must stay low for at least
160 ns, four ``clk_cfg`` periods and twelve ``clk_core`` periods,
whichever is longest, with both clocks running. The block synchronizes
the release in each domain. The core leaves reset two ``clk_core``
rising edges after ``rst_core_n`` rises, and the register port takes a
request from the third ``clk_cfg`` rising edge after both resets are
high.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Clears all gates, sums and records in flight and sets the
       registers to their reset values, ``CTRL.DRAIN`` set among them.
       ``in_ready``, ``out_valid`` and ``cfg_ack`` are low from the
       assertion until after the release. A pending register request is
       performed once after the release, because you still hold
       ``cfg_req``. The memories keep their contents.
   * - ``rst_cfg_n``
     - Clears the ``clk_cfg`` side of the register port. The core and
       the streams are not affected. A pending request is performed
       completely or not at all and is not acknowledged. A request held
       high through the reset, with its fields unchanged, is taken again
       after the release.

After each core reset the block discards samples until the next
``in_gate`` and numbers that gate 0. Every ``rst_core_n`` must therefore
also restart the data mover at the first H sample of the first gate of a
ray, and any gate whose record you had not received must be sent again.
``in_ready`` stays low until you clear ``CTRL.DRAIN``.

After each core reset, bring the block up as follows.

1. Write ``DWELL``.
2. Write the basis table for that dwell (0x400 onward, two words per
   pulse).
3. Write the clutter map (0x800 to 0xBFF) and the remaining registers.
4. Clear ``CTRL.DRAIN``.

The table for polynomial clutter filters of order 0 to 2 is computed by
``basis_table`` in the reference model, which orthonormalizes the powers
of the pulse position over the dwell and scales them to 15 fraction bits.

The reset pins are timed by a bound of 12 ns from the pin to each flop
that they reach, whatever the clock latency. With ``test_mode`` high both
resets bypass their synchronizers and reach the flops directly from the
pins.

Scan and test
-------------

In functional operation tie ``test_mode`` and ``scan_en`` low.
``scan_out`` is then 0. For scan, raise ``test_mode``, which opens all
clock gates and takes both resets from their pins, and drive both clock
ports from one tester clock of at most 25 MHz. With ``scan_en`` high the
eight chains shift from ``scan_in[i]`` to ``scan_out[i]``. The SRAMs are
not scanned, and the IHP netlist has no chains.

Chain 0 begins with the ``clk_cfg`` flops and passes to ``clk_core``
once, through a ``sky130_fd_sc_hd__dlxtn`` lockup latch clocked by
``clk_cfg``. Chains 1 to 7 hold ``clk_core`` flops only. Each chain ends
at one bit of the ``RANGE_STEP`` register. The chains are stitched by
location after global placement, and ``make scan-shift`` shifts a pattern
through all eight in the netlist.

.. include:: integration_scan.rst

The tester has 18 ns of its 40 ns period on ``scan_in`` and
``scan_out``. A ``scan_in`` budget counts from the mean arrival of the
clock of its chain's first flop, and a ``scan_out`` budget from that of
``clk_core``, which clocks the last flop of each chain. Only the shift
is timed. A capture cycle (``scan_en`` low, ``test_mode`` high) that
pulses both clock ports together is timed by neither mode, so pulse one
clock port at a time for capture.

Register port
-------------

The register port is a four-phase handshake on ``clk_cfg``. You

1. raise ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``,
   and hold all four until ``cfg_ack`` rises,
2. take ``cfg_rdata`` while ``cfg_ack`` is high (it is 0 after a write),
3. lower ``cfg_req``, after which the block lowers ``cfg_ack``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Bound
   * - ``cfg_ack`` rises
     - at most 10 ``clk_cfg`` cycles after the rising edge at which
       ``cfg_req`` was first high
   * - ``cfg_ack`` falls
     - at most 4 cycles after ``cfg_req`` falls
   * - next request
     - from the cycle after ``cfg_ack`` is seen low
   * - first request after the resets
     - taken at the third ``clk_cfg`` rising edge after both resets are
       high, and a request raised earlier waits and still gets
       ``cfg_ack`` within the 10-cycle bound, counted for a request
       pending at a reset from the first ``clk_cfg`` rising edge at
       which both resets are high

Each request is performed once. The request crosses into
``clk_core`` through two-flop synchronizers, and the address, write data
and read data cross in holding registers that stay stable while the
request or the acknowledge is up.

Estimates and limits
--------------------

The sky130 SRAMs ship only a typical Liberty view. Sign-off and the
timing models use it at all three corners with a 10% derate, so any slack
that involves an SRAM is an estimate. The static IR drop counts 4 mW for
each SRAM, and the block's power takes the SRAMs' power from the typical
view, so both are estimates too.

The IHP netlist is not placed. Its setup check (``make ihp-sta``)
gives each net an estimated wire load of 4 fF for each pin that it
drives and no resistance, and its constraints use ideal clocks.

The hand-off check found these limits of the timing models. The table
below gives, at each corner, the top's slack less the block's for the
worst port of each kind, so a positive figure means that the model
shows more slack than the block has.

* Each output arc has one clock-to-output table, the maximum, so the
  models are optimistic for output hold. Judge hold at the block's
  outputs on its netlist, parasitics and constraints.
* The resets are bounded with ``set_max_delay -ignore_clock_latency``,
  which the models' recovery arcs, counted from the clock pin, cannot
  express. Time the reset pins on the netlist too.
* The models carry the 5% cell derates in their tables, but the 5% net
  derate is dropped when the model is written. That is up to 0.07 ns on
  the port paths at ss, inside the check's 0.1 ns.
* The models are of the functional mode only. Time scan shift on the
  netlist with the shift constraints.
* The abstract gives no antenna areas for its pins, so a chip antenna
  check does not see the gates behind the block's inputs.

.. include:: integration_models.rst

Tables in these notes
---------------------

The tables that come from the layout are generated by
``make integration-tables`` from the hand-off views, the hand-off check,
sign-off's report, the clock report's log and the flow's scan report.
You regenerate them after a new layout of record has been signed off and
its hand-off built and checked, with ``INTEGRATION_RUN`` naming the run.
``make integration-selftest`` shows each generator refusing a damaged
input, among them an abstract with one pin moved off its edge
(``make integration-pins-selftest``).
