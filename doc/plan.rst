Hawea-RSP design plan
=====================

Hawea-RSP is the dual-polarization moment processor of a weather radar
receiver. It turns the pulse series of one range gate into reflectivity,
velocity, spectrum width, ZDR, rhoHV and PhiDP. The block is laid out
flat on sky130hd at 75 MHz with ten SRAM macros. The same RTL is
synthesized for IHP SG13G2 as the reference netlist, and the two
netlists must give identical port traces. What you see at the ports and
registers is in the interface specification. This plan covers how the
block is built: pipeline, memories, clocks, resets, floorplan, power and
the budgets behind them.

Levels and modes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Kit
     - Built
     - Sign-off configuration
   * - ``hawea_rsp``
     - sky130hd
     - flat block, RTL to GDS, ten SRAMs
     - ``signoff/hawea_rsp.toml``
   * - ``hawea_rsp_ihp``
     - ihp-sg13g2
     - synthesized reference netlist, not placed
     - ``signoff/hawea_rsp_ihp.toml``

Both levels have the top module ``hawea_rsp``. There is no hardened
partition, because a partition boundary would cut the bank read paths.
The modes are ``func`` and ``shift``, and the clocks are named after
their ports, ``clk_core`` and ``clk_cfg``.

Data flow
---------

A gate enters through ``rsp_ingest``, which writes each sample into the
slot that it owns in ``rsp_ring``. The ring is eight 512 x 32 banks. Slot
s keeps its H samples in bank s mod 4 and its V samples in bank
4 + s mod 4, at word (s div 4) * N + n for pulse n. Ingest writes through
each bank's write port and the engine reads through its read port, so
the two never meet on a port. A slot belongs to ingest until its last
sample and then to the engine until the gate's final pass ends.

The engine makes one projection sweep per gate, which accumulates the
coefficients of all ``NUM_BASIS`` basis vectors of both polarizations at
once, and then one residual sweep per pass. ``rsp_filter`` holds the
basis table, the coefficient registers and 4 x ``NUM_BASIS`` multipliers
that serve both sweeps. ``rsp_accum`` forms the eight 40-bit sums from
each pass's residuals with 12 multipliers and 4 squarers.
``rsp_order`` reads the seed order from the clutter map, computes the
coefficient energies with one multiplier during the first pass, and
decides after each pass whether another is needed.

``NUM_BASIS`` is 3. The first synthesis with four basis vectors ran far
above the planned 38,000 cells (the run record of the first synthesis
gives the counts), and three vectors remove a quarter of the filter's
multipliers and coefficient registers without changing the cycle count.
Polynomial clutter filters of order 0 to 2 remain. When
the gate is done, ``rsp_moments`` copies the sums into its input register
and works on them while the engine starts the next gate. ``rsp_output``
holds the finished record in a two-entry skid buffer.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Job
   * - ``rsp_ingest``
     - accepts samples, numbers gates and rays, drops malformed gates
   * - ``rsp_ring``
     - eight bank wrappers, a read register at each bank, H and V read
       multiplexers, slot ownership
   * - ``rsp_filter``
     - basis table, projection and residual sweeps, pass sequencer
   * - ``rsp_accum``
     - lag-zero and lag-one sums of both residuals and the cross sum
   * - ``rsp_order``
     - clutter map, coefficient energies, the order rule
   * - ``rsp_moments``
     - shared log, CORDIC, square root and exponent unit, the six
       moment formulas
   * - ``rsp_output``
     - two-entry skid buffer for records
   * - ``rsp_regs``
     - core registers, table and map access
   * - ``rsp_cfg``
     - ``clk_cfg`` side of the register port and its crossing

The internal interfaces between the units are listed in the unit notes
(the document titled Units and internal interfaces).

Cycle budget
~~~~~~~~~~~~

A projection sweep takes N cycles of reads plus the pipeline from the
ring to the coefficient registers. A pass takes N cycles plus the
pipeline from the ring through the residual to the sums, plus the order
decision. With four passes a gate needs about 5N + 62 cycles, which is
222 for N = 32 against the specification's 300. The sustained workload
measures the real figure, with every gate forced through four passes,
and the specification bounds it by 5N + 80. ``rsp_moments`` needs under
150 cycles per gate and ingest 2N, so neither limits the rate.

Cell count
----------

The first estimate put the block at about 38,000 cells. This plan does
not record how that estimate was made or what it counted, so the
shortfall cannot be traced to one assumption. The synthesized netlist
shows where the cells are. The block takes one sample in every cycle,
so the 28 multipliers and squarers (twelve in the filter lanes, twelve
multipliers and four squarers in the accumulator) all work at once, and
they make up most of the logic with their carry-save trees and the eight
40-bit accumulate stages. Sharing them over two cycles would double the
5N cycles of a gate's sweeps, beyond the 5N + 80 that the specification
allows.

