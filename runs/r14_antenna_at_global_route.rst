Run 14: antenna diodes at global route
======================================

Run 14 is the build folder ``clka``: run 13's clock-tree database
(``4_cts.odb`` of commit 6b11665) through the flow's own targets, run by
hand with the commands that the ``Makefile`` gives once
``SKIP_ANTENNA_REPAIR=1`` is dropped (commit 3b0b840):

::

    taskset -c 8-14 make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=clka do-grt PRE_GLOBAL_ROUTE_TCL=flow/grt_setup.tcl
    taskset -c 8-14 make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=clka do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

Both ran at the flow's eight threads; the detailed router ran on CPUs
8-14 until run 13 was stopped, then on 0-14.

Global route
------------

Routing and its repair were those of run 13 (0 overflow, setup +0.067
ns, hold +0.151 ns). Its antenna repair then converged in the stage's
five rounds, 11 minutes 56 seconds for the whole stage:

.. list-table::
   :header-rows: 1

   * - Round
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations found
     - 869
     - 128
     - 42
     - 24
     - 14
   * - Diodes inserted
     - 2,217
     - 731
     - 297
     - 240
     - 152

Detailed route
--------------

::

    51116 32027 29583 5114 521 57 13 2 2 0
    [INFO DRT-0198] Complete detail routing.
    [INFO GRT-0012] Found 202 antenna violations.
    [INFO GRT-0015] Inserted 919 diodes.
    9443 2346 2050 452 216 99 59 58 58 0
    [INFO GRT-0012] Found 60 antenna violations.
    [INFO GRT-0015] Inserted 488 diodes.
    3259 704 695 302 148 120 95 83 83 2 2 0
    [INFO GRT-0012] Found 34 antenna violations.
    [INFO GRT-0015] Inserted 324 diodes.
    1908 321 241 114 74 74 6 6 0
    [INFO GRT-0012] Found 26 antenna violations.
    [INFO GRT-0015] Inserted 243 diodes.
    1010 105 54 27 23 23 ...
    [INFO GRT-0012] Found 20 antenna violations.
    [INFO GRT-0015] Inserted 201 diodes.
    ... 36 0
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 3926062 um.
    Total number of vias = 554611.
    [INFO ANT-0002] Found 11 net violations.
    Elapsed time: 3:31:08[h:]min:sec.

The flow's five rounds after routing added 2,175 diodes to the 3,637 of
global routing, and left 11 nets over the antenna ratio (one on met4
reads a side-area ratio of 28,960 against 18,258). The router ended with
0 violations, and the route stage wrote ``5_route.odb``. The rounds
saturate: the tool reports nets it cannot repair because they already
carry diodes (GRT-0243).

The flow's finish and GDS targets started on it at 01:58; their result
and the whole sign-off run that follows are not part of this record.
