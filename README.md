# Cobblestone-SIIT

Cobblestone-SIIT is the overlay SIIT gateway pipe of a data-center border switch. It takes
VXLAN frames on a 512-bit AXI4-Stream, swaps the inner header between IPv4 and IPv6 with a
per-tenant explicit address mapping (RFC 7757, RFC 7915), writes a new outer header toward the
destination VTEP, and sends every frame out exactly 20 cycles after it came in. The block is
hardened flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with 12 SRAM macros, full scan, memory
BIST and a TAP. The chip places it 32 times, once per 400G port group.

![routed layout, metal 2 to 7](runs/final.png)

**Release 1.0.** The run of record, the ninth layout run, was built by
`make signoff SIGNOFF_ARGS=--record` from a clean clone of commit a31c635 with an empty build
folder, from synthesis through the full sign-off run, and ended with **SIGNOFF PASS** (27
checks passed, an empty pending list; `runs/record.rst`, `runs/signoff_record.txt`). The
release bars, `signoff run signoff/siit_pipe.toml --release` on that build, ended with
**SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, levels and faults not applicable)** (`runs/signoff_release.txt`). Every figure below comes from the run of record
unless its row names another.

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
chip team's notes are in `doc/integration.rst`, and the review table is `doc/design_review.rst`.

**RTL freeze.** The RTL is frozen at commit 32c83b5. After it, an RTL change needs a reason
from a report, a review row or a failing test.

## Targets and results

Figures from the run of record (RTL of commit 32c83b5, flow of commit a31c635; `runs/record.rst`,
main sign-off figures in `runs/signoff.csv`), unless the last column names another run.

| target | limit | measured | run |
|---|---|---|---|
| throughput | one 64-byte beat a cycle, 100% | 100% | bench `workload` |
| latency, first beat in to first beat out | at most 24 cycles | 20 on every frame, spread 0 | bench, every run |
| memory BIST through the TAP | pass on all 12 macros within 50,000 cycles | pass, done read 2,670 core cycles after BIST_RUN (2,567 to done), on the final netlist; `bist_fail` sets only the faulty macro's bit | sign-off `gatesim` (`bist`, `bist_fail`) |
| header window | 144 to 192 bytes | 144 bytes | `runs/place_window160.rst` |
| placed instances | about 50,000 (estimate) | 85,574 logic instances, 12 macros; no accepted window comes near 50,000 | `scripts/check_targets.py` |
| die | 1.5 to 1, 48,900 to 49,400 um2 | 272.16 x 181.44 um, 49,381 um2 | `scripts/check_floorplan.py`, sign-off `goals` |
| starting utilization | 50% | 49.7% at the floorplan, 56.8% routed without fill | `scripts/check_floorplan.py`, `scripts/check_targets.py` |
| scan chains | 24, lengths within 2% | 24 of 773 to 774 flops (0.13%), two lockup latches where chain 0 passes into and out of clk_ctrl | `scripts/check_floorplan.py` |
| scan shift simulation | no bit lost in any chain | 24 of 24 chains intact on the final netlist, 18,782 bits, 4 latch probes | `scripts/scan_shift_sim.py` |
| SLVT share | at most 35% of instances | 0.9% | `scripts/check_targets.py` |
| hold buffers | under 8% of cell area | 3.04%, 4,026 cells | `scripts/check_targets.py` |
| detailed route | no marker | 0 markers after 6 iterations, 94 min; no ECO needed | `runs/record.rst` |
| DRC and layout trace of the GDS | pass | pass | sign-off `drc`, `lvs` |
| setup, every mode at SS, TT and FF | met | worst 7.8 ps (func, capture and bist at SS) | sign-off `slack` |
| hold, every mode at SS, TT and FF | met | worst 2.9 ps at FF, 16.6 ps at SS | sign-off `slack` |
| port-register skew | within 5% of the period of the mean | 31.6 ps at SS (limit 50) | sign-off `clocks` |
| clock slew | at most 60 ps at TT | 21.3 ps | sign-off `clocks` |
| slew and capacitance | Liberty and SDC limits | met in every mode and corner, worst slew 290 ps at SS (limit 320) | sign-off `electrical` |
| port buffers | a buffer at every digital port | met | sign-off `electrical` |
| static IR drop | 3% per rail at 1.25x workload power (2.4% at the workload) | VDD 1.44%, VSS 1.73% of 0.70 V at 94.2 mW | sign-off `ir` |
| equivalence, RTL match, gate-level bench, crossings, structure | pass | pass on the final netlist | sign-off |
| RTL coverage | 90% of lines and branches | 99.5% of lines, 96.2% of branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control logic | 100%, 95% in control logic | sign-off `mutants` |
| four-state reset simulation | no control output unknown after reset | 0 unknown of 132,886 samples | `scripts/reset_xcheck.py` |

