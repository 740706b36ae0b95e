Integration notes
=================

These notes are for you if you place Hawea-RSP in a receiver chip. The
block is a hard macro on sky130hd with its own supply straps, and the
same RTL comes as a synthesized IHP SG13G2 netlist for the second source.
The interface specification gives the exact behaviour at every port.

Views
-----

The views below come from the routed block. The block is placed but not
yet routed, so none of them exists yet, and the make target that will
collect them is not written.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``hawea_rsp.gds``
   * - abstract
     - ``hawea_rsp.lef``
   * - timing, per corner
     - ``hawea_rsp_<corner>.lib``
   * - netlist
     - ``hawea_rsp.v``
   * - parasitics, per corner
     - ``hawea_rsp_<corner>.spef``
   * - constraints, per mode
     - ``hawea_rsp_func.sdc``, ``hawea_rsp_shift.sdc``
   * - IHP reference netlist and its constraints
     - ``hawea_rsp_ihp.v``, ``hawea_rsp_ihp_func.sdc``

Memory and clock-cell mapping
-----------------------------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Instances
     - sky130
     - IHP SG13G2
   * - ``rsp_bank_ram``
     - ``u_ring`` banks 0 to 7
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - ``rsp_table_ram``
     - basis table in ``u_filter``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - ``rsp_map_ram``
     - clutter map in ``u_order``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - ``RM_IHPSG13_1P_1024x8_c2_bm_bist``
   * - ``rsp_clock_gate``
     - register banks with an enable
     - ``sky130_fd_sc_hd__sdlclkp``
     - ``sg13g2_slgcp_1``
   * - ``rsp_sync``, ``rsp_reset_sync``
     - register port crossing, resets
     - two ``sky130_fd_sc_hd__dfrtp_1`` flops
     - two ``sg13g2_dfrbp_1`` flops

Clocks and resets
-----------------

Drive ``clk_core`` at up to 75 MHz and ``clk_cfg`` at up to 25 MHz. The
two are asynchronous to each other. Hold each reset low for at least
160 ns with both clocks running. The block synchronizes the release in
each domain itself.

Every ``rst_core_n`` must also restart the data mover. After the
release, send the stream from the first H sample of the first gate of a
ray, and send again every gate whose record you had not received.

Bring-up sequence
-----------------

After each core reset ``CTRL.DRAIN`` is set and ``in_ready`` is low. You
then

1. write ``DWELL``,
2. write the basis table for that dwell (0x400 onward, two words per
   pulse),
3. write the clutter map (0x800 to 0xBFF) and the remaining registers,
4. clear ``CTRL.DRAIN``.

The table for polynomial clutter filters of order 0 to 3 is computed by
``basis_table`` in the reference model, which orthonormalizes the
powers of the pulse position over the dwell and scales them to 15
fraction bits.

Test
----

In functional operation tie ``test_mode`` and ``scan_en`` low. For scan,
raise ``test_mode``, drive both clock ports from one tester clock of at
most 25 MHz, and shift through the eight chains from ``scan_in`` to
``scan_out``. The SRAMs are not scanned.

Power
-----

The block's ``VDD`` and ``VSS`` pins are its met5 straps. Feed them at
both ends, on the east and west edges. Signals use met1 to met4 only, so
you may route over the block on met5 between the straps.
