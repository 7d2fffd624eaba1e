Integration notes
=================

These notes are for the chip team that places 32 Cobblestone-SIIT pipes, one per 400G port
group. The function and the registers are in the specification and the interface document.
The layout figures come from the run of record, the eleventh layout run, built by ``make
signoff`` from a clean checkout at commit 560362c (the current RTL) on the fixed outline of
272.16 x 181.44 um (the specification, section Floorplan); its views and sign-off run were
finished in the same build at commit f243c4b, which changes no RTL, flow or constraint. The
sign-off run ended SIGNOFF PASS.

Clocks
------

The pipe needs three clocks: ``clk_core`` at 1.0 GHz, ``clk_ctrl`` at 250 MHz and ``tck`` at up to
50 MHz, all asynchronous to each other in functional mode. In shift mode ``clk_core`` and
``clk_ctrl`` must come from the same 100 MHz source with the same phase, because scan chain 0
passes from one to the other through lockup latches.

Resets
------

``rst_core_n`` and ``rst_ctrl_n`` are asserted asynchronously and released in step with
their own clocks through a synchronizer, and ``trst_n`` resets the TAP directly, without
``tck``. A reset must last at least its minimum length, with the clocks in the table running.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 64

   * - reset
     - minimum length
     - clocks
     - a reset of this domain alone
   * - ``rst_core_n``
     - 16 ns
     - ``clk_core``, ``clk_ctrl``
     - Frames in flight are lost, and a frame that is leaving on ``m_axis`` ends without TLAST, so the receiver must discard it. Frames that arrive during the reset are ignored and not counted. Every register returns to its reset value, the counters clear and a held mapping write is lost. A register access in progress is kept by the register port and sent again once the core is out of reset, so it is done and acknowledged once. The init sweep then clears the tables for 256 core cycles (``STATUS[0]``), during which frames are dropped as init and table commands wait. Software must write the registers and tables again before traffic resumes.
   * - ``rst_ctrl_n``
     - 16 ns
     - ``clk_core``, ``clk_ctrl``
     - Only the register port is cleared. An access that the core has taken completes (a table write lands) but is not acknowledged, and the master starts again after the reset. Tables, counters and registers keep their contents.
   * - ``trst_n``
     - 20 ns
     - none for the TAP, ``clk_core`` for the BIST abort and the sweep that follows
     - The TAP goes to Test-Logic-Reset with IDCODE as its instruction, and test mode and BIST run are cleared. A BIST run is aborted, the macros are released and the init sweep clears the tables.

At power-up, ``rst_core_n`` and ``rst_ctrl_n`` must be asserted together, because the
register port's holding registers have no reset, and ``trst_n`` must be asserted as well.
Software writes the local addresses and the tables before traffic starts, and again after
each BIST run, since the sweep that follows it clears the tables. ``ctrl_ack`` stays
low while either side of the register port is in reset. An access that the core finished
just before ``rst_core_n`` asserted can still be acknowledged up to three ``clk_ctrl`` cycles
after the assertion. It is not repeated, and the reset clears its effect. A frame in progress
when ``rst_core_n`` ends has its remaining beats taken as a new frame, which is dropped during
the sweep. ``trst_n`` is released with ``tms`` high, so that the TAP stays in
Test-Logic-Reset for the first ``tck`` edges.

In test mode the reset synchronizers are bypassed and the reset pins act directly on the
registers.

Neighbours
----------

Ingress pins run along the west edge from byte lane 0 at the south end to lane 63 at the
north end, each lane's eight data bits followed by its TKEEP bit, with TVALID and TLAST south
of lane 0. Egress pins use the same order along the east edge, from the south end to just
below the delay-line block in the north-east corner. This is the neighbours' bit order. The
upstream must keep frame starts
at least two cycles apart and the beats of a frame consecutive. The interface document states
what happens when it does not.

The egress scheduler can rely on the fixed latency: the first beat of every translated frame
leaves exactly 20 ``clk_core`` cycles after it entered. A dropped frame leaves no beat.

Timing
------

