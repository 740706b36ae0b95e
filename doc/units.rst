Units and internal interfaces
=============================

The block is built from nine units in ``rtl/`` and six kit wrappers in
``rtl/sky130/`` and ``rtl/ihp/``. Every unit except ``rsp_cfg`` runs on
``clk_core`` and is reset by the synchronized core reset ``core_rst_n``
(asserted asynchronously, released two ``clk_core`` cycles after
``rst_core_n`` rises). The top module ``hawea_rsp`` only connects units.
Signal names below are those of the top module. A pulse is high for
exactly one ``clk_core`` cycle. All arithmetic follows the arithmetic
section of the specification, and the reference model in ``model/`` is
bit-exact to it.

Kit wrappers
------------

The wrappers have the same module name and ports in both kits.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
     - Behaviour
   * - ``rsp_bank_ram``
     - ``clk``, ``wr_en``, ``wr_addr[8:0]``, ``wr_data[31:0]``,
       ``rd_en``, ``rd_addr[8:0]``, ``rd_data[31:0]``
     - 512 x 32. A write with ``wr_en`` high at a rising edge stores
       ``wr_data``. A read with ``rd_en`` high at rising edge t gives
       ``rd_data`` that is valid at rising edge t+1 and unknown otherwise.
       A read and a write of the same word in one cycle never happen.
   * - ``rsp_table_ram``
     - ``clk``, ``a_en``, ``a_we``, ``a_addr[7:0]``, ``a_wdata[31:0]``,
       ``a_rdata[31:0]``, ``b_en``, ``b_addr[7:0]``, ``b_rdata[31:0]``
     - 256 x 32 with one read-write port A and one read port B, each
       with the read timing of ``rsp_bank_ram``.
   * - ``rsp_map_ram``
     - ``clk``, ``en``, ``we``, ``addr[9:0]``, ``wdata[7:0]``,
       ``rdata[7:0]``
     - 1024 x 8, one read-write port, same read timing.
   * - ``rsp_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - Latch-based gate. ``gclk`` pulses in a cycle whose ``enable`` or
       ``test_enable`` is high at the rising edge.
   * - ``rsp_sync``
     - ``clk``, ``rst_n``, ``d``, ``q``
     - Two flops in series, cleared asynchronously by ``rst_n``.
   * - ``rsp_reset_sync``
     - ``clk``, ``rst_n``, ``test_mode``, ``rst_n_out``
     - Asserts ``rst_n_out`` with ``rst_n`` and releases it two rising
       edges after ``rst_n`` rises. With ``test_mode`` high,
       ``rst_n_out`` follows ``rst_n`` directly.

``rsp_cfg`` and ``rsp_regs``
----------------------------

``rsp_cfg`` holds the ``clk_cfg`` side of the register port and the
crossing. For each register-port request it gives ``rsp_regs`` one
``access_valid`` pulse with ``access_we``, ``access_addr`` and
``access_wdata``, which stay stable until ``access_done``. ``rsp_regs``
answers with one ``access_done`` pulse, and ``access_rdata`` is valid in
that cycle. ``access_done`` comes at least one cycle after
``access_valid`` and at most six cycles after it.

``rsp_regs`` holds the core registers of the register map and drives
the configuration outputs (``drain``, ``full_passes``, ``dwell``,
``noise_h``, ``noise_v``, ``csr_shift``, ``width_shift``, ``z_cal``,
``zdr_cal``, ``range_start``, ``range_step``). ``format_error`` and
``gate_dropped`` are pulses from ingest that set a status bit and count
a dropped gate. ``drained`` is the status input.

Table and map accesses from the register port reach the memories only
while ``drained`` is high. ``rsp_regs`` then drives ``table_en`` (or
``map_en``) for one cycle with ``table_we``, ``table_addr`` and
``table_wdata``. Read data (``table_rdata``, ``map_rdata``) comes from
the read register at the macro pins, which loads at the second rising
edge after the ``table_en`` or ``map_en`` cycle, and stays valid until
the next access of that port. ``rsp_filter`` and ``rsp_order`` give the
register port their memory port whenever they are idle, which they
always are while ``drained`` is high.

