Ninth layout run: the run of record
===================================

The eighth run's sign-off failed on two items only: slew at one pin (``wire2898/A``, 322.5 ps
against 320 at SS) and the clock arrival of one port register
(``u_ingress.g_tree[0].any[11]``, 57.1 ps after the port registers' mean at SS against 50).
Both have their cause in a stage before the ECO, and both are fixed there.

Port registers
--------------

The tree builder balances every sink of ``clk_core`` as one. At the west edge, far from the
H-tree's branch points, it hung the leaf buffer of ``any[11]`` on a level-8 buffer 50 um to the
north, so the leaf took its clock over 77 um of wire. That leaf stage took 86 ps at SS where
its neighbours take 30 to 40, on the placed estimate as after routing (55 ps off the mean after
the tree, 55 on the routed database, 57 in sign-off). Eight more registers at the west edge
were 43 to 46 ps off.

After the tree, ``flow/cts.tcl`` now finds the registers on port paths (the AXI-stream ports'
registers, 1,156 of them, the same count as sign-off's) and their mean arrival. Each leaf
buffer that clocks one of them more than 25 ps from the mean is tried on up to six tree
buffers within 80 um under the same clock source, ranked by their own arrival plus an
estimate of the wire's (0.008 ps/um2), and keeps the first that brings its port registers
within 12.5 ps, or the best one tried. A larger leaf buffer is tried only where that leaves
them beyond 25 ps. A second pass takes leaves that the first pass's moves pushed out. On the
eighth run's tree, one pass moved 13 leaves and took the worst from 54.8 to 28.8 ps.

Slew
----

Thirty-two pins left under 90% of the slew limit on the global routes (the repair's 10%
margin) came out of the first detailed route over it, by up to 49 ps (``beat_in[136]/D``,
369 ps, at the end of 87 um of wire from an ``INVx1``). They alone called for the ECO and its
second route of the whole die (95 minutes), and one of them (``wire2898/A``) was still
2.5 ps over after it. The global-route stage now repairs slew with a 25% margin (capacitance
20%), and again after setup and hold repair, which had added nets and resized drivers after
the last slew pass. The ECO keeps the same margins.

The run
-------

``make signoff SIGNOFF_ARGS=--record THREADS=12 SIGNOFF_JOBS=12`` in a fresh clone of commit
a31c635 with an empty build folder, from synthesis to the sign-off run, with no stage
restarted. The detailed route took 94 minutes (six iterations, 0 markers, 38.5 GB at its
peak). The ECO stage found no residue (no setup, hold, slew or capacitance miss and no bare
port on the routed database) and kept the routed database, so the die was routed once.

Stages
------

Worst slack in ps from the flow's own timing, at SS for setup and at FF for hold; the test
view times every hold check of shift, capture and bist at once. Port skew is the largest
distance of a port register's clock arrival from their mean at SS.

.. list-table::
   :header-rows: 1

   * - stage
     - func setup
     - BIST and capture setup
     - func hold
     - test-view hold
     - port skew
   * - placement, repaired
     - 1.0
     - 1.0
     - -0.5 (ideal clocks)
     - -0.5 (ideal clocks)
     -
   * - clock tree, as built
     -
     -
     -
     -
     - 41.8
   * - clock tree, repaired
     - 0.0
     - 0.0
     - 9.8
     - 9.8
     - 33.5
   * - global routes, before repair
     - -346.0
     - -346.0
     - -16.5
     - -16.5
     -
   * - global routes, repaired
     - 27.9
     - 27.9
     - 9.8
     - 9.8
     -
   * - detailed route
     - 7.8
     - 7.8
     - 2.9
     - 2.9
     -

Ten leaf buffers were moved in the first balancing pass, each to 2 to 17 ps from the mean,
and no second pass was needed. The macro clocks' taps, clock-net repair and legalisation that
follow the balance in the same stage moved the worst port register back out to 33.5 ps; the
balance does not run again after them.

Before repair on the global routes, setup read -346.0 ps against the eighth run's -166.2 on
the same placement; the repair took both to their margin, and that difference was not read
further. The detailed route cost 20.1 ps of setup against the repaired global routes (27.9 to 7.8),
within the 40 ps margin, and 6.9 ps of hold, against a 10 ps margin.

Sign-off
--------

The sign-off run read an empty pending list and ended **SIGNOFF PASS** (27 checks passed;
lock, frozen, antenna, rebuilt, levels, faults and record not applicable in a run without
``--release``). Excerpt in ``signoff_ninth.txt``, worst paths of each mode in
``paths_ninth.txt``, main figures in ``signoff_ninth.csv`` (the ``signoff.csv`` that this run wrote).

.. list-table::
   :header-rows: 1

   * - item
     - eighth run
     - this run
   * - worst setup, every mode and corner
     - 18.5 ps
     - 7.8 ps (func, capture and bist at SS)
   * - worst hold, every mode and corner
     - 4.8 ps
     - 2.9 ps (at FF)
   * - port-register skew, clk_core at SS (limit 50 ps)
     - **57.1 ps**
     - 31.6 ps (``u_ingress.g_tree[0].any[15]``)
   * - worst slew at SS (limit 320 ps)
     - **322.5 ps**
     - 290 ps (``beat_in[0]/D``)
   * - clock-pin slew at TT (limit 60 ps)
     - 26.3 ps
     - 21.3 ps
   * - static IR drop at the workload, VDD and VSS (limit 2.4%)
     - 1.43% and 1.74%
     - 1.44% and 1.73%
   * - workload power
     - 94.1 mW
     - 94.2 mW
   * - ECO
     - 329 cells, whole die routed again (95 min)
     - none
   * - cell area, placed instances
     - 13,451 um2, 84,684
     - 13,515 um2, 85,574

The project's checks on the same database: SLVT 0.9% of instances, hold buffers 3.04% of cell
area (4,026), utilization without fill 56.8%, scan shift simulation 24 of 24 chains intact
(18,782 bits, 4 latch probes), four-state reset simulation 0 unknown of 132,886 samples.

Setup and hold margins at sign-off are small (7.8 and 2.9 ps), and the flow's own figures on
the routed database were the same (7.8 and 2.9 ps). They rest on the macros' typical-only view
with its 10% derate, so the macro paths among them are estimates.
