# Cobblestone-SIIT

Cobblestone-SIIT is the overlay SIIT gateway pipe of a data-center border switch. It takes
VXLAN frames on a 512-bit AXI4-Stream, swaps the inner header between IPv4 and IPv6 with a
per-tenant explicit address mapping (RFC 7757, RFC 7915), writes a new outer header toward the
destination VTEP, and sends every frame out exactly 20 cycles after it came in. The block is
hardened flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with 12 SRAM macros, full scan, memory
BIST and a TAP.

![placed layout](runs/place.png)

The design is **not signed off**. It is placed, clock-tree built and routed in detail with no
router marker on its designed floorplan (the seventh run), and its GDS passes the kit's DRC
deck and the layout-to-database trace. The full sign-off run on the routed design in all four
modes at SS, TT and FF (without the ECO) passes every check but `electrical` and `slack`, and
the misses are listed in `signoff/pending` with their figures: setup in `func` misses by 48 ps
after detailed routing, one shared macro write-data net breaks the slew limit and with it most
of the capture and BIST setup paths, and hold in `shift` misses by up to 293 ps. The ECO that
repairs these did not finish this session (see below). The specification is `doc/spec.rst`,
the ports and registers are in `doc/interface.rst`, the chip team's notes are in
`doc/integration.rst`, and the review table is `doc/design_review.rst`.

![routed layout, metal 2 to 7](runs/final.png)

**RTL freeze.** The RTL is frozen at commit 32c83b5. After it, an RTL change needs a reason
from a report, a review row or a failing test.

## Targets and results

Figures come from the RTL of commit 32c83b5 and the seventh routing run (flow of commit
f8c375b up to the detailed route; final stage and checks of commit f528dd5), recorded in
`runs/route_window144.rst` and `runs/signoff_window144.rst`, unless the last column names an
earlier run. Sign-off figures are from its second full run on the routed database without the
ECO (`make signoff FINAL_FROM=route`), whose main figures are in `runs/signoff.csv`.

