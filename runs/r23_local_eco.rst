Runs 23 to 26: the local ECO on run 19's layout
===============================================

Runs 23 to 26 try the local ECO stage (``flow/eco_local.tcl``, ``make
eco_local``) on run 19's final layout (``base_eco`` of run 19, kept as
``base_eco_r19``), each on CPUs 8 to 14 beside run 22, and sign off the
result with the block's configuration alone::

    taskset -c 8-14 signoff run signoff/hawea_rsp.toml -j 7 -D variant=<variant> --out <folder>

The own scripts and the IHP level were not run on these layouts. Runs 23
to 25 ran drafts of the stage, each recorded below. Run 26 ran the form
committed at 4700f58.

Why a local stage
-----------------

Run 19's sign-off left antenna (5 nets, all at SRAM inputs) and
electrical (77 slew pins and 6 capacitance pins at ss) open, and the ECO
cannot close them by itself:

* An SRAM input has a gate area of 0.06 um2. A met4 wire of a few hundred
  microns to it breaks the side-area ratio whatever diodes the net
  carries (``u_ring/g_bank[4].u_bank/net4864`` at ``addr1[4]``: 15,849
  against 8,694), and the router's repair adds nothing to a net that
  already carries diodes.
* 59 of the 77 slew pins were antenna diodes. The diodes load nets after
  the ECO's slew repair.
* Each ECO routes the whole block again: run 20 took three and a half
  hours, and the antenna rounds alone about 100 minutes.

The local stage changes only what it must, and keeps every other wire.
Once the global router has routed a changed net, the net has no wire left
(the stage counts 0 wires to destroy on the nets of its changed cells).
The detailed router then routes only the nets without a wire.

Run 23: buffers beside the SRAM inputs
--------------------------------------

This run used the first form of the stage: only the buffers beside the
SRAM inputs (``buf_4`` 4 um out of the macro edge, legalized with all
other cells locked). It ran in the flow's scratch folder first and then
in ``base_eco_r19_ant``.

::

    [INFO FLW-0970] 5 nets over the antenna ratio in the source
    [INFO FLW-0973] 5 SRAM inputs get a buffer
    [INFO FLW-0974] 0 nets over the antenna ratio after the stage
    [INFO FLW-0975] the detailed routing left 0 violations

The first try put the buffers where ``insert_buffer`` left them, off the
sites (``DPL-0006 Site aligned check failed (5)``). Its lock filter
matched the names that it had given, and ``insert_buffer`` had put the
hierarchy and a number around them. The stage now finds its new cells by
comparing them with the cells it started from.

Sign-off::

    SIGNOFF FAIL hawea_rsp (not signed off): 25 passed; failed: antenna;
    open: slack, clocks, electrical, record

The antenna check failed only on its stale pending row ("nothing fails
under the pending row hawea_rsp:antenna"). Routing, DRC (0 markers) and
LVS passed. Setup (-0.2825 ns), clock-pin slew (169.6 ps) and electrical
(77 slew pins, 5 capacitance pins) are run 19's.

Run 24: upsizing and antenna rounds
-----------------------------------

In this form, each cell that drives a slew or capacitance miss against
limits 10% under the SDC's is upsized two sizes. An SRAM output over its
load gets a buffer at the pin. Each input pin over the antenna ratio, and
not only SRAM pins, gets a buffer. Up to two more rounds buffer the pins
that the new routes break. The variant is ``base_eco_r19_local2``.

::

    [INFO FLW-0964] 17 cells upsized for slew or capacitance
    [INFO FLW-0963] u_filter/u_table/u_macro/dout0[28]: buffer eco_local_dout_buffer_0 at the pin for 2 loads
    [INFO FLW-0973] 6 input pins get a buffer
    [INFO FLW-0962] pass1: 24 cells new or resized
    [INFO FLW-0975] pass1: the detailed routing left 0 violations
    [INFO FLW-0974] antenna round 1: 1 nets over the ratio
    [INFO FLW-0972] u_ring/_2335_/A1: buffer eco_antenna_buffer_6 beside the pin
    [INFO FLW-0974] antenna round 2: 0 nets over the ratio
    eco_extract: after slew and capacitance violations: 4 (before: 83)

The two clock gates ``u_filter/u_coef_gate`` and ``u_acc_gate`` are
already ``sdlclkp_4``, the largest size, and were left.

Sign-off::

    SIGNOFF FAIL hawea_rsp (not signed off): 25 passed; failed: antenna;
    open: slack, clocks, electrical, record

Antenna again failed only on its stale row. Electrical fell from 77 slew
pins to 3 and from 6 capacitance pins to 1:

::

    slew/func/ss_100C_1v60: 3 pins over; worst u_filter/u_table/u_macro/din0[14] 1.697 ns (at most 1.5),
        clkbuf_0_u_filter/coef_clk/A 1.549 ns (at most 1.5)
    capacitance/func/ss_100C_1v60: 1 pins over; worst u_filter/u_coef_gate/u_gate/GCLK 343.7 fF (at most 334.2)

Setup -0.2790 ns on the same path, hold +0.0124 ns (tt), clock-pin slew
169.8 ps at typical, and 0 router violations, 0 DRC markers and a clean
LVS.

Diagnosis of the last three: the driver of ``din0[14]``,
``u_filter/u_table/place5563`` (``buf_8`` after the upsizing), sits 608
um from the SRAM pin. The clock gate ``u_coef_gate`` (812, 1180 um) sits
1,025 um from its tree's root ``clkbuf_0_u_filter/coef_clk`` (1248, 590
um). In both, the wire's own resistance makes the slew, and a larger
driver does not mend that.

