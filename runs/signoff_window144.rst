Sign-off runs on the routed design, window 144
==============================================

The sign-off command (``signoff`` 1.6d) on the seventh run's routed design (RTL of commit
32c83b5, flow of commit f8c375b up to the detailed route; ``runs/route_window144.rst``). Each
run is ``make signoff`` with the build folder of that run, which first runs the project's own
checks on the same final database. Times are those the command printed.

First run: the routed database as it is
---------------------------------------

``make -j3 signoff FINAL_FROM=route SIGNOFF_ARGS=--record``: the final database, netlist and
GDS taken from ``route.odb`` without the ECO, six sign-off jobs. The project's checks on it:

- ``scripts/check_floorplan.py``: pass (50.1% at the floorplan, 24 chains of 773 to 774 flops);
- ``scripts/check_targets.py``: pass, SLVT 0.4% of 82,986 logic instances, hold buffers 2.57%
  of cell area (3,343 cells); the utilization that it printed then counted the filler cells
  (95.3%); it now leaves them out, which gives 56.7% on the same report;
- ``scripts/scan_shift_sim.py`` on the routed netlist: pass, 24 of 24 chains intact, 18,782
  bits unloaded, 4 probes around the 2 lockup latches with 0 errors;
- ``scripts/reset_xcheck.py``: pass, 0 unknown of 132,886 samples on the RTL and on the
  elaborated copy.

The command's verdicts, as printed before the run ended:

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - check
     - verdict
     - figure or cause
   * - lock, size, structure, design, grid, coverage, lvs, equiv, bench, crossings, placement, rtl, gatesim, macros, corners, drc, mutants
     - pass
     - drc: 3 of 3 (the deck on 103 of the die's 513 windows); lvs: 7 of 7 (metal and vias traced to the cells' pins; the kit has no LVS deck); mutants: 2 of 2
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - power, ir
     - error
     - "the parasitics do not fit the layout (pin m_axis_tdata[162]:6 not found)"; see below
   * - parasitics
     - fail
     - 576 of 85,309 loaded nets without full parasitics at SS, TT and FF: every net from an output buffer to an ``m_axis_tdata`` or ``m_axis_tkeep`` port
   * - electrical
     - fail
     - 3 of 25 items: at SS 229 pins over the 0.32 ns slew limit in every mode, worst ``_102649_/Y`` at 3.9 ns with 308.1 fF on a 46.08 fF limit
   * - slack
     - fail
     - 68 of 84 items; below
   * - clocks, constrained, exceptions, sdc, routing, goals, faults, record, levels
     - not reported
     - the run was stopped (killed for memory) while the ECO routed beside it, during the timing audits; ``runs/signoff.csv`` was therefore not written

Slack items that failed, in ns:

.. list-table::
   :header-rows: 1

   * - item
     - worst slack
     - endpoints missing
     - worst path
   * - setup/func/SS
     - -0.048
     - 93
     - ``u_ingress.g_tree[0].any[56]/QN`` to ``u_parser.fields[97]/D``
   * - hold/func/FF
     - -0.002
     - 2
     - ``tenant_pipe[1][295]/QN`` to ``tenant_cmd_wdata[108]/SI``
   * - hold/shift/SS, TT, FF
     - -0.293, -0.225, -0.189
     - 61, 63, 82
     - ``req_addr[11]/QN`` to ``u_table_access.lat_word[9]/D``
   * - setup/capture/SS, TT, FF
     - -1.891, -1.130, -0.724
     - 1,315, 54, 36
     - ``u_mbist.selected/QN`` to ``wd_in[63]`` of a mapping macro
   * - hold/capture/TT, FF
     - -0.003, -0.008
     - 2, 3
     - ``u_mbist.selected/QN`` to ``parsed_pipe[0][5398]/SI``
   * - setup/bist/SS
     - -1.840
     - 343
     - ``bist[1]/QN`` to ``wd_in[63]`` of a mapping macro

Four more items failed that the printout did not list; the run ended before its
``report.json`` was written.

Causes, read from the reports:

