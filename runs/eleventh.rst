Eleventh layout run: the function mends with the delay-line select as a register
=================================================================================

The eleventh run lays out the RTL of commit 560362c: the six function mends of release 1.0
and the registered delay-line BIST select that the tenth run called for (``tenth.rst``). It
was started by ``make signoff SIGNOFF_ARGS=--record THREADS=14 SIGNOFF_JOBS=14`` in a fresh
clone of 560362c with an empty build folder, so that it runs from synthesis to the full
sign-off run with no stage restarted.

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

The run then went on to the GDS, the views and the sign-off run, and was stopped there, with
the landing of this record, before they ended. Sign-off of this layout is open.
