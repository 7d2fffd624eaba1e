Routing at window 144
=====================

Two runs of ``make route`` on the window-144 clock tree, the first with 8 threads and the
second with 12. Neither produced a routed database.

First run: global routing without repair
----------------------------------------

Global routing finished with no overflowing cell, but timing on the global routes read far
worse than the tree's placement estimate::

   setup_wns_slow_cts 2.7
   global_route_overflow_cells 0
   setup_wns_slow_global -282.6
   setup_tns_slow_global -4606.3
   hold_wns_fast_global -6.8

The worst paths were long nets that the placement estimate had underrated. A table read to
``rsp_rdata[5]`` crossed the die behind a ``BUFx2`` that drove 48 fF with a 313 ps slew, and
the enable of a table clock gate came from the core reset synchronizer through three wire
buffers. Detailed routing had started, and it was stopped, since its layout would have been
some 280 ps short. Sign-off's crossings check on that tree also found chain 0 running from the
first stage of the acknowledge synchronizer into its lockup latch, so the first stage fed a
latch as well as its second stage. The scan order now moves such a stage back past the flops
of its clock, and the rerun started from global placement.

Second run: repair on the global routes
---------------------------------------

The stage now repairs slew, setup and hold on the global routes, rerouting incrementally after
each step, and starts detailed routing only once setup there is within 50 ps. From
``route.rpt``::

   setup_wns_slow_global -143.6
   setup_tns_slow_global -1939.9
   hold_wns_fast_global -8.4
   global_route_overflow_cells_repaired 0
   setup_wns_slow_repaired -1.1
   setup_tns_slow_repaired -1.9
   hold_wns_fast_repaired 5.5
   hold_wns_fast_scan_en_free_repaired -26.1

.. list-table::
   :header-rows: 1

   * - figure (func, global routes)
     - before repair
     - after repair
   * - setup WNS / TNS at SS
     - -143.6 / -1,939.9 ps
     - -1.1 / -1.9 ps
   * - hold WNS at FF
     - -8.4 ps
     - +5.5 ps
   * - hold WNS at FF, ``scan_en`` free
     -
     - -26.1 ps
   * - overflowing cells
     - 0
     - 0

Repair buffered 407 nets for slew (928 buffers), resized 129 cells and added 30 buffers for
setup, and added 74 hold buffers. With ``scan_en`` free the worst hold miss, -55.8 ps at
``u_table_access.u_counters.high[5][12]/SE``, could not be repaired in ``func``, whose 1.0 ns
period leaves the enable no setup room. It belongs to ``shift``, which the ECO stage repairs
on the routed database with the shift constraints.

``scripts/check_targets.py`` on the repaired global-route database::

   PASS check_targets: SLVT 0.5% of instances (at most 35%); hold buffers 2.53% of cell area,
   3299 named hold* (under 8%); utilization 56.8%

Sign-off's netlist checks on the same database (``--only size,structure,crossings,equiv,rtl,gatesim``
with ``stage = route_global``) all passed: equivalence with the synthesized netlist and with
the RTL (scan_en held low), the gate-level bench on both netlists from random and all-ones
starts (18 of 18), and every crossing with its listed scheme.

Detailed routing of the second run
----------------------------------

The first detailed-routing iteration took 1 h 55 min with 12 threads, grew to 35.5 GB and left
100,146 markers. The second iteration had reached 10% after 19 minutes, so it could not have
finished within the session, and it was stopped. Markers by type and layer after the first
iteration, from the router's log::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0   1030      0   1189      0    112      0
   EOL                  0   1480      0    403      0    509      0    106      0     19
   Metal Spacing       42   8679      0   4562      0   4104      0   1104      0     58
   Recheck             12   4801      0   2907      0   1189      0    417      0     94
   Rect Only            0  33453      0   5424      0   3278      0   1236      0     25
   Short                0   3567    116   2258     44   1653    100    607     34    271
   eolKeepOut           0   9839      0   1800      0   2866      0    523      0     63

A third of them are Rect Only markers on M2. M1 to M3 are rectangle-only in the kit's rules,
and every clock net carried the double-width rule down to the flops' clock pins, where a
double-width wire meets a pin or via of normal width. The routing stage now puts the clock
leaf nets back on the default rule before global routing and keeps the double rule on the
trunks. It also writes the router's marker report after every iteration, so that a stopped
run still leaves one.

The rest are spacing, end-of-line and short markers spread over M2 to M4, which follow the
congestion of the global routes. The congestion map of the repaired global routes
(``route_congestion.png``, made by ``make congestion-image``) shows high usage over most of
the core, from green for little to red for most. The hottest areas are the parser in the north-west, the channel between
the two delay-line columns in the north-east, and the mouths of the channels between the
table macros in the south.

.. image:: route_congestion.png

Global routing of the same tree with the leaf nets on the default rule and harder
adjustments (0.6 on M2, 0.5 on M3, 0.3 on M4 to M7, against 0.45, 0.35 and 0.15) also finished
without writing a congestion report, that is without overflow. A third run of ``make route``
with both changes then read far worse timing on the global routes, before any repair::

   setup_wns_slow_global -657.0
   setup_tns_slow_global -61288.7
   hold_wns_fast_global -233.7

The hold miss of 234 ps points at the clock leaf nets, whose routes changed with both their
rule and the adjustments. The run was stopped there, and the adjustments went back to 0.45,
0.35 and 0.15, since nothing but the absent overflow spoke for them. The leaf nets
stay on the default rule.

Open from this record: detailed routing with the leaf nets on the default rule has not run,
and their effect on the clock tree's timing alone has not been measured. Next, the routing
stage should report the clock latency on the global routes, so that the tree's change can be
told apart from the signal detours. Whether the spacing markers also need a lower placement
density in the parser area is not yet known.