- The slew and capacitance misses and most of the capture and BIST setup misses share one
  net: an INVx1 (``_102649_``) drives 54 write-data inputs, 18 on each of three macros (the
  upper tenant half and part 2 of both mapping ways), which synthesis gave one shared net
  (308 fF). Repair on the global routes had left it without a buffer tree. The ECO now runs ``repair_design`` first; on this database it found 221 slew
  misses and inserted 300 buffers in 217 nets.
- ``setup/func/SS`` -48 ps is the same figure as the flow's own extraction of the routed
  wires (``eco_func.rpt``: ``setup_wns_slow_before -47.6``): the detailed routes cost about
  49 ps against the repaired global routes (+0.9 ps).
- In ``capture`` the worst paths that do not cross the shared net start at ``rst_core_n``:
  in test mode the reset synchronizers are bypassed, so the port reaches the synchronous
  resets of the pipeline through the reset tree, within the one core period that the
  constraints give it (-0.341 ns to ``parsed_c11[512]/D``). Not repaired yet.
- ``hold/shift`` is the ``scan_en``-free hold that the flow measured on the global routes
  (-27.6 ps at FF there); the ECO's shift round repairs it.
- The parasitics, power and IR items: the flops of a registered output carry the port's name
  (``m_axis_tdata[162]``), and so did the net from the output buffer to the port. OpenSTA's
  SPEF reader then takes the net's node ``m_axis_tdata[162]:6`` for pin 6 of the flop of that
  name, and drops the node. The final stage now gives those 576 nets the suffix ``_port``; the
  netlist joins them to the ports by ``assign``.

Second run: the routed database with the port nets renamed
----------------------------------------------------------

``make -j3 signoff FINAL_FROM=route SIGNOFF_ARGS=--record`` again, with the final stage of
commit f528dd5 (576 port nets renamed ``_port``; routing unchanged). The project's checks gave
the same results as above, ``check_targets.py`` now with 56.7% utilization without fill.

The command's verdicts:

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - check
     - verdict
     - figure or cause
   * - lock, size, structure, design, bench, crossings, coverage, lvs, equiv, grid, rtl, placement, gatesim, macros, corners, drc, mutants, exceptions, constrained, sdc
     - pass
     - as in the first run; exceptions 3 of 3, constrained 33 of 33, sdc 40 of 40
   * - power
     - pass
     - 5 of 5; 92.5 mW at the workload (activity from a run without cell delays; the macros' power is what their Liberty states)
   * - ir
     - pass
     - 2 of 2; worst static drop VDD 14.4 mV (2.05%) and VSS 16.7 mV (2.38%) of 0.70 V, limit 2.4%, from the 36 VDD and 30 VSS bump feed points
   * - parasitics
     - pass
     - 3 of 3: every loaded net has parasitics at SS, TT and FF
   * - electrical
     - fail
     - as in the first run (the shared write-data net)
   * - slack
     - fail
     - 68 of 84 items, the same figures as in the first run to the picosecond
   * - clocks
     - fail
     - 40 of 44: clock slew at TT in every mode, 14 of 18,652 clock pins over 60 ps, worst 163.4 ps at ``tenant_cmd_wdata[227]/CLK``; not yet read further
   * - antenna
     - N/A
     - the kit has no antenna rules

Third run: the ECO's database, first round
------------------------------------------

``make -j3 signoff SIGNOFF_ARGS=--record`` with the final database, netlist and GDS taken from
``eco.odb``, the first ECO round of commit 8903c9e (``runs/eco_window144.rst``): port buffers,
two split clock leaves, slew, setup and hold repair, and a new detailed route of the whole die
with no marker. The test modes' SDC now give the resets an input delay without a reference pin
(``flow/sdc/test_resets.sdc``). About 75 minutes in all, 6 sign-off jobs.

The project's checks: ``check_floorplan.py`` pass; ``check_targets.py`` pass (SLVT 0.7% of
instances, hold buffers 2.77% of cell area with 3,618 cells, utilization without fill 56.9%);
``scan_shift_sim.py`` on the new netlist pass (24 of 24 chains, 18,782 bits, 4 latch probes,
0 errors); ``reset_xcheck.py`` pass (0 unknown of 132,886 samples).