Run 25: a buffer halfway along long nets
----------------------------------------

In this form, a net whose violating driver has loads over 400 um away
gets a buffer halfway to its loads, and the buffer drives the loads that
are nearer to it than to the driver. A clock net gets a ``clkbuf_16`` and
any other net a ``buf_8``. A nearer driver is upsized as before. The
variant is ``base_eco_r19_local3``.

::

    [INFO FLW-0957] u_filter/u_coef_gate/u_gate/GCLK: loads up to 1019 um away; sky130_fd_sc_hd__clkbuf_16 eco_local_split_2 halfway drives 1 of 1 loads
    [INFO FLW-0957] u_filter/u_table/place5563/X: loads up to 635 um away; sky130_fd_sc_hd__buf_8 eco_local_split_5 halfway drives 34 of 34 loads
    [INFO FLW-0964] 4 cells upsized and 15 nets split for slew or capacitance
    [INFO FLW-0974] antenna round 1: 2 nets over the ratio
    [INFO FLW-0972] eco_local_split_1012541/A: buffer eco_antenna_buffer_6 beside the pin
    [INFO FLW-0974] antenna round 2: 1 nets over the ratio
    [INFO FLW-0972] eco_antenna_buffer_612553/A: buffer eco_antenna_buffer_8 beside the pin

The new net from ``u_ring/place4956`` to its halfway buffer, about 470
um long, broke the ratio on its own. The buffer beside that buffer's
input met the same wire, and broke it again. The run then stopped at its
end on a Tcl error (``invalid command name "ile"``, line 387) and wrote no
database. The script file had been changed while the session was still
reading it, and OpenROAD reads its script command by command. A stage's
scripts are not to be changed while it runs.

Run 26: the router's diodes first
---------------------------------

In this form, each antenna round first lets the router's repair add
diodes to the nets that it can (a new net carries none), routes, and only
then buffers the pins that are still over the ratio. The variant is
``base_eco_r19_local4``.

::

    [INFO FLW-0964] 4 cells upsized and 15 nets split for slew or capacitance
    [INFO FLW-0963] u_filter/u_table/u_macro/dout0[28]: buffer eco_local_dout_buffer_0 at the pin for 2 loads
    [INFO FLW-0973] 6 input pins get a buffer
    [INFO FLW-0962] pass1: 26 cells new or resized
    [INFO FLW-0975] pass1: the detailed routing left 0 violations
    [INFO FLW-0974] antenna round 1: 2 nets over the ratio
    [INFO FLW-0956] antenna round 1: 0 nets over the ratio after the diodes; the router left 0 violations
    [INFO FLW-0958] 0 nets over the antenna ratio after the stage; the last detailed routing left 0 violations
    eco_extract: after slew and capacitance violations: 0 (before: 83)

The stage took about 16 minutes on 7 threads, against three and a half
hours for the ECO's full detailed route.

Sign-off::

    SIGNOFF FAIL hawea_rsp (not signed off): 25 passed; failed: antenna, electrical;
    open: slack, clocks, record

Antenna and electrical failed only on their stale pending rows ("nothing
fails under the pending row"): 0 nets over the antenna ratio, and no
slew, capacitance or fanout miss at any corner in either mode. Routing,
DRC (0 markers) and LVS passed. The clock gates' halfway buffers moved
the worst hold path: hold is +0.042 ns (ff) and +0.141 ns (tt), against
+0.039 and +0.013 in run 19. What stays open is run 19's own:

::

    setup/func/ss_100C_1v60: -0.26342 ns, u_ring/g_bank[1].u_bank/u_macro/dout1[15] to u_ring/g_bank[1].held[15]$_DFF_P_/D; 1 of 15244 endpoints
    slew/func/tt_025C_1v80: 169.36 ps (at most 150), u_filter/table_rdata[4]$_DFF_P_/CLK; 9 of 7318 pins over

Both come from run 19's new global route (``runs/r19_eco_full_reroute.rst``).
The worst clock pins hang on ``clknet_2_1__leaf_u_filter/port_a_clk``: its
``clkbuf_16`` at (1186, 996) um drives 10 registers that reach down to
y = 647 um. The ECO that keeps the global routes (run 22) starts from run
16's clock routes, which run 18 measured at 130.7 ps. The local stage
leaves clock pins alone.

Cell area 750,207 um2 and 87,701 placed cells, by sign-off's count.
