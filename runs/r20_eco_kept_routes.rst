Run 20: the ECO keeps the global routes of the unchanged nets
=============================================================

Run 20 is ``make eco FLOW_VARIANT=base FLOW_CPUS=0-7`` at commit 7a7df31,
started at 12:27 on run 16's routed layout, after run 19's diagnosis
(``runs/r19_eco_full_reroute.rst``).

What changed, and why
---------------------

* The global router routes only the nets whose pins the repairs changed
  or moved (``global_route -start_incremental`` before the repairs,
  ``-end_incremental`` after the legalization). Every other net keeps
  the global route that its wires followed. Every signal wire is then
  destroyed, and the detailed router routes the whole block along those
  routes. There is no new antenna repair before the detailed route.
* A net left without a global route would take its routes from before
  the ECO. If any net had none, the block would be routed globally again
  as in run 19.
* The setup margin is 0.20 ns (run 19: 0.10).
* The slew upsizing also covers the drivers of SRAM inputs. The flow's
  SRAM views carry no pin limit of their own, so the SDC's 1.5 ns applies
  to them, as it does at sign-off.

ECO
---

::

    [INFO RSZ-0094] Found 49 endpoints with setup violations.
        final: WNS +0.221 ns on the extracted routes (run 19: +0.118 with a 0.10 ns margin)
    [INFO FLW-0976] slew round 1: place5541 from sky130_fd_sc_hd__buf_6 to sky130_fd_sc_hd__buf_12
    [INFO FLW-0976] slew round 1: u_filter/u_table/place5552 from sky130_fd_sc_hd__buf_6 to sky130_fd_sc_hd__buf_12
    [INFO FLW-0976] slew round 1: u_filter/u_table/place5563 from sky130_fd_sc_hd__buf_4 to sky130_fd_sc_hd__buf_8
    [INFO FLW-0976] slew round 2: place5541 from sky130_fd_sc_hd__buf_12 to sky130_fd_sc_hd__buf_16
    [INFO FLW-0977] u_filter/u_table/u_macro/dout0[9]: buffer eco_dout_buffer_0 at the pin for 2 loads
    [INFO FLW-0981] 94 cells new, resized or moved
    [INFO FLW-0985] wires destroyed on 83984 signal nets
    [INFO FLW-0991] 0 nets without a global route got their routes from before the ECO; 0 have none

The detailed route took about 77 minutes, from 12:38 to 13:55, against
27 in run 19. It fell to 412 violations by the tenth pass, stayed at 2
from the 21st pass to the 31st and at 1 to the 34th, and reached 0 in
the 35th. The
last violations sat beside the basis table's pins, near (1243 to 1247,
531 to 535) um. That is where the ECO upsized ``place5552`` and
``place5563`` and put ``eco_dout_buffer_0``, and where run 18's shorts
were too. The router reported 85 nets over the antenna ratio (run 19:
109). The antenna rounds left 22, 9 and then 5 nets. Each of their
detailed routes spent many passes beside the same pins: about 45, 30
and 25 minutes, against 8 each in run 19. The last detailed route ended
at 0 violations at about 15:55:

::

    [INFO FLW-0989] the last detailed routing left 0 violations (.../base_eco/6_eco_drc.rpt)
    [INFO DPL-0001] Placed 181045 filler instances.
    [WARNING DPL-0011] Padding check failed (1).
     u_order/u_map/u_macro_306
    [ERROR DPL-0033] detailed placement checks failed.
    Error: eco.tcl, 392 DPL-0033

The ECO stopped on the placement check after the fill, before it wrote
its database, so three and a half hours of routing left no layout. The
padding that the ECO sets beside ``conb_1`` cells before its
legalization (against npc.2) was still set when the fillers went in and
were checked; the flow's own fill stage runs without it.
``u_order/u_map/u_macro_306`` was not examined. A probe on run 19's final layout, which refilled it once with the padding and once without, passed the check both times, so the failure is particular to run 20's placement and was not reproduced. The ECO now clears that
padding before the fill. It also writes the routed database
(``6_1_fill_unchecked.odb``, which no later step reads) before the
check, so that a failed check no longer loses the routing.

A run of the next change, a buffer beside each SRAM input whose net
breaks an antenna rule (run 21, variant ``base2_eco``, four threads), was
stopped in its third detailed-route pass for lack of time. That change
was reverted, so no layout rests on it. On run 16's layout it would have
buffered 14 SRAM inputs, 7 of them in the basis table's pin row.

Status
------

No layout and no sign-off came from run 20. The figures in the README
remain run 19's.