The command's verdicts:

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - check
     - verdict
     - figure or cause
   * - lock, size, structure, design, bench, coverage, equiv, lvs, placement, crossings, rtl, gatesim, power, parasitics, corners, grid, ir, macros, drc, mutants, exceptions, constrained, sdc, routing, goals
     - pass
     - power 92.59 mW at the workload; ir VDD 2.05% and VSS 2.37% (limit 2.4%); drc 3 of 3 (the deck on 103 of 513 windows); routing and lvs with 0 opens and 0 shorts
   * - electrical
     - fail
     - 25 of 28: every slew, capacitance and port-buffer item passes in every mode and corner; the three failures are the pending rows of the earlier run that no longer match a miss
   * - slack
     - fail
     - 69 of 88; below
   * - clocks
     - open
     - 40 of 44: clock slew at TT 68.9 ps against 60 at one pin (``tenant_cmd_wdata[232]/CLK``), in every mode; it was 163.4 ps at 14 pins before the ECO
   * - antenna, rebuilt, frozen, levels, faults, record
     - N/A
     - the kit has no antenna rules; nothing rebuilt, frozen or hardened below; 17 figures written to ``runs/signoff.csv``

Verdict SIGNOFF FAIL: beside the misses below, the pending list that the run read still held
the rows of the second run. ``signoff/pending`` now lists this run's misses instead; no run has
read it yet.

Slack items that failed, in ns:

.. list-table::
   :header-rows: 1

   * - item
     - worst slack
     - endpoints missing
     - worst path
   * - setup/func/SS
     - -0.0087
     - 2
     - ``u_ingress.g_tree[0].any[14]/QN`` to ``u_parser.fields[93]/D``
   * - hold/func, capture, bist at SS, TT, FF
     - -0.0227, -0.0231, -0.0229
     - 1, 2, 3
     - ``tenant_cmd_wdata[86]/QN`` to ``tenant_cmd_wdata[118]/SI``
   * - hold/shift/SS, TT, FF
     - -0.0279, -0.0270, -0.0259
     - 11, 12, 13
     - ``scan_in[2]`` to ``u_table_access.u_counters.low[3][3]/SI``
   * - setup/capture/SS
     - -0.2066
     - 262
     - ``u_mbist.selected/QN`` to ``u_delay_line.u_bank1_hi.u_ram/wd_in[247]``
   * - setup/bist/SS
     - -0.1865
     - 204
     - ``bist[1]/QN`` to ``u_delay_line.u_bank1_hi.u_ram/wd_in[247]``

Against the second run: setup in func from -48 to -8.7 ps, hold in shift from -293 to
-27.9 ps, capture and BIST setup from -1,891 and -1,840 ps to -207 and -187 ps at SS (and
met at TT and FF), and the capture paths from ``rst_core_n`` met. The func setup and hold
figures equal the flow's own timing of the same database (``make eco-timing``: -8.7 and
-22.9 ps) to the tenth of a picosecond.

Causes, read from the reports:

- ``setup/capture/SS`` and ``setup/bist/SS``: the BIST write data fan out from ``bist[1]``
  and the BIST select to every macro's ``wd_in`` through chains of ``BUFx2`` (32 to 37 fF
  each at SS). Func holds the BIST select off, so no repair stage has timed these paths for
  setup; the slew repair of the ECO only bounded their slew.
- ``hold/shift``: the ECO's test view kept the func constraints' false hold paths at the scan
  ports, which shift mode times from their input and output delays; the port buffer added at
  ``scan_in[2]`` sits beside a short path.
- ``hold`` at ``tenant_cmd_wdata[118]/SI``: a register behind one of the split clock leaves,
  whose new buffer clocks it 55 ps after its chain neighbour; the ECO's hold repair timed the
  new leaf nets without parasitics.
- ``setup/func/SS``: the route of the whole die moved two parser endpoints by more than the
  ECO's 10 ps setup margin.
