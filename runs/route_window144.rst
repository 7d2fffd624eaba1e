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

Fourth run: leaf nets on the default rule, adjustments 0.45, 0.35 and 0.15
--------------------------------------------------------------------------

The same tree, with the 2,052 clock leaf nets on the default rule and the second run's
adjustments. From ``route.rpt``::

   setup_wns_slow_global -138.2
   setup_tns_slow_global -3091.5
   hold_wns_fast_global -57.4
   global_route_overflow_cells_repaired 0
   setup_wns_slow_repaired 1.1
   setup_tns_slow_repaired 0.0
   hold_wns_fast_repaired 5.1
   hold_wns_fast_scan_en_free_repaired -29.2

Against the second run, setup before repair is about the same (-138.2 against -143.6 ps) and
hold is 49 ps worse (-57.4 against -8.4 ps). The clock report on the global routes
(``route_global_clock.rpt``) puts the latest ``clk_core`` register at 510 ps
(``tenant_cmd_wdata[232]``) against 452 ps in the tree's placement estimate, and the earliest
macro clock pin at 307.5 ps against 165.7 ps; the five worst hold paths all end on
``tenant_cmd_wdata[225..231]``. So the thinner leaf wires slow a few leaf nets and the macro
clock nets, and the harder adjustments of the third run, not the rule, made its -657 ps. Repair
on the global routes then met setup (+1.1 ps, no negative endpoint) and hold in ``func``
(+5.1 ps): 904 slew buffers on 389 nets, 24 setup buffers and 134 resized cells, 78 hold
buffers. The worst hold miss with ``scan_en`` free is again
``u_table_access.u_counters.high[5][12]/SE`` (-58.7 ps before repair), left to the ECO in
shift mode.

Detailed routing of the fourth run
----------------------------------

The first iteration took 53 min with 12 threads (peak 34.9 GB) and left 43,026 markers,
against 100,146 in the second run. Rect Only markers on M2 fell from 33,453 to 1,015::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    736      0   1026      0    113      0     48      0
   EOL                  0      0   1393      0    292      0    450      0     90      0     16      0      5
   Metal Spacing       36      0    656      0   1743      0   3037      0    987      0     42      0      5
   Recheck             13      0   4823      0   2859      0   1172      0    421      0    106      0     13
   Rect Only            0      0   1015      0   1102      0   2909      0   1132      0     17      0      9
   Short                0      1   2103     60    542     23   1390    123    565     35    269      4     30
   eolKeepOut           0      0   7731      0   1019      0   2356      0    415      0     66      0     15


The next two iterations took 62 and 54 min and left 11,680 and 10,848 markers; the fourth had
reached 30% with 9,001 when the run was stopped, since at that pace it could not end within
the session. After the third iteration::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    157      0    154      0     15      0      4      0
   EOL                  0    310      0    100      0    144      0     12      0      3      0      0
   Metal Spacing       12    131      0    716      0    556      0     84      0      7      0      0
   NS Metal             0      0      0      0      0     11      0      0      0      0      0      0
   Recheck              7    329      0    204      0     21      0      0      0      0      0      0
   Rect Only            0   1059      0    766      0   2393      0    576      0     12      0      9
   Short                0    254      4    136      1    145      2     19      0      3      0      0
   eolKeepOut           0   1415      0    348      0    657      0     60      0     12      0      0

Sorting the router's marker report of that iteration (``route_drc.rpt-2.rpt``) by the nets
that each marker names:

- 5,539 markers, half of them, name a clock net, on 369 nets: the double-width trunks, which
  kept their rule. 4,751 of these are Rect Only on M2 to M5, which barely fell from one
  iteration to the next (M4: 2,909, 2,531, 2,393). A double-width wire meets normal-width pins
  and vias at every buffer, and the rectangle-only rule leaves the router no legal shape there.
- 852 name a supply net, mostly spacing to the M3 rails and straps.
- 4,312 name signal nets only, mostly end-of-line keep-out on M2 and M4. Counted in 25 um
  squares, they gather in the north-west, over the parser's logic: 719, 550 and 442 in the
  three worst squares, against 0 to 100 over most of the die.

The next run therefore changes two things, both from these counts: the clock rule keeps double
spacing and drops double width (``flow/cts.tcl``), and global placement is routability-driven
with the routing stage's layer adjustments, so that the placer spreads the parser's cells where
the global routes crowd (``flow/global_place.tcl``). Both are judged at global route before
detailed routing starts again.

Sign-off's netlist checks on the fourth run's repaired global routes (``--only
lock,design,bench,coverage,mutants,size,equiv,rtl,structure,crossings`` with ``stage =
route_global``) passed all ten, in 20 min with two jobs.

Fifth run: clock rule at double spacing only, routability-driven placement
---------------------------------------------------------------------------

