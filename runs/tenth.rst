Tenth layout run: the function mends, stopped in the detailed route
===================================================================

The tenth run laid out the RTL of commit 69104d1, with the six function mends of release 1.0
(configuration carried with the frame, 17-bit expected length, BIST taking the delay line
only after forwarded frames, held mapping writes dropped at BIST, translated lengths above
65,535 dropped as mtu, the inner IPv4 option walk). It was started by
``make signoff SIGNOFF_ARGS=--record THREADS=13`` in a fresh clone with an empty build folder
and stopped in its detailed route, because the global routes could not meet setup in the
bist and capture views.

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
     - 0.8
     - 0.8
     - -0.9 (ideal clocks)
     -
   * - clock tree, as built
     -
     -
     -
     - 28.9
   * - clock tree, repaired
     - -1.4
     - -1.4
     - 10.0
     - 23.4
   * - global routes, before repair
     - -293.8
     - -2,095.1
     - -0.1
     -
   * - global routes, repaired
     - 28.4
     - **-67.4**
     - 10.0
     -

The global placement held 24 chains of 793 to 794 flops, and the repaired placement 85,368
instances (55.2% utilization); the floorplan's utilization was 50.3%. Synthesis gave
10,440 um2 of cells.

The miss
--------

The three worst paths in the bist view of the repaired global routes (``route_global.odb``,
placement parasitics, read in a session of its own) all run from the BIST write data to a
delay-line macro:

::

    Startpoint: bist[1] (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_delay_line.u_bank0_hi.u_ram
      441.2  441.2   clock network delay (propagated)
      109.3  600.8 v hold12377/Y (HB4xp67_ASAP7_75t_R)
       29.8  661.8 v wire3874/Y (BUFx6f_ASAP7_75t_SL)
       26.2  688.0 v _070146_/Y (OR2x2_ASAP7_75t_SL)
       71.9  798.8 ^ _070148_/Y (INVx8_ASAP7_75t_SL)
       29.2  828.1 v _070149_/Y (NAND2x1_ASAP7_75t_SL)
        3.1 1341.4 ^ u_delay_line.u_bank0_hi.u_ram/wd_in[8] (fakeram7_64x256)
      341.4 1341.4   clock network delay (propagated)
      -50.0 1274.0   library setup time
      -67.4   slack (VIOLATED)

The delay-line macros' BIST select was ``selected & ~waiting``. Func and bist hold
``u_mbist.selected`` by case analysis, but no mode held ``waiting``, and synthesis merged
the select into the root of the write data's fanout to about 1,000 mux inputs. In release
1.0 the write data met this path with the select constant in the bist view. A hold buffer
of 109 ps at the root, and a macro clock 100 ps ahead of the write data's flop, left no room
for the extra gates.

Commit 560362c makes the delay-line select a register, ``u_mbist.line_selected``, set with
the march as before, and func and bist hold it by case analysis as they hold
``u_mbist.selected``. The write data then see the structure of release 1.0. The eleventh run
lays that out.