The corrected plan is the synthesized netlist itself, rolled up by unit
in the table below. A unit's row gathers every module instance inside
it. A part of a large unit counts only its own instances, but its cells
include the adders and clock gates inside them. Parts are listed for
the units that hold at least 5% of the standard cells. The ten SRAM
macros are counted apart from the standard cells. The table below comes
from the synthesis of run 29 (72,619 standard cells), at the RTL with
the compressor tree written once. CI compares it with the table that
its own synthesis gives, so a change to the RTL or to synthesis that
moves a count must bring a new table.

You regenerate the table with ``make cell-table``, which reads a Yosys
hierarchical ``synth_stat.txt`` (``CELL_TABLE_STAT``, by default the
synthesis report of the variant being built) and names that report in
the table's first line. The script refuses a report whose module blocks
do not add up to the report's own totals, or that holds a line it
cannot read, and then writes nothing. ``make cell-table-selftest`` shows
both refusals on damaged copies of the report.

.. include:: cell_table.rst

The table counts the netlist as synthesized, before scan replacement.
Sign-off counts cells in two other ways. Its size check judges the
synthesized netlist with buffers and ties left out, against 1.5 times
the planned size in the sign-off limits. Its placement figure counts
every placed cell except fill, decap and taps, so it adds the clock
tree, the repair and hold buffers, the ECO's buffers and the antenna
diodes to the synthesized count. In run 27 that figure was 85,124
cells, and in run 33, the layout of record, 84,026.

Every unit serves a function that the interface specification
defines:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``u_filter``
     - It removes the clutter. It holds the basis table and computes the
       coefficients in the projection sweep and the residuals in every
       pass (interface specification, sections Filter and Basis table
       and clutter map).
   * - ``u_accum``
     - It forms the sums ``R0``, ``R1`` and ``CX`` of each pass from the
       residuals of both polarizations (interface specification, section
       Filter).
   * - ``u_moments``
     - It turns the sums of the final pass into the six moment fields of
       the record (interface specification, section Moments).
   * - ``u_order``
     - It holds the clutter map, computes the clutter energies and
       applies the order rule after each pass (interface specification,
       sections Order selection and Basis table and clutter map).
   * - ``u_ring``
     - It stores the accepted gates until their final pass, so that
       ingest can take one sample per cycle while the engine works
       (interface specification, sections Sample stream and Throughput).
   * - ``u_output``
     - It holds finished records in gate order on ``out_data`` until
       ``out_ready`` takes them (interface specification, section
       Records).
   * - ``u_regs``
     - It holds the registers of the address map and performs table and
       map accesses under the access rules and the drain sequence
       (interface specification, section Register port).
   * - ``u_cfg``
     - It is the ``clk_cfg`` side of the register handshake and its
       crossing into ``clk_core`` (interface specification, sections
       Register port and Resets).
   * - ``u_ingest``
     - It accepts the sample stream, numbers gates and rays and drops
       malformed gates (interface specification, section Sample stream).
   * - ``u_core_reset``
     - It releases ``rst_core_n`` in step with ``clk_core`` (interface
       specification, section Resets).
   * - ``hawea_rsp`` glue
     - It forms ``STATUS.DRAINED`` from the units' idle signals and
       holds ``scan_out`` at 0 outside test mode (interface
       specification, sections Register port and Test mode).

Arithmetic and the paths that set the clock
-------------------------------------------

At the slow corner a full adder or a 4-input multiplexer takes about
1.2 ns. After 0.4 ns of uncertainty, 5% derates and the scan
multiplexer at each flop (about 0.18 ns), about 11.9 ns of the 13.33 ns
period remain for logic, or some nine such levels.

* Every multiplier has registered inputs, one internal pipeline stage
  (partial products and reduction) and a registered output (the final
  carry-propagate add).
* Each accumulator adds a registered product in one cycle through a
  40-bit parallel-prefix adder and its clear multiplexer. A ripple adder
  of that width takes about 16 ns at the slow corner.
* The lag-one product multiplies the current residual by a register
  holding the previous one. That register is cleared at every pass
  start, so ``R1`` sums N - 1 products of the pass's own residuals.
* Residuals are rounded and saturated to 16 bits, so 128 products of
  two residuals fit in 40 bits without overflow.

Each bank's read data comes after the falling edge on sky130, so it has
half a cycle, 6.67 ns less the macro's 0.4 to 0.5 ns access, to reach
the read register that sits at the bank's read pins in the channel. The
H and V multiplexers take the next full cycle, which covers the distance
to the spine. The basis table has the same structure on both ports.

Memories and wrappers
---------------------