The port budgets below hold in every corner. Each input and output delay counts from the clock
arrival at the block's register nearest the mean arrival of its clock, not from the clock
pin, and the port registers of ``clk_core`` lie within 31.7 ps of that mean at SS (run of
record). The reset bounds
count from the clock edge at the pin. Every input is driven by a ``BUFx2_ASAP7_75t_R``, every output drives 5 fF, and
the egress outputs drive 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - pins
     - clock
     - ``func``, ``capture``, ``bist``
     - ``shift``
   * - ``s_axis_*`` in
     - ``clk_core``
     - 400 ps at most, 0 at least, of 1.0 ns
     - the same, of 10 ns
   * - ``m_axis_*`` out
     - ``clk_core``
     - 500 ps at most, 0 at least
     - the same
   * - ``ctrl_req``, ``ctrl_we``, ``ctrl_addr``, ``ctrl_wdata`` in, ``ctrl_ack``, ``ctrl_rdata`` out
     - ``clk_ctrl``
     - 1.8 ns at most, 0 at least, of 4.0 ns
     - the same, of 10 ns
   * - ``tms``, ``tdi`` in, ``tdo``, ``tdo_en`` out
     - ``tck``
     - 4.0 ns at most, 0 at least, of 20 ns
     - the same
   * - ``scan_en`` in
     - ``clk_core``
     - held low
     - 4.0 ns at most, 0 at least, both edges
   * - ``scan_in`` in, ``scan_out`` out
     - ``clk_core``
     - 10 ns bound, no hold check
     - 4.0 ns at most, 0 at least
   * - ``rst_core_n``, ``rst_ctrl_n``, ``trst_n`` in
     - their own
     - asynchronous, bounded by one period of their clock (1.0, 4.0 and 20 ns), no hold check
     - bounded by 10, 10 and 20 ns

The Liberty views model ``func`` at the block's pins. Use ``siit_pipe_slow.lib`` (SS, 0.63 V,
100 C) for setup and hold at SS, ``siit_pipe_fast.lib`` for hold and setup at FF, and
``siit_pipe_typical.lib`` at TT. Each view was written with only its own corner's cell and
macro libraries, so its arcs belong to that corner. ``capture`` and ``bist`` have the port
budgets of ``func``, so the ``func`` views serve them at every pin except the resets, which
act directly on the registers in ``capture``. The models have no input
driver, so the chip's own drivers add to every arc. They time the test pins only as ``func``
does: ``tms``, ``tdi``, ``tdo`` and ``tdo_en`` against ``tck``, ``scan_en`` held low, and the
scan ports within the 10 ns bound without a hold check. For scan shift, use
``siit_pipe_shift_slow.lib``, ``siit_pipe_shift_typical.lib`` and ``siit_pipe_shift_fast.lib``
in the same way, which time every pin as the ``shift`` constraints do.

The kit gives the SRAM macros a typical Liberty view only. The block's timing uses it at every
corner with a 10% early and late derate, against 5% on cells and nets. Every figure that rests
on the macros, their timing at every corner and their power with the static drop that follows
from it, is therefore an estimate.

Power
-----

Power enters from bumps on a 50 um grid over the block, VDD and VSS alternating, and spreads
through M9 and M8, which carry nothing else. Signals stop at M7.

The workload is back-to-back minimum-size frames that all translate, with the activity of the
bench run ``workload``. At the workload the block draws 95.6 mW at 1.0 GHz (run of record),
of which the 12 macros take 34.3 mW, the clock tree 18.1 mW and leakage 1.7 mW. The macros'
share comes from their typical view, so the total is an estimate. The static-drop limit
counts 1.25 times the workload, 119.5 mW.

The block's locked limit is a static drop of 3% per rail at 1.25 times the workload power.
Static drop is linear in the load current, so that is 2.4% at the workload. The drop is
measured from the bump feed points on M9 down to the cell pins, against the 0.70 V supply.
In the run of record it was 1.45% (10.2 mV) on VDD and 1.93% (13.5 mV) on VSS at the workload,
which is 1.81% and 2.42% at 1.25 times. The drops of the levels add, so the 3% per rail is
shared between them. At its locked limit the block could take all of it. As built, it leaves
1.19% on VDD and 0.58% on VSS of the 3% for the chip's grid, bumps and package.

The supply pins are the M9 straps, 2 um wide and run north to south, in VDD and VSS pairs
that repeat every 8 um (VSS centred at x = 4.16 + 8k um, VDD 3 um east of it), and the M8
straps beneath them, 2 um wide and run east to west in pairs every 10.8 um. The abstract has
no obstruction on M8 or M9. The M9 pitch is half a 16 um
pad, so any pad covers two straps of its rail wherever the chip's lattice falls.

For the block's own drop analysis, the lattice is centred on the die and each bump is a set
of feed points on the two M9 straps of its rail under its 16 um pad, at the pad's centre and
6 um either side along the strap. The analysis takes the fewest bumps that the block can get
wherever the chip's lattice falls, 5 by 3, with VDD on the corner sites, so eight on VDD and
seven on VSS (``signoff/bumps.toml``, made by ``make bumps`` from the grid of the
fixed outline). The bump centres are:

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 36.08
     - x 86.08
     - x 136.08
     - x 186.08
     - x 236.08
   * - 140.72
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 90.72
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 40.72
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

Views
-----