``scan_tail`` is bits 7:0 of the ``RANGE_STEP`` register. Each scan chain
ends at one of these eight flops.

``rsp_ingest`` and ``rsp_ring``
-------------------------------

``slot_free`` is high while the ring has a slot that ingest may own.
Ingest owns the slot at the ring's write pointer. ``wr_en`` writes one
sample (``wr_pol`` 0 for H, 1 for V) of pulse ``wr_pulse`` into that
slot. ``gate_commit`` hands the slot to the engine after its last sample
was written, with the gate number ``commit_gate`` and ``commit_last``
(the gate closed a ray), and moves the write pointer on. A gate that is
dropped is not committed, and its slot is written again by the next
gate. ``wr_en`` and ``gate_commit`` may be high in the same cycle, in
which case the write belongs to the committed gate. ``idle`` is high
while no gate is open in ingest.

``gate_ready`` is high while the slot at the read pointer is committed,
with its ``head_gate`` and ``head_last``. The engine reads pulse
``rd_pulse`` of that slot with ``rd_en``. The macro takes the address
at the rising edge that ends the ``rd_en`` cycle, the bank's read
register loads at the next edge and the H and V multiplexer registers
at the edge after that. ``rd_h`` and ``rd_v`` (I in bits 31:16, Q in
bits 15:0) are therefore valid in the third cycle after the ``rd_en``
cycle. ``gate_release``
frees the slot at the read pointer and moves it on. ``empty`` is high
while no slot is committed or owned by the engine.

``rsp_filter``
--------------

``rsp_filter`` contains the basis table, the coefficient registers, the
16 shared multipliers and the pass sequencer. For each gate it

1. waits for ``gate_ready``, sends ``seed_req`` with ``seed_gate`` and
   takes ``seed_order`` and ``seed_hold`` at ``seed_valid``,
2. makes the projection sweep over pulses 0 to N-1 and gives the
   coefficients on ``coefs`` with a ``coefs_valid`` pulse,
3. runs residual passes: ``pass_start`` (one pulse before the first
   residual), then N residuals with ``res_valid`` (``res_last`` with the
   final one), and waits for ``sums_valid`` from ``rsp_accum``,
4. after each pass sends ``decide_req`` with ``pass_order`` and takes
   ``next_order`` at ``decide_valid``, and stops or starts the next pass
   as the specification's pass rule says,
5. waits for ``moments_ready`` and sends ``handoff`` with the gate's
   ``handoff_gate``, ``handoff_last``, ``handoff_order`` (the last
   pass's order) and ``handoff_refine`` (passes less one), then pulses
   ``gate_release``.

``coefs`` packs coefficient k of polarization p and part c (0 real,
1 imaginary) at bits ``COEF_W*(4*k + 2*p + c) +: COEF_W``. ``idle`` is
high while no gate is in the engine.

``rsp_accum``
-------------

``pass_start`` clears the eight sums and the previous-residual registers.
Each ``res_valid`` adds the products of one residual pair. ``sums_valid``
pulses once the product of the ``res_last`` residual is in the sums, and
the sums then hold until the next ``pass_start``.

``rsp_order``
-------------

``rsp_order`` owns the clutter map. ``seed_req`` reads map entry
``seed_gate``, and ``seed_valid`` comes with the seed order (bits 2:0,
limited to ``NUM_BASIS``) and the hold bit (bit 3). ``coefs_valid``
starts the serial energy computation, which ends before the first
pass's ``sums_valid`` can come. ``decide_req`` compares the energies
with ``r0_h`` + ``r0_v`` as the order rule says, and ``decide_valid``
comes with ``next_order`` at most eight cycles later.

``rsp_moments`` and ``rsp_output``
----------------------------------

``ready`` is high while the input register of ``rsp_moments`` is free.
``load`` copies the eight sums and the gate's fields into it. The unit
then computes the record and offers it with ``rec_valid``, holding it
until ``rec_ready``. At most 150 cycles pass from ``load`` to
``rec_valid``. ``idle`` is high while the unit holds no gate.

``rsp_output`` is a two-entry skid buffer from ``rec_*`` to the
``out_*`` ports, with ``out_data`` and ``out_valid`` from registers.
``empty`` is high while it holds no record.
