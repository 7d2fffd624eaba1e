ECO on the seventh run's routed design, window 144
==================================================

The ECO stage (``make eco``) on the seventh run's routed database (``route.odb``; RTL of commit
32c83b5, flow of commit f8c375b up to the detailed route; ``runs/route_window144.rst``). Its
scripts are ``flow/eco.tcl`` (repair, in the flow's own timing) and ``flow/eco_route.tcl``
(detailed route and fill), 14 threads. Slack in ps; the flow's own timing reads the SPEF that
``flow/extract.tcl`` writes in a session of its own, at the slow (SS) and fast (FF) corners.
The test view (``flow/eco_views.tcl``) is func with ``scan_en``, test mode and the BIST select
free and hold timed between ``clk_ctrl`` and ``clk_core``, so that it holds every hold check
of ``shift``, ``capture`` and ``bist``.

Earlier attempts
----------------

- The previous session's ECO ran two rounds (func, then shift), each with an incremental
  detailed route that kept the old wires. Its first iteration took 31 min against 17 for a
  first route of the whole die, and the second stopped on ``DRT-1231`` (a pin without access
  point) after an hour.
- This session's first attempt dropped every wire and called the router inside
  ``with_output_to_variable``. The router returned at once without routing and without an
  error that reached the script, and the stage wrote a database with no signal wire. The
  routing session is now a script of its own (``flow/eco_route.tcl``) that catches the
  router's error itself and fails if any net of two or more pins is left without wires. That
  check, run on the database of this attempt, failed as it should: 85,955 nets without wires.

Round one: ``make eco``
-----------------------

Before, on the routed database (``eco.rpt``)::

   setup_wns_slow_before -47.6
   setup_tns_slow_before -1262.6
   hold_wns_fast_before -2.0
   hold_wns_slow_before 5.3
   test_hold_wns_fast_before -203.9
   test_hold_wns_slow_before -323.2

Edits, in order:

- 50 port buffers (``BUFx2``) at the ports that met logic directly: ``ctrl_ack``, 32
  ``ctrl_rdata``, ``ctrl_req``, both resets, ``scan_en``, 7 ``scan_in``, 5 ``scan_out`` and
  ``tdi`` (the sign-off ``port_buffers`` item).
- 2 clock leaves of the gate ``u_table_access.g_tenant_data[7]`` split, with a ``BUFx12`` at
  the centre of their 6 and 8 registers, which sat 77 um from the leaf buffers (the sign-off
  clock slew item, 163.4 ps at TT on these 14 registers).
- Slew and capacitance: 221 misses in func (300 buffers on 217 nets, among them the shared
  macro write-data net of 308 fF), then 52 in the test view (19 buffers).
- Setup with 10 ps of margin, by resizing and Vt swap only: 145 endpoints, 180 cells changed
  (54 upsized, 126 Vt swaps).
- Hold with 5 ps of margin: 27 endpoints in func (26 buffers), then 58 in the test view (249
  buffers; -323.2 to +1.3 ps, RSZ-0064 for the margin).

819 cells changed, legalised with every other cell locked; no overflow on the global routes.
Every wire was then dropped and the die routed afresh from the global routes: 67.6 min, peak
38.8 GB, markers after each iteration 31,247, 4,795, 3,711, 76, 6, 5, 5, 0. Wire 1.103 m,
1,005,151 vias; no net left without wires.

After, in the flow's own timing (``make eco-timing``, ``eco_timing.rpt``)::

   setup_wns_slow_routed -8.7
   setup_tns_slow_routed -11.8
   hold_wns_fast_routed -22.9
   hold_wns_slow_routed -22.7
   test_hold_wns_fast_routed -22.9
   test_hold_wns_slow_routed -22.7

- Setup: 2 endpoints, ``u_parser.fields[93]/D`` (-8.7 ps) and ``[92]/D`` (-3.2 ps). The new
  route of the whole die moved slack by more than the 10 ps margin here.
- Hold in func: ``tenant_cmd_wdata[118]/SI`` (-22.9 ps at FF), one of the 14 registers behind
  a split clock leaf, whose new buffer clocks it 55 ps after its chain neighbour
  ``tenant_cmd_wdata[86]``; hold repair had timed the new leaf nets without parasitics
  (EST-0027). ``beat_raw[27]/SI`` -13.7 ps at FF.
- Test view: the same two and 7 ``scan_en`` pins of ``u_table_access.u_counters`` at -9 to
  -11 ps.
- No slew or capacitance miss.

The ``*_after`` lines that ``eco.rpt`` printed at the end of ``flow/eco_route.tcl`` (setup
+184.2, hold -34.0) are not figures of the routed design: they were timed in the routing
session straight after ``extract_parasitics``, and disagree with the same database timed from
a SPEF (above), which the sign-off run matched to the tenth of a picosecond. Why the timer did
not use the extraction there was not read further; the script now passes the parasitics
through a SPEF, and the figures above come from ``make eco-timing``.

Round two: ``make eco_fix``
---------------------------

On the first round's routed database (``eco.odb``), with ``flow/eco_fix.tcl`` for the repair
and the same ``flow/eco_route.tcl`` in a folder of its own for the route. The causes are those
that the first round's sign-off run showed (``runs/signoff_window144.rst``, third run); the
repair adds three views that the first round lacked: setup in the BIST view and in the capture
view, and the scan ports' hold in the test view. Repair, from ``eco_fix/eco.rpt`` and its log:

- Slew with 10 ps of margin: 23 nets in func (31 buffers), none in the test view beyond the
  margin.
- Setup in func with 5 ps of margin: 3 endpoints, 3 cells (1 upsized, 2 Vt swaps).
- Setup in the BIST view: -186.5 ps on 219 endpoints, the BIST write data through the chains
  of ``BUFx2``; 10 cells (3 upsized, 7 Vt swaps) took it to +6.9 ps. The capture view then
  read -11.1 ps on 12 endpoints; 5 cells took it to +6.9 ps.
- Hold in func: 9 endpoints, 9 buffers (-22.9 to +5.2 ps).
- Hold in the test view with the scan ports: 10 endpoints (worst
  ``u_table_access.u_counters.low[3][3]/SI`` from ``scan_in``, -19.4 ps at FF), 4 buffers;
  +5.2 ps at FF and +15.5 ps at SS after.

53 cells changed and 94 nets lost their wires; every other wire stayed. No overflow on the
global routes.

Its route did not end in this session. The router, keeping every other wire, took 19 and
21 min for its first two iterations over the whole die (2,509 and 1,883 markers) and then
stopped on ``DRT-1231`` at ``tenant_pipe[1][179]/D``, the same pin as in the previous
session's incremental route. The retry dropped that cell's nets and started again: 23 and
23 min, 4,404 and 3,766 markers. The run was stopped during the second retry's third
iteration, since it could not end, be timed and be signed off before this landing. No
database of the second round exists; the figures above are the repair's, in the flow's own
timing on global routes for the changed nets.

So an incremental route of this die costs as much per iteration as a route of the whole die
(17 to 25 min) and is less sure to end; the next round should drop every wire, as the first
round did, with setup and hold margins that cover the 10 to 20 ps that a new route moves.