| target | limit | measured | run |
|---|---|---|---|
| throughput | one 64-byte beat a cycle, 100% | 100% | bench `workload` |
| latency, first beat in to first beat out | at most 24 cycles | 20 on every frame, spread 0 | bench, every run |
| memory BIST through the TAP | pass on all 12 macros within 50,000 cycles | pass, 2,567 cycles from BIST_RUN to done (the sign-off figure `bench_bist_cycles` reads 2,670) | bench `bist`, `bist_fail` |
| header window | 144 to 192 bytes | 144 bytes | `runs/place_window160.rst` |
| placed instances | about 50,000 (estimate) | 82,986 logic instances routed, 12 macros, 6,221 taps; no accepted window comes near 50,000 | `scripts/check_targets.py` |
| starting utilization | 50% | 50.1% at the floorplan, 56.7% routed without fill | `scripts/check_floorplan.py`, `scripts/check_targets.py` |
| scan chains | 24, lengths within 2% | 24 of 773 to 774 flops (0.13%), two lockup latches where chain 0 passes into and out of clk_ctrl | `scripts/check_floorplan.py` |
| scan shift simulation | no bit lost in any chain | 24 of 24 chains intact on the routed netlist, 18,782 bits, 4 latch probes | `scripts/scan_shift_sim.py` |
| SLVT share | at most 35% of instances | 0.4% | `scripts/check_targets.py` |
| hold buffers | under 8% of cell area | 2.57%, 3,343 cells | `scripts/check_targets.py` |
| detailed route | no marker | 0 markers after 8 iterations, 66 min; 1.105 m of wire | `runs/route_window144.rst` |
| DRC and layout trace of the GDS | pass | pass (the deck on 103 of 513 windows; metal and vias traced to the cells' pins) | sign-off `drc`, `lvs` |
| setup at SS, func | met | **-47.6 ps**, 93 endpoints (+0.9 ps on the repaired global routes) | sign-off `slack` |
| hold at FF, func | met | **-2.0 ps**, 2 endpoints | sign-off `slack` |
| hold in shift | met | **-292.7 ps** at SS, -188.7 ps at FF | sign-off `slack` |
| setup in capture and bist at SS | met | **-1,891 ps** and **-1,840 ps**, through one unbuffered macro write-data net | sign-off `slack`, `electrical` |
| slew and capacitance | Liberty and SDC limits | **229 pins** over the slew limit at SS, one driver at 308 fF | sign-off `electrical` |
| equivalence, RTL match, gate-level bench, crossings, structure | pass | pass on the routed netlist | sign-off |
| RTL coverage | 90% of lines and branches | pass | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | `signoff --only mutants` |
| four-state reset simulation | no control output unknown after reset | 0 unknown of 132,886 samples | `scripts/reset_xcheck.py` |
| static IR drop | 3% per rail at 1.25x workload power (2.4% at the workload) | VDD 2.05%, VSS 2.38% of 0.70 V at 92.5 mW (limit 2.4% at the workload) | sign-off `ir` |
| every mode at SS and FF | setup and hold met | 68 of 84 slack items pass (TT is timed too); the misses are listed in `signoff/pending` | sign-off `slack` |
| clock slew | at most 60 ps | **163.4 ps** at TT on 14 of 18,652 clock pins | sign-off `clocks` |
| port buffers | a buffer at every digital port | **50 ports** meet logic directly (`ctrl_ack`, `ctrl_rdata` and others) | sign-off `electrical` |

## What is closed and what is open

Closed: specification, interface, integration notes and review table; the reference model and
its generated cases; the full RTL at its final sizes with all 12 macros, frozen; the
self-checking testbench (nine runs, every frame checked against the model, latency measured on
every packet); mutants and coverage at their bars, in CI; the four-state reset simulation;
constraints for the four modes; the sign-off configuration with its crossings, inserted scan
ports, listed latches and the bump feed points; the flow from synthesis to a detailed route
with no marker, fill, GDS and the hand-off views; `make signoff` with the project's checks and
the full sign-off run in all four modes at SS, TT and FF, recorded in `runs/signoff.csv`.

Open, in order:
1. The ECO on the routed database. It now repairs slew and capacitance first
   (`repair_design`: 221 misses, 300 buffers on the seventh run's database) and then setup by
   resizing and Vt swap (-47.6 to +0.03 ps in the flow's own timing) and hold (+3.5 ps at FF),
   but its detailed route took half an hour an iteration and stopped on a pin without an
   access point (`DRT-1231`) that the stage's retry did not catch; the retry now reads the
   router's output. The `shift` round, which repairs the shift hold misses, has not run.
2. Capture-mode paths from `rst_core_n`: with the reset synchronizers bypassed in test mode,
   the port reaches the pipeline's synchronous resets within one core period and misses by
   341 ps at SS. Not yet repaired or re-constrained.
3. The global-route stage can leave a net unbuffered after `repair_timing` (the shared macro
   write-data net above); it needs `repair_design` after setup repair, which takes a new
   routing run.
4. The placed instance count stays far above the 50,000 estimate (see the run record); no
   accepted window comes near it.
5. Clock slew at TT on 14 clock pins (163.4 ps against 60 ps) and 50 register-port pins
   without a port buffer, found by the full run and not yet read further.
6. `signoff/pending` lists every check item that the full run missed, with its figure. The
   verdict of the recorded run is SIGNOFF FAIL (25 checks passed; slack, clocks and
   electrical failed); with the pending list it reads OPEN only once every failed item has a
   row, which a new full run will show.

## Building

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7
platform under `$FLOW_HOME/platforms/asap7`.

Test command (what CI runs through `.ci/run`):

    make ci

It runs the model's self-checks, `signoff run signoff/siit_pipe.toml --only
lock,design,bench,mutants,coverage`, the four-state reset simulation, the flow through global
placement with the floorplan and constraint checks, and `signoff run --early` on the placed
database. `make place` continues through timing repair and detailed placement, `make cts`
builds the clock trees with hold repair, `make route` repairs on the global routes and routes
in detail (only once setup there is within 50 ps), `make eco` repairs hold in shift mode on the
routed database, and `make final` writes the GDS (`FINAL_FROM=route` takes the routed database without the ECO, for a first sign-off run). `make views` writes the hand-off views, and
`make signoff` rebuilds everything to GDS, runs the project's checks on the final layout and
then the full `signoff run`. `SIGNOFF_ARGS=--record` passes `--record` to the full run, and
`FINAL_FROM=route` signs off the routed database without the ECO, as in the recorded run.
`make final-image` draws the GDS for `runs/final.png`. `make bumps` rewrites the bump feed
points after a power-grid change.
`python3 model/gen_cases.py` regenerates the bench cases in `tests/cases/`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `siit_pipe` |
| `sim/` | behavioural models of the three SRAM macros |
| `tb/` | the top-level testbench |
| `model/` | Python reference model and case generator |
| `tests/cases/` | generated bench cases |
| `flow/` | Yosys and OpenROAD scripts by stage, SDC by mode in `flow/sdc/` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run records and the layout picture |
| `doc/` | specification, interface, review |
