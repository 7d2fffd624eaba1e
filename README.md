# Cobblestone-SIIT

Cobblestone-SIIT is the overlay SIIT gateway pipe of a data-center border switch. It takes
VXLAN frames on a 512-bit AXI4-Stream, swaps the inner header between IPv4 and IPv6 with a
per-tenant explicit address mapping (RFC 7757, RFC 7915), writes a new outer header toward the
destination VTEP, and sends every frame out exactly 20 cycles after it came in. The block is
hardened flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with 12 SRAM macros, full scan, memory
BIST and a TAP.

![placed layout](runs/place.png)

The design is **not signed off**. It is placed, clock-tree built and globally routed on its
designed floorplan, and on the repaired global routes it meets setup (+0.1 ps) and hold
(+5.1 ps at FF) in `func` with no overflow; its netlist passes equivalence, RTL matching, the
gate-level bench and the crossings check. The fifth run's detailed route converged to four
router markers, but its database was lost when fill stopped; the seventh run, with those four
markers' cause removed, has not yet been routed (see below), so the ECO, GDS and the full
sign-off run are still to come. The
specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
chip team's notes are in `doc/integration.rst`, and the review table is
`doc/design_review.rst`.

**RTL freeze.** The RTL is frozen at commit 32c83b5. After it, an RTL change needs a reason
from a report, a review row or a failing test.

## Targets and results

Figures come from the RTL of commit 32c83b5 and the runs named in the last column: the fourth
routing run (flow of commit c86782f) and the fifth (flow of commit c9a7347), both recorded in
`runs/route_window144.rst`. The sixth run (flow of commit 18a7a7c) stopped in detailed
routing; the seventh (flow of commit f8c375b) has figures at global route only.

| target | limit | measured | run |
|---|---|---|---|
| throughput | one 64-byte beat a cycle, 100% | 100% | bench `workload` |
| latency, first beat in to first beat out | at most 24 cycles | 20 on every frame, spread 0 | bench, every run |
| memory BIST through the TAP | pass on all 12 macros within 50,000 cycles | pass, 2,567 cycles from BIST_RUN to done | bench `bist`, `bist_fail` |
| header window | 144 to 192 bytes | 144 bytes | `runs/place_window160.rst` |
| placed instances | about 50,000 (estimate) | 80,754 after placement; no accepted window comes near 50,000 | `runs/place_window144.rst` |
| starting utilization | 50% | 50.1% at the floorplan, 56.8% after repair on the global routes (fourth run) | `runs/route_window144.rst` |
| scan chains | 24, lengths within 2% | 24 of 773 to 774 flops (0.13%), two lockup latches where chain 0 passes into and out of clk_ctrl | `scripts/check_floorplan.py` on the fifth routing run |
| scan shift simulation | no bit lost in any chain | 24 of 24 chains intact on the placed netlist | `runs/checks.rst` |
| SLVT share | at most 35% of instances | 0.5% (fourth run, global routes) | `scripts/check_targets.py` |
| hold buffers | under 8% of cell area | 2.54%, 3,303 cells (fourth run, global routes) | `scripts/check_targets.py` |
| setup at SS, func | met | +0.1 ps WNS on the repaired global routes (fifth run; +1.1 ps in the fourth) | `runs/route_window144.rst` |
| hold at FF, func | met | +5.1 ps on the repaired global routes (fourth and fifth runs) | `runs/route_window144.rst` |
| hold at FF with scan_en free | met in shift | -37.0 ps on the global routes (fifth run), for the ECO in shift mode | `runs/route_window144.rst` |
| equivalence, RTL match, crossings, structure | pass | pass on the fourth run's repaired global-route netlist | `runs/route_window144.rst` |
| RTL coverage | 90% of lines and branches | pass | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | `signoff --only mutants` |
| four-state reset simulation | no control output unknown after reset | 0 unknown of 132,886 samples | `scripts/reset_xcheck.py` |
| uncertainty, port budgets, derates | per the specification | constraints pass the early sign-off run | `signoff --early` |
| static IR drop | 3% per rail at 1.25x workload power (2.4% at the workload) | not run | |
| every mode at both corners | setup and hold met | not run (no routed database yet) | |

## What is closed and what is open

Closed: specification, interface, integration notes and review table; the reference model and
its generated cases; the full RTL at its final sizes with all 12 macros, now frozen; the
self-checking testbench (nine runs, every frame checked against the model, latency measured on
every packet); mutants and coverage at their bars; the four-state reset simulation;
constraints for the four modes; the sign-off configuration with its crossings, inserted scan
ports, listed latches and the bump feed points; the flow through the clock tree and global
routing with repair on the global routes, and the ECO, final, GDS and hand-off view stages.

Open, in order:
1. A routed database. The fifth run's detailed route fell from 30,447 router markers after
   the first iteration to 4,288, 3,103, 112 and then 4, in 3 h 8 min with 14 threads; the four
   were M4 spacing at the lowest pin of each macro stacked flush on another. Fill then stopped
   (`DPL-0050`: only RVT fillers were named) and the routed database was not written. Fill
   now names every Vt's fillers and the routed wires are written before fill. The sixth run
   stacked the macros two rows (0.54 um) apart, which put the upper macros' M4 pins off the
   tracks, and its router stopped (`DRT-0255`); the seventh stacks them 0.576 um apart, a whole
   number of tracks, and meets setup (+0.9 ps) and hold (+5.0 ps at FF) in `func` on its
   repaired global routes with no overflow (`runs/route_window144.rst`). Its detailed route
   needs about two and a half hours and has not finished. Then the ECO (func, then shift), fill and GDS.
2. The full sign-off run in all four modes at SS and FF, with the drop at the bump feed points,
   and its record in `runs/signoff.csv`; the hand-off views from the final database.
3. The scan shift simulation and target checks on the routed design, through `make signoff`.
4. The placed instance count stays far above the 50,000 estimate (see the run record); no
   accepted window comes near it.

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
then the full `signoff run`. `SIGNOFF_ARGS=--record` passes `--record` to the full run. `make bumps` rewrites the bump feed points after a power-grid
change.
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
