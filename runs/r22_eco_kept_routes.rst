Run 22: the ECO along the kept global routes, to its database
=============================================================

Run 22 is ``make signoff FLOW_VARIANT=base FLOW_CPUS=0-7`` at commit
2d5e2a7, started at 16:19 on run 16's routed layout. It is run 20
(``runs/r20_eco_kept_routes.rst``) with the tie-cell padding cleared
before the fill. Every stage up to the finish was up to date. Once its
ECO stage had written its database (19:07), the run was stopped before
its sign-off: by then the local ECO stage (``runs/r23_local_eco.rst``)
followed the ECO in ``make signoff``, and run 27 signed off the two
together.

ECO
---

The repairs came out as they did in run 20, step for step::

    worst slack max -0.236                    (extracted, before)
    [INFO FLW-0984] 7 clock buffers in front of port registers
    [INFO RSZ-0039] Resized 51 instances.
    [INFO RSZ-0038] Inserted 27 buffers in 67 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO FLW-0977] u_filter/u_table/u_macro/dout0[9]: buffer eco_dout_buffer_0 at the pin for 2 loads
    [INFO FLW-0981] 94 cells new, resized or moved
    [INFO FLW-0985] wires destroyed on 83984 signal nets
    [INFO FLW-0991] 0 nets without a global route got their routes from before the ECO; 0 have none
    [INFO FLW-0990] antenna round 1: 85 nets over the ratio
    [INFO FLW-0990] antenna round 2: 22 nets over the ratio
    [INFO FLW-0990] antenna round 3: 9 nets over the ratio
    [INFO FLW-0989] the last detailed routing left 0 violations
    [INFO DPL-0001] Placed 181045 filler instances.
    eco: wrote build/flow/results/sky130hd/hawea_rsp/base_eco/6_final.odb and 6_final.gds

The placement check after the fill passed without the tie-cell padding.
The four detailed routes took 51 passes in all. The whole stage took 2
hours 48 minutes. The ECO's own extraction of the result, with the kit's
maximum and minimum RC rules, found::

    worst slack max 0.147
    worst slack min 0.100
    tns max 0.000
    eco_extract: after slew and capacitance violations: 0

Run 19's ECO, which routed from a new global route, measured -0.283 ns
at sign-off on the path that it had repaired to +0.118 ns.

Its final antenna report (``6_eco_antennas.log``) lists 5 nets: four
SRAM inputs (``u_filter/u_table/u_macro/addr1[2]``, ``din0[18]``,
``din0[23]``, ``u_order/u_map/u_macro/addr1[8]``) and the inverter input
``u_ring/g_bank[0].u_bank/_4_/A``.