Rebuilt from the floorplan in a folder of its own with both changes (flow of commit c9a7347).
Global placement spread the cells by 7.5% of their area where the global routes crowded
(``GPL-1012``), and took about 6 min. After the tree, setup at SS read -4.2 ps (against +2.7 ps)
and hold at FF +9.7 ps. From ``route.rpt``::

   setup_wns_slow_cts -4.2
   global_route_overflow_cells 0
   setup_wns_slow_global -63.9
   setup_tns_slow_global -3042.6
   hold_wns_fast_global -20.8
   global_route_overflow_cells_repaired 0
   setup_wns_slow_repaired 0.1
   setup_tns_slow_repaired 0.0
   hold_wns_fast_repaired 5.1
   hold_wns_fast_scan_en_free_repaired -37.0

Against the fourth run, the worst setup slack on the global routes before repair is 74 ps
better (-63.9 against -138.2 ps) and the worst hold slack 37 ps better (-20.8 against -57.4 ps);
after repair both runs meet setup and hold in ``func``, with no overflow. Detailed routing of
this run has not started: it needs about three hours at the fourth run's pace, more than was
left in the session. Whether the two changes remove the clock markers and thin the parser's
is therefore not yet measured.

Sign-off's ``placement`` and ``grid`` checks on the fourth run's repaired global routes
(``stage = route_global``) found 2,062 supply pins on no net: the slew, setup and hold buffers
added on the global routes had not been joined to VDD and VSS. The routing stage now runs
``global_connect`` before it writes ``route_global.odb`` (the detailed-routing stage does so as
well), and on the fifth run both checks pass (placement 4 of 4, grid 7 of 7).
``scripts/check_floorplan.py`` on the fifth run's global placement: 24 chains of 773 to 774
flops, 50.1% at the floorplan.

Detailed routing of the fifth run
---------------------------------

The fifth run's detailed route (flow of commit c9a7347, 14 threads, peak 38.6 GB) converged:
the router's marker count after each iteration, from ``detail_route.log``::

   iteration      0       1       2     3   4 to 63
   markers   30,447   4,288   3,103   112         4
   minutes       40      57      32    16   about 30 in all

Against the fourth run, the first iteration left 30,447 markers rather than 43,026, and the
second 4,288 rather than 11,680. No marker was Rect Only on any layer (the fourth run had 6,185
after its first iteration, on the double-width trunks). After the second iteration, 275 of the
4,288 markers named a clock net, 830 a supply net and 3,183 signal nets only; the signal
markers still gathered over the parser (326, 293 and 274 in the three worst 25 um squares,
all between x = 0 and 75 um and y = 100 and 175 um), and the next two iterations cleared them.
Wire length was 1.122 m, with 998,419 vias.

Four markers stayed from the fifth iteration to the sixty-fourth, all M4 Metal Spacing, each
between a macro's obstruction and the ``rdata[0]`` wire of the macro stacked on it: the two
mapping stacks (``u_addr_map.g_way[0]`` and ``g_way[1]``, parts 0 and 1, at y = 44.16 um) and
the two delay-line columns (banks 0 over 1). The fakerams' lowest pin lies 48 nm above their
bottom edge, and the floorplan stacked the macros flush, so the pin's wire on M4 ran that close
to the obstruction of the macro below, which the router cannot move.

The routed database was then lost: fill stopped with ``DPL-0050 No fillers found for LVTN``,
since the filler list named only the RVT fillers and the placer fills each gap with the
implant of its neighbours. Tried on the global-route database with the fillers of all three
Vt, fill placed 637,730 fillers and ``check_placement`` passed.

Sixth run: stacked macros two rows apart, fill of every Vt
-----------------------------------------------------------

Three changes, each from the fifth run's detailed route (flow of commit 18a7a7c):

- stacked macros stand two rows (0.54 um) apart, against the four M4 spacing markers;
- fill names the fillers of all three Vt, and the routed wires are written to
  ``route_unfilled.odb`` before fill, so that no later step can lose the routing;
- the router stops after 24 iterations, since the fifth run held the same four markers through
  the last 59, which took half an hour.

Rebuilt from synthesis in a folder of its own. After the tree, setup at SS read -0.3 ps and hold
at FF +9.9 ps. From ``route.rpt``::

   setup_wns_slow_cts -0.3
   global_route_overflow_cells 0
   setup_wns_slow_global -230.6
   setup_tns_slow_global -5216.3
   hold_wns_fast_global -18.2
   global_route_overflow_cells_repaired 0
   setup_wns_slow_repaired 0.1
   setup_tns_slow_repaired 0.0
   hold_wns_fast_repaired 5.1
   hold_wns_fast_scan_en_free_repaired -30.3

