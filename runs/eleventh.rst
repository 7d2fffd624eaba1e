Eleventh layout run: the function mends with the delay-line select as a register
=================================================================================

The eleventh run lays out the RTL of commit 560362c: the six function mends of release 1.0
and the registered delay-line BIST select that the tenth run called for (``tenth.rst``). It
was started by ``make signoff SIGNOFF_ARGS=--record THREADS=14 SIGNOFF_JOBS=14`` in a fresh
clone of 560362c with an empty build folder, to run from synthesis to the full sign-off run.
It is the run of record of the RTL of commit 560362c.

Stages
------

Worst slack in ps from the flow's own timing, at SS for setup and at FF for hold. Port skew is
the largest distance of a port register's clock arrival from their mean at SS.

.. list-table::
   :header-rows: 1

   * - stage
     - func setup
     - BIST and capture setup
     - func hold
     - port skew
   * - placement, repaired
     - 0.3
     - 0.3
     - -1.3 (ideal clocks)
     -
   * - clock tree, as built
     -
     -
     -
     - 34.5
   * - clock tree, repaired
     - -2.0
     - -2.0
     - 9.2
     - 28.9
   * - global routes, before repair
     - -297.8
     - -297.8
     - -5.3
     -
   * - global routes, repaired
     - 41.1
     - 41.1
     - 10.0
     -
   * - detailed route
     - 20.1
     - 20.1
     - 6.9
     -

Synthesis gave 10,440 um2 of cells. The floorplan's utilization was 50.3%, the global
placement held 24 chains of 793 to 794 flops (chain 0's lockup latches after flops 59 and
148), and the repaired placement 84,956 instances at 55.1%. The global routes had no
overflow. Before repair the bist and capture views now read the same as func, where the tenth
run's bist view read -2,095.1 ps, and after repair all three meet by 41.1 ps.

The detailed route ended with 0 markers after six optimization iterations (35,107 after the
initial route, then 4,622, 3,429, 65, 11, 6, 6 and 0) in 79 minutes, at a peak of 40.1 GB. It
cost 21.0 ps of setup against the repaired global routes (41.1 to 20.1) and 3.1 ps of hold
(10.0 to 6.9). The ECO stage found no residue:

::

    residue worst_slack 6.9 electrical 0 bare_ports 0
    residue none: the routed database is kept

The run went on to the GDS and the views, and was stopped while it wrote the views (the
Liberty of ``func`` at TT), at a landing. The build folder was kept. The same command was then
run again in the same build after a ``git pull`` to commit f243c4b, which changes only bench
cases, the model's case generator, documents and run records (no RTL, flow, constraint,
script of ``make signoff`` or sign-off configuration). Every stage through the GDS found its
inputs unchanged and was not run again; the views from the one that had been stopped onward,
the project's checks and the sign-off run ran then. This is the run of record.

Sign-off
--------

The sign-off run read an empty pending list and ended **SIGNOFF PASS** (28 checks passed;
frozen, antenna, rebuilt, levels, faults and record not applicable in a run without
``--release``). Excerpt in ``signoff_record.txt``, worst paths of each mode in
``paths_record.txt``, main figures in ``signoff.csv``, layout picture ``final.png``. The
release bars, ``signoff run signoff/siit_pipe.toml --release`` on the same build with its own
output folder, ended **SIGNOFF PASS** (29 checks; its ``record`` item compared the 19 recorded
figures with ``signoff.csv`` and passed); excerpt in ``signoff_release.txt``.

.. list-table::
   :header-rows: 1

   * - item
     - ninth run (release 1.0)
     - this run
   * - worst setup, every mode and corner
     - 7.8 ps
     - 20.1 ps (func, capture and bist at SS; ``u_addr_map.compare_address[20]`` to ``mapped[90]``)
   * - worst hold, every mode and corner
     - 2.9 ps at FF, 16.6 ps at SS
     - 6.9 ps at FF (``u_addr_map.entry[0][31]`` to ``entry[0][62]/SI``), 22.5 ps at SS
   * - worst shift setup at SS
     - 1,797 ps
     - 2,484 ps (``scan_en``)
   * - port-register skew, clk_core at SS (limit 50 ps)
     - 31.6 ps
     - 31.7 ps (``u_ingress.g_tree[0].any[13]``)
   * - worst slew at SS (limit 320 ps)
     - 290 ps
     - 308.5 ps (``beat_in[36]/D``)
   * - worst capacitance at SS (limit 23.04 fF)
     -
     - 20.27 fF
   * - clock-pin slew at TT (limit 60 ps)
     - 21.3 ps
     - 25.0 ps (``u_mbist.compare/CLK``)
   * - static IR drop at the workload, VDD and VSS (limit 2.4%)
     - 1.44% and 1.73%
     - 1.45% and 1.93%
   * - workload power
     - 94.2 mW
     - 95.6 mW (macros 34.3, clock tree 18.1, leakage 1.7)
   * - BIST done after BIST_RUN, final netlist, four initial states
     - 2,670 core cycles
     - 2,670 core cycles
   * - ECO
     - none
     - none
   * - cell area, logic instances
     - 13,515 um2, 85,574
     - 13,853 um2, 87,595

The project's checks on the same database: SLVT 1.1% of instances, hold buffers 3.12% of cell
area (4,231), utilization without fill 57.5%, scan shift simulation 24 of 24 chains intact
(19,263 bits, 4 latch probes), four-state reset simulation 0 unknown of 132,886 samples.
The sign-off bench and gate-level runs include ``config_traffic``, ``bist_traffic`` and
``limits``, each on the synthesized and the final netlist from four initial states.

Setup and hold at sign-off equal the flow's own figures on the routed database (20.1 and
6.9 ps). They rest on the macros' typical-only view with its 10% derate, so the macro paths
among them are estimates. The worst slew, 308.5 ps at the end of an input port's net into
its port register, is 3.6% under the limit, where the ninth run's worst had 9% to spare.
