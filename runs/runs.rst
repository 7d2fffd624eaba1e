Runs
====

One row per run that decided something. Setup and hold are worst slack in ``func`` (setup at
SS, hold at FF with ideal clocks), in ps. Overflow is the global placer's final overflow.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - window 160
     - detailed placement
     - -152.1
     - -350.4
     - -9.2
     - 0.099
     - not routed
     - 12,453
     - ``place_window160.rst``
   * - window 144, merged BIST compare
     - detailed placement
     - -267.2
     - -1,536.6
     - -9.2
     - not kept
     - not routed
     - not kept
     - ``place_window144.rst``
   * - window 144
     - detailed placement
     - 0.4
     - 0.0
     - -9.2
     - 0.099
     - not routed
     - 12,014
     - ``place_window144.rst``
   * - window 144, merged compare, clock tree
     - global route
     - -216.0
     - -8,473
     - -27.7
     - 0 (global route)
     - not routed
     - not kept
     - ``cts_first.rst``
   * - window 144, clock tree
     - clock tree and hold repair
     - 2.7
     - 0.0
     - 9.3
     - not routed
     - not routed
     - 13,141
     - ``cts_window144.rst``
   * - window 144, global route, no repair
     - detailed route, stopped
     - -282.6
     - -4,606.3
     - -6.8
     - 0 (global route)
     - not routed
     - not kept
     - ``route_window144.rst``
   * - window 144, repair on the global routes
     - detailed route
     - -1.1
     - -1.9
     - 5.5
     - 0 (global route)
     - see the record
     - not kept
     - ``route_window144.rst``
   * - window 144, leaf nets on the default rule, harder adjustments
     - global route, stopped
     - -657.0
     - -61,288.7
     - -233.7
     - 0 (global route)
     - not routed
     - not kept
     - ``route_window144.rst``
   * - window 144, leaf nets on the default rule, repair on the global routes
     - detailed route, stopped in its fourth iteration
     - 1.1
     - 0.0
     - 5.1
     - 0 (global route)
     - 10,848 router markers after three iterations
     - not kept
     - ``route_window144.rst``
   * - window 144, clock rule at double spacing only, routability-driven placement, repair on the global routes
     - detailed route finished; database lost when fill stopped (DPL-0050)
     - 0.1 (global route)
     - 0.0 (global route)
     - 5.1 (global route)
     - 0 (global route)
     - 4 router markers (M4 spacing at stacked macros) after 64 iterations
     - not kept
     - ``route_window144.rst``
   * - window 144, sixth run: stacked macros two rows apart, fillers of every Vt
     - detailed route, stopped by DRT-0255 at off-track macro pins
     - 0.1 (global route)
     - 0.0 (global route)
     - 5.1 (global route)
     - 0 (global route)
     - not routed
     - not kept
     - ``route_window144.rst``
   * - window 144, seventh run: stacked macros 0.576 um apart
     - routed, GDS and full sign-off run; ECO stopped by DRT-1231
     - -47.6 (sign-off, routed)
     - -1,263 (sign-off, routed)
     - -2.0 (sign-off, routed)
     - 0 (global route)
     - 0 router markers; sign-off ``drc`` pass
     - 13,274 (routed)
     - ``route_window144.rst``, ``signoff_window144.rst``
   * - window 144, seventh run, first ECO round (whole die routed again)
     - ECO routed, GDS and full sign-off run
     - -8.7 (sign-off)
     - -11.8 (sign-off)
     - -22.9 (sign-off)
     - 0 (global route)
     - 0 router markers; sign-off ``drc`` pass
     - 13,335
     - ``eco_window144.rst``, ``signoff_window144.rst``
   * - eighth run: fixed outline 272.16 x 181.44 um, every mode repaired in the layout stages
     - routed, ECO routed again, GDS and full sign-off run (SIGNOFF FAIL on one slew pin and one port register's skew)
     - 18.5 (sign-off)
     - 0.0 (sign-off)
     - 4.8 (sign-off)
     - 0 (global route)
     - 0 router markers; sign-off ``drc`` pass
     - 13,451
     - ``outline272.rst``, ``signoff_outline272.txt``
   * - ninth run, release 1.0's run of record: port registers balanced at the tree, slew margin at the global routes
     - routed once (the ECO kept the routed database), GDS, views and full sign-off run: SIGNOFF PASS
     - 7.8 (sign-off)
     - 0.0 (sign-off)
     - 2.9 (sign-off)
     - 0 (global route)
     - 0 router markers; sign-off ``drc`` pass
     - 13,515
     - ``ninth.rst``, ``signoff_ninth.txt``, ``paths_ninth.txt``
   * - tenth run: the six function mends (RTL of 69104d1)
     - global routes repaired, stopped in the detailed route (bist and capture setup -67.4)
     - 28.4 (global route)
     - 0.0 (global route)
     - 10.0 (global route)
     - 0 (global route)
     - not routed
     - not read
     - ``tenth.rst``
   * - eleventh run, the run of record: the function mends with the delay-line select as a register (RTL of 560362c)
     - routed once (the ECO kept the routed database), GDS, views and full sign-off run: SIGNOFF PASS
     - 20.1 (sign-off)
     - 0.0 (sign-off)
     - 6.9 (sign-off)
     - 0 (global route)
     - 0 router markers; sign-off ``drc`` pass
     - 13,853
     - ``eleventh.rst``, ``signoff_record.txt``, ``paths_record.txt``