Setup before repair read 167 ps worse than in the fifth run, from a placement that differs only
by the four moved macros; repair again met setup and hold in ``func``, with no overflow.

Four minutes into its first iteration the router stopped with ``DRT-0255`` (no path found) on
five nets, all at the M4 pins of the two upper mapping macros (``ram_wdata`` and ``rdata``
bits of ``g_part[1]`` in both ways). A gap of 0.54 um is not a whole number of M4 tracks
(0.048 um): it put the upper macros' pins between the tracks, where the router cannot reach
them.

Seventh run: stacked macros a whole number of tracks apart
----------------------------------------------------------

The gap is 0.576 um (flow of commit f8c375b): 12 M4 tracks, 9 M6 tracks and 16 M1 and M3
tracks. In the new floorplan every macro's origin lies at the same fraction of the M4 pitch as
the unstacked ones (0.75 of a track above the track at 0.012 um), so every macro pin is on a
track. Rebuilt from the floorplan (synthesis is unchanged). The floorplan check passes (24
chains of 773 to 774 flops, 50.1% at the floorplan), as does ``signoff run --early`` on its
global placement (lock, placement, exceptions, constrained, sdc). After the tree, setup at SS
read -1.7 ps and hold at FF +9.8 ps. From ``route.rpt``::

   setup_wns_slow_cts -1.7
   global_route_overflow_cells 0
   setup_wns_slow_global -108.6
   setup_tns_slow_global -3536.6
   hold_wns_fast_global -13.3
   global_route_overflow_cells_repaired 0
   setup_wns_slow_repaired 0.9
   setup_tns_slow_repaired 0.0
   hold_wns_fast_repaired 5.0
   hold_wns_fast_scan_en_free_repaired -27.6

Setup and hold in ``func`` are met on the repaired global routes with no overflow, so its
detailed route started from ``route_global.odb``.

Detailed routing of the seventh run
-----------------------------------

Rebuilt from synthesis on a new machine with the same flow (commit f8c375b) and the same
thread count; every figure up to the global routes came out as above, to the tenth of a
picosecond. The detailed route (14 threads, peak 38.3 GB) ended with no marker, from
``detail_route.log``::

   iteration      0       1       2    3   4   5   6   7
   markers   30,532   4,391   3,372   71   5   4   4   0
   minutes       17      25      14    7   1   0   0   2     66 in all

No ``DRT-0255`` stopped it: every pin of the upper macros was reached. The fifth run's four
M4 spacing markers at the stacked macros' lowest pins did not appear. The four markers held
through iterations 5 and 6 were of another kind, all on M3 against a supply rail (one short
and three spacing, ``route_drc.rpt-5.rpt`` and ``-6.rpt``), and the eighth iteration cleared
them.
Wire length 1.105 m, 995,417 vias. Fill then placed the fillers of all three Vt and wrote
``route.odb``; ``make final FINAL_FROM=route`` streamed the GDS from it (160 cells).


ECO on the seventh run's routed database
----------------------------------------

``make eco`` (8 threads) on ``route.odb``, ``func`` round. Three attempts this session:

1. Flow of commit c401a4d: the flow's extraction of the routed wires read setup -47.6 ps at SS
   (89 to 93 endpoints) and hold -2.0 ps at FF. ``repair_timing -setup`` stopped in its first
   pass with ``RSZ-0074`` (no buffer tree from the global routes for net ``_041629_``): the
   incremental global route of a routed database does not hold every net. Setup repair on the
   routed design now resizes and swaps Vt only.
2. The same, with resizing and Vt swap only: setup went from -47.6 ps to +0.03 ps (132 cells
   resized, 87 of them to a faster Vt) and hold to +3.5 ps with 7 hold buffers; 114 cells
   changed, 314 nets to route again. The router's first iteration needed 34 GB, and the run
   was killed for memory beside the sign-off run.
3. With ``repair_design`` first (commit f528dd5): 221 slew misses, 300 buffers inserted in 217
   nets and 23 cells resized; then setup +0.03 ps (119 cells resized, 77 to a faster Vt) and
   hold +3.5 ps (8 hold buffers); 425 cells changed, 819 nets to route again. The router took
   32 and 31 minutes for its first two iterations over the whole die (8,517 and then 2,208
   markers, peak 40.1 GB) and then stopped with ``DRT-1231`` (``tenant_pipe[1][179]/D`` has
   no access point). The stage's retry loop did not catch it: the error that reaches Tcl
   holds only the message's number, so the pin's name was never found. The loop now catches
   the router's output and searches that (tried on a made-up ``DRT-1231`` message, which gave
   the instance ``tenant_pipe\[1\]\[179\]``); it has not yet run on the routed database.

No ECO database was written this session, and the ``shift`` round did not run. At about an
hour a round, the two rounds and their retries did not fit beside the sign-off runs.
