Run 2: first placement of the full block
========================================

The NUM_BASIS = 3 netlist was placed on the planned floorplan with the
outline derived from its scan-replaced area (692,513 um2): a 966.4 um
spine, a die of 2,412.6 x 1,977.9 um (4.77 mm2, 1.22:1), the banks
snapped so that each top edge lies 0.8 um above a multiple of 6.9 um.
Global placement ended at 72% of the core by the flow's own measure,
which counts the macros.

The placement gate stopped the run on 127 unconstrained endpoints:

::

    Warning: There are 127 unconstrained endpoints.
      u_accum/g_sum[0].u_sum/u_gate/u_gate/SCE
      ...
      u_ring/g_slot[9].u_info_gate/u_gate/SCE

These are the test enables of the clock gates, driven by ``test_mode``,
which the flow's constraints left free. The detailed placement that was
run past the gate by hand gave -2.93 ns of worst setup slack at the slow
corner, and 3,559 of its 3,569 violating endpoints were scan enables:

::

    13326.00 ^ input external delay            scan_en (clk_cfg)
    13335.01 ^ u_regs/noise_h[23]$_DFF_PN0_/SCE (sky130_fd_sc_hd__sdfrbp_1)
                                 -2.93   slack (VIOLATED)

The flow's constraints clocked ``scan_en`` by ``clk_cfg`` and captured it
in ``clk_core`` flops, and the two clocks have no common period, so the
timer paired edges 13.3 ns apart. In the flow's own mode, ``scan_en``,
``scan_in`` and ``test_mode`` now take the shifted budget against
``clk_core``, and paths from them to ``clk_cfg`` flops are left to the
shift mode, where one tester clock drives both ports.

The worst path that was not a scan enable missed by 0.95 ns. It ran from
the ring's read pointer through the 64-way multiplexer of the slot file
and the map port multiplexer into the clutter map's address pins:

::

    0.78 ^ u_ring/read_slot[0]$_DFFE_PN0P_/Q
   11.42 ^ u_ring/_4327_/Y (sky130_fd_sc_hd__nand2_1)
   13.78 ^ u_order/u_map/u_macro/addr0[1] (sky130_sram_1kbyte_1rw1r_8x1024_8)
          -0.95   slack (VIOLATED)

The seed address is now registered in ``rsp_order`` before it reaches the
macro. This adds one cycle to the seed read, which overlaps the
projection sweep, so the workload still measures 218.8 cycles per gate
and every testbench run passes.