``make views`` writes the hand-off views from the final database into ``views/`` in the
build folder. For the run of record they were written by its own ``make signoff`` (flow
of commit 560362c).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``siit_pipe.gds``
     - the layout
   * - ``siit_pipe.lef``
     - abstract: die outline, signal pins, VDD and VSS pins on M8 and M9, obstructions on M1 to M7 over the die
   * - ``siit_pipe_slow.lib``, ``siit_pipe_typical.lib``, ``siit_pipe_fast.lib``
     - timing model of ``func`` at SS, TT and FF
   * - ``siit_pipe_shift_slow.lib``, ``siit_pipe_shift_typical.lib``, ``siit_pipe_shift_fast.lib``
     - timing model of ``shift`` at SS, TT and FF
   * - ``siit_pipe_slow.spef``, ``siit_pipe_typical.spef``, ``siit_pipe_fast.spef``
     - parasitics of the routed block
   * - ``siit_pipe.v``
     - final netlist without fill and tap cells
   * - ``siit_pipe_pg.v``
     - final netlist with supply pins, fill and tap cells, for the layout trace
   * - ``siit_pipe_func.sdc``, ``siit_pipe_shift.sdc``, ``siit_pipe_capture.sdc``, ``siit_pipe_bist.sdc``
     - constraints of each mode, as read on the routed parasitics
   * - ``siit_pipe_pins.txt``
     - pin order: name, direction, edge, position, layer and bit of every signal pin

The kit has one set of extraction rules, so the three SPEF files are equal.

Scan and BIST
-------------

The test pins are on the south edge, east of the register port and the clock and reset
pins: ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``scan_en``, then a
``scan_in`` and ``scan_out`` pair for each chain. The ``scan_in`` pins are on M5 and the
``scan_out`` pins on M7.

Scan chains
~~~~~~~~~~~

Every flop of ``clk_core`` and ``clk_ctrl`` is a scan flop on one of 24 chains. Only the TAP
and the two stages of each reset synchronizer are left out. The chains are stitched in
placement order, band by band from the south edge, so chain 0 is the southernmost. Chain ``k``
runs from ``scan_in[k]`` to ``scan_out[k]``. The table gives the chains of the current RTL,
from the global placement of the eleventh layout run, which fixes them, with their lockup
latches and the pin positions in um along the south edge (``scripts/chain_table.py`` writes it
from the layout facts and the chain order). Every chain but chain 0 is all
``clk_core``.

=====  =========  ==========  =====  =======
chain  scan_in x  scan_out x  flops  latches
=====  =========  ==========  =====  =======
0      215.63     216.14      793    2
1      216.64     217.17      793    0
2      217.64     218.13      794    0
3      218.65     219.15      793    0
4      219.66     220.11      793    0
5      220.62     221.14      794    0
6      221.63     222.16      793    0
7      222.64     223.12      794    0
8      223.64     224.14      793    0
9      224.65     225.17      793    0
10     225.66     226.13      794    0
11     226.62     227.15      793    0
12     227.63     228.11      793    0
13     228.64     229.14      794    0
14     229.64     230.16      793    0
15     230.65     231.12      794    0
16     231.66     232.14      793    0
17     232.62     233.17      793    0
18     233.63     234.13      794    0
19     234.64     235.15      793    0
20     235.64     236.11      793    0
21     236.65     237.14      794    0
22     237.66     238.16      793    0
23     238.62     239.12      794    0
=====  =========  ==========  =====  =======

Chain 0 passes into ``clk_ctrl`` and back. Its lockup latches (``DLLx1``, each on the clock
that launches into it) sit between flops 59 and 60, where it enters ``clk_ctrl``
(``scan_lockup_0_0``), and between flops 148 and 149, where it returns to ``clk_core``
(``scan_lockup_0_1``). Flops are counted from ``scan_in``, and flops 60 to 148 are the 89 flops
of ``clk_ctrl``. The full order of every chain comes out of the flow with the layout
(``scan_chains.txt`` in the build folder).

Shift
~~~~~

Scan runs with SCAN_MODE as the TAP instruction, which holds test mode. In test mode
``rst_core_n`` and ``rst_ctrl_n`` act directly on the registers, so the patterns control them
like any other input. They must be steady at every clock pulse and are held high through
shift. ``trst_n`` must stay high throughout, because it ends test mode.

``clk_core`` and ``clk_ctrl`` run at 100 MHz from one source, in phase, and ``scan_en`` is
high. Each rising edge moves every chain by one flop. The tester changes ``scan_in`` and
``scan_en`` between 0 and 4.0 ns after a rising edge, and ``scan_out`` is valid from 6.0 ns
after a rising edge until the next one. A load takes 794 shift cycles (7.94 us), as many as
the longest chain has flops, and the chains of 793 flops take one padding bit ahead of their
data. The unload of one pattern overlaps the load of the next. The lockup latches add no
shift cycle. Each scan flop has only an inverted output, so a bit is inverted at every flop
it passes, and the pattern generator must take each chain's polarity from the netlist.