.. list-table::
   :header-rows: 1

   * - Instances
     - Words x bits
     - sky130 macro
     - IHP macro
     - Use
   * - 8 sample banks
     - 512 x 32
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - written by ingest, read by the engine
   * - basis table
     - 256 x 32
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - two engine reads, one port also used by the register port
   * - clutter map
     - 1024 x 8
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - ``RM_IHPSG13_1P_1024x8_c2_bm_bist``
     - one read-write port

Each wrapper samples address and controls on the rising edge and has
read data ready before the next rising edge, with no register of its
own. The IHP macros give data after the rising edge and the sky130
macros after the falling edge, so the RTL sees the same latency in both
kits. A bank's read register loads only in the cycle after a read of
that bank, because the sky130 macro drives unknown data after a cycle
without one. The IHP wrappers tie ``A_DLY`` and ``B_DLY`` to 1.

Clock gates (``sky130_fd_sc_hd__sdlclkp``, ``sg13g2_slgcp_1``), two-flop
synchronizers and reset synchronizers also sit behind wrappers. Every
kit cell is named in ``rtl/sky130/`` or ``rtl/ihp/``, and the rest of the
RTL is shared.

Clocks, resets and test
-----------------------

``clk_core`` runs at 13.333 ns and clocks all ten SRAMs. ``clk_cfg`` runs
at 40 ns and is asynchronous to it. The register port crosses into
``clk_core`` through a four-phase request and acknowledge handshake with
two-flop synchronizers. The address, write data and read data cross in
holding registers that stay stable while the request or the acknowledge
is up.

Each domain has its own active-low reset, asserted asynchronously and
released through a reset synchronizer in its own domain. The
``clk_cfg`` side is reset by either pin, so that ``cfg_ack`` drops the
moment the core enters reset. The core side of the handshake is cleared
asynchronously only by the core reset. ``rst_cfg_n`` reaches it as a
synchronous clear through its own synchronizer into ``clk_core``,
because an asynchronous clear from the other domain could fall inside
the setup window of core flops that are being written. An access that
the core has started always completes, so a request pending at a
``rst_cfg_n`` is performed completely or not at all.

Full scan uses eight chains, balanced within one flop, stitched by
location after global placement. In ``shift`` both clock ports are
driven from one 40 ns tester clock and timed together. A chain that
passes from ``clk_cfg`` flops to ``clk_core`` flops does so once,
through a lockup latch. ``test_mode`` opens every clock gate through its
test enable and takes both resets from the pins. SRAMs are not scanned.
Each ``scan_out`` is the AND of ``test_mode`` and the flop that ends its
chain, written in the RTL, so both netlists drive 0 in ``func``. The
chains end at bits 7:0 of the ``RANGE_STEP`` register. The IHP netlist
has no chains.

Floorplan
---------

The banks stand in two columns of four with the logic spine between
them. H banks 0 to 3 form the west column and V banks 4 to 7 the east
column, rows numbered from the south. Rows 1 and 3 are R0 in the west
column and rows 2 and 4 MX. The east column uses the mirror images (MY
and R180), so that every bank's read pins face the spine. The read
ports of rows 1 and 2 share channel A and those of rows 3 and 4 share
channel C. The write pins at the macros' bottom edges face the south
channel, channel B and the north channel. No signal crosses a macro,
because the SRAMs block met1 to met4.

Each bank's write clock, enables and seven address bits are on the
macro side that faces the outer gap, so each column has one shared write
address and data bus in its outer gap with a chip select for each bank.
The read registers sit in channels A and C at the read pins, and the
rest of each channel and gap is kept free of cells by a placement
blockage.

The spine holds, from the north edge down, ingest and the record
output, the engine and the filter, and at its south end the basis
table over the clutter map. Both macros stand against a 40 um alley
beside the west column, which keeps the read-address pins of banks 0
and 1 and the table's port 1 address pins reachable. The map sits flush
with the core's south edge below channel A and is turned R180, so that
the pins of the one port it uses face up and east. The table (MY)
stands 80 um above it, so that the channel between them lies level with
channel A and takes both macros' port 0 pins, and its port 1 read pins
face the filter. The channel carries no logic, and repair buffers left
in it are moved to the corridor before each legalization. East of the two
macros one corridor of 394 um carries
the read data of channel A to the spine. The table once sat level with
row 3, and then centred over the map, and global routing overflowed
both times (design review, row 14). The west-edge pins take the northern 200 um of that
edge and enter through the north channel, which is 100 um tall.

.. list-table:: Planned sizes (um)
   :header-rows: 1

   * - Item
     - Size
   * - width: west gap, H column, spine, V column, east gap
     - 40 + 683 + 740 + 683 + 40 = 2,186
   * - height: south channel, four rows, channels A, B and C, north
       channel
     - 30 + 1,666 + 60 + 40 + 60 + 100 = 1,956
   * - die
     - about 4.28 mm2 at 1.12:1
   * - macros
     - 2.670 mm2