## Exit criteria

| criterion | shown by | result |
|---|---|---|
| every mode closes at both corners | the run of record's `slack`, `clocks` and `electrical` items | pass, 84 of 84 slack items, every mode at SS, TT and FF |
| memory BIST through the TAP on the final netlist, every macro, within 50,000 core cycles | sign-off `gatesim`, `final/test=bist` and `final/test=bist_fail` | pass, 2,670 cycles |
| latency measured on every packet at full throughput | bench `workload` in sign-off `bench` | 20 cycles on every frame, 100% throughput |
| hand-off views and the build signing off from a clean checkout | `make views` in the run of record, SIGNOFF PASS | views written; abstract written again by commit 7b580eb's rule from the same database |

## Hand-off views

`make views` writes into `build/flow/views/`, from the final database, and fails when a view
cannot be written: the GDS (`siit_pipe.gds`), the abstract (`siit_pipe.lef`: outline, signal
pins on their layers, VDD and VSS pins on M8 and M9, obstructions on M1 to M7), the netlist
with and without power pins and physical cells (`siit_pipe.v`, `siit_pipe_pg.v`), the pin
table with side, layer, position and bit (`siit_pipe_pins.txt`), SPEF under each corner's
name, SDC of the four modes, and Liberty of `func` and of `shift` at SS, TT and FF, each
written in a session of its own corner. `doc/integration.rst` says which view serves which
analysis. None is committed.

## What is closed and what is open

Closed: specification, interface, review table and integration notes; the reference model and
its generated cases; the RTL, frozen; the self-checking testbench; mutants and coverage at
their bars, in CI; the four-state reset simulation; constraints for the four modes; the flow
from synthesis to GDS with every mode repaired in the layout stages, the port registers
balanced at the tree and the ECO stage kept for residue; the run of record from a clean
checkout with SIGNOFF PASS (milestone 3); the hand-off views, the integration notes and
the release bars (release 1.0).

Open:
1. Setup and hold margins at sign-off are small (7.8 and 2.9 ps) and rest partly on the
   macros' typical-only view with a 10% derate, so macro paths are estimates.
2. The placed instance count stays far above the 50,000 estimate.
3. The port-register balance at the tree runs before the macro clocks and clock-net repair,
   which took the worst port register from at most 25 ps back to 33.5 ps on the placed
   estimate (31.6 ps at sign-off, limit 50).
4. The at-speed test reference is cited by subject and section: its stored copy has no title.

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
in detail (only once setup there is within 50 ps), `make eco` repairs the routed database
(port buffers, slew, setup and hold in every mode) and routes the whole die again, or keeps
a routed database that needs nothing, `make eco-timing` prints the flow's own timing
(`TIMING_FROM=route` or `eco`), and `make final` writes the GDS (`FINAL_FROM=route` takes the
routed database instead of the ECO's). `make views` writes the hand-off views, and
`make signoff` rebuilds everything to GDS, runs the project's checks on the final layout and
then the full `signoff run`. `SIGNOFF_ARGS=--record` passes `--record` to the full run.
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