Launch-on-capture
~~~~~~~~~~~~~~~~~

At-speed test is launch-on-capture only, the broadside method of the at-speed test reference
(section 3.2, Broadside (Launch on Capture)). Launch-off-shift is not
supported. After the last shift edge, ``scan_en`` falls within its 4.0 ns, and one full shift
period of 10 ns passes without a clock pulse, so that the ``scan_en`` net, with more than
10,000 loads, settles (the dead cycle of the same reference, section IV, LOC / LOS limitations and strengths). Two ``clk_core``
pulses 1.0 ns apart then launch and capture. ``scan_en`` rises after the capture pulse, and
the next shift edge comes at least one shift period after that pulse.

The block's capture timing is its functional timing with test mode on. It times ``clk_ctrl``
at its functional 4.0 ns and bounds each crossing between ``clk_ctrl`` and ``clk_core`` by one
core period without a hold check, as in ``func``, so patterns must not rely on a capture across
the two clocks. Patterns that launch and capture in ``clk_ctrl`` must space those two
pulses at least 4.0 ns apart, the period at which capture mode times them.

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary-scan register.
Instructions and data are shifted least significant bit first, Capture-IR loads 0101, and
``tdo`` changes on the falling edge of ``tck``.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - effect
   * - IDCODE
     - 0001, after reset
     - 32 bits, 0x15117001
     -
   * - SCAN_MODE
     - 0010
     - 1-bit bypass
     - holds test mode
   * - BIST_RUN
     - 0011
     - BIST status, 14 bits
     - holds BIST run. A run starts when the instruction is updated from another one and is aborted when the TAP leaves it (another instruction, Test-Logic-Reset or ``trst_n``). Loading BIST_RUN again while it is the instruction starts no new run.
   * - BIST_STATUS
     - 0100
     - BIST status, 14 bits
     -
   * - BYPASS
     - 1111 and every other code
     - 1-bit bypass
     -

Each operation below starts and ends in Run-Test/Idle. A new instruction takes effect on the
falling ``tck`` edge in Update-IR, the ninth cycle of its load. From Test-Logic-Reset, one
cycle with ``tms`` low reaches Run-Test/Idle.

.. list-table::
   :header-rows: 1

   * - operation
     - ``tms``, one value a cycle
     - ``tck`` cycles
   * - load an instruction
     - 1 1 0 0, then 0 0 0 1 with the four code bits on ``tdi``, then 1 0
     - 10
   * - read IDCODE
     - 1 0 0, then 31 zeros and a one with the 32 bits on ``tdo``, then 1 0
     - 37
   * - read the BIST status
     - 1 0 0, then 13 zeros and a one with the 14 bits on ``tdo``, then 1 0
     - 19
   * - BIST run to its result
     - load BIST_RUN, at least 127 cycles in Run-Test/Idle, read the BIST status
     - 156 at least

Memory BIST
~~~~~~~~~~~

BIST runs with the functional clocks, ``clk_core`` at 1.0 GHz, ``rst_core_n`` high and
``scan_en`` low. Loading BIST_RUN starts March C- on all 12 macros at once, on a loaded pipe
once the frames that started before it have left the delay line. On an idle pipe the run takes
2,567 core cycles from the update of BIST_RUN to done (the specification, section Test), and with ``tck`` at 20 ns the
status register first captures done at the 131st rising ``tck`` edge after the update, which
the operation above reaches. If done still reads low, the status is read again. In the bench
run ``bist`` on the run of record's final netlist (its sign-off run, four runs from different
initial states), every macro passed and done was read 2,670 core cycles after the update, against the limit of 50,000. In
``bist_fail`` on the same netlist, a fault in ``u_delay_line/u_bank1_hi`` set its fail bit
alone.

The status holds done in bit 0, pass in bit 1 and one sticky fail bit per macro in bits 13:2:
the delay line's ``u_bank0_lo``, ``u_bank0_hi``, ``u_bank1_lo`` and ``u_bank1_hi`` (bits 2 to
5), the tenant macros (bits 6 and 7), and mapping way 0 parts 0 to 2 and way 1 parts 0 to 2
(bits 8 to 13). While BIST_RUN is the instruction the macros stay with BIST, frames are
dropped as init, and a mapping write that was still held when the run started is lost. Loading another instruction, BIST_STATUS for example, releases them, and the
init sweep clears the tables for 256 core cycles. BIST_STATUS then reads the same result.
A core reset during a run stops it, and if BIST_RUN is still the instruction when the reset
ends, a fresh run starts. After a core reset the status reads zero until a run finds a fault or
ends. After a run that the TAP aborted, done and pass read 0 and the fail bits hold what the run
found before it stopped.