The first synthesis sized the spine. With the bank stack snapped so
that each bank's top edge lies 0.8 um above a multiple of 6.9 um, where
SRAM columns are known to route, the height is 1,977.9 um. The
placeable area grows by the core height (1,972.46 um) for each micron
of spine, and the scan-replaced cell area of run 3 (618,427 um2) fills
46% of it with a 918.4 um spine, once the alley and the channel between
the basis table and the clutter map are blocked.

.. list-table:: Derived outline (runs 3 and 8)
   :header-rows: 1

   * - Item
     - Size
   * - width: west gap, H column, spine, V column, east gap
     - 40 + 683.1 + 918.4 + 683.1 + 40 = 2,364.6 um
   * - height
     - 1,977.9 um
   * - die
     - 4,676,942 um2 (4.68 mm2) at 1.20:1
   * - core
     - one row in from the die on each side

Utilization is the standard-cell area of the scan-replaced netlist,
without taps or fill, divided by the placeable core area, which is the
core less the macros, their halos and the blockages over channels and
gaps. The starting utilization is 46%, and the spine is sized to that
figure from the first synthesis. The outline is fixed at RTL freeze and
stays within 1.5:1.

The RTL was frozen at commit 3903709 with this outline: die 0 0 2364.6
1977.9 um (4,676,942 um2), core rows 2.76 2.72 2361.64 1974.72 um.
From then on the RTL changes only for a reason from a report, a review
or a failing test.

Pins
~~~~

The north edge carries both data buses in the data mover's order, from
west to east: ``in_valid``, ``in_ready``, ``in_gate``, ``in_last``,
``in_data[0]`` to ``in_data[31]``, ``out_valid``, ``out_ready``,
``out_data[0]`` to ``out_data[127]``. The west edge carries, from north
to south within its northern 200 um, ``clk_core``, ``rst_core_n``,
``clk_cfg``, ``rst_cfg_n``, the register port, ``test_mode``,
``scan_en``, ``scan_in`` and ``scan_out``. Signals use met1 to met4.

Power grid and IR drop
----------------------

Standard cells use met1 rails, joined to met4 straps and met5 straps.
Met5 crosses the SRAMs and connects to their met4 supply rings in a
macro grid. The block's ``VDD`` and ``VSS`` pins are its met5 straps.
IR drop is judged with the grid fed at the straps' ends on the east and
west edges, as a ring around the block would feed it. The static drop
must stay under 3% of 1.8 V (54 mV) on each rail, with 4 mW counted for
each SRAM.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``clk_core``
     - 13.333 ns, setup uncertainty 0.4 ns, hold 0.05 ns
   * - ``clk_cfg``
     - 40 ns, asynchronous to ``clk_core``
   * - scan shift
     - 40 ns on both clock ports
   * - data mover ports
     - 5.3 ns input and output delay
   * - register port and scan ports
     - 18 ns input and output delay
   * - corners
     - setup at ss 1.60 V 100 C, hold also at ff 1.95 V -40 C,
       5% derates, 10% on the SRAMs, which have only a typical view

The IHP reference netlist must have no setup violation at 75 MHz at the
slow corner (1.08 V, 125 C) under the same budgets.

Port registers
~~~~~~~~~~~~~~

The own clock report (``make clock-report``) holds every port register
within max(0.300 ns, 2% of the period) of its clock's mean arrival, which
is 0.300 ns for ``clk_core`` and 0.800 ns for ``clk_cfg``. This is a
design margin that the project chose. It is tighter than the
specification's bar of 3% of the period or 500 ps, whichever is larger,
which sign-off checks.

The margin does not follow from the 5.3 ns data mover budgets alone.
Those budgets count from the mean clock arrival, so the block's own
timing already charges each port register's offset from the mean to
the block's side of the path. The margin protects a chip that times
the block with its port registers at the mean insertion delay, once the
chip's tree has balanced the block there. The data mover's side of each
5.3 ns path carries the same 0.4 ns setup uncertainty, which must then
cover clock jitter, the chip tree's balance error and the offset of the
block's port register::

    own limit            max(0.300, 0.02 x 13.333) = max(0.300, 0.267) = 0.300 ns
    specification's bar  max(0.500, 0.03 x 13.333) = max(0.500, 0.400) = 0.500 ns
    left in 0.4 ns       0.4 - 0.300 = 0.100 ns for jitter and balance error
    block's side         13.333 - 5.3 - 0.4 - 0.300 = 7.333 ns at least

An offset at the specification's bar would exceed the 0.4 ns uncertainty
on its own. The project gives no figure for the chip's jitter, so the
0.100 ns is an allowance and not a derived bound. The 0.05 ns hold
uncertainty cannot hold an offset of either size, so hold at the ports
rests on the block's own timing against the 0.0 ns minimum delays.
