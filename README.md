# Cobblestone-SIIT

Cobblestone-SIIT is the overlay SIIT gateway pipe of a data-center border switch. It takes
VXLAN frames on a 512-bit AXI4-Stream, swaps the inner header between IPv4 and IPv6 with a
per-tenant explicit address mapping (RFC 7757, RFC 7915), writes a new outer header toward the
destination VTEP, and sends every frame out exactly 20 cycles after it came in. The block is
hardened flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with 12 SRAM macros, full scan, memory
BIST and a TAP. The chip places it 32 times, once per 400G port group.

![routed layout, metal 2 to 7](runs/final.png)

**State.** The RTL at commit 560362c is release 1.0's RTL (commit 32c83b5) with six
function mends: the outer header's configuration values carried with the frame, the
expected length in 17 bits, BIST taking the delay-line macros only after the frames that are
still forwarded, a held mapping write dropped when BIST takes the tables, frames whose
translated lengths pass 65,535 dropped as mtu, and inner IPv4 packets with an unexpired source
route dropped as malformed. It is **signed off**: its run of record, the eleventh layout run,
was built by `make signoff SIGNOFF_ARGS=--record` from a clean clone of commit 560362c with
an empty build folder, routed once with 0 markers and no ECO, and its sign-off run ended with
**SIGNOFF PASS** (28 checks passed, an empty pending list; `runs/eleventh.rst`,
`runs/signoff_record.txt`). The run was stopped once while it wrote the views and finished in
the same build at commit f243c4b, which changes no RTL, flow, constraint or sign-off
configuration (`runs/eleventh.rst`). The release bars on that build (`signoff run
--release`, which also compares the figures with `runs/signoff.csv`) ended with **SIGNOFF
PASS** (29 checks; `runs/signoff_release.txt`).

**Figures.** The layout figures below are the eleventh run's (RTL and flow of commit
560362c), unless a row names another run. Bench figures are the sign-off run's and CI's on the
same RTL. **Release 1.0** (tag v1.0, commit f6ebb35) was signed off on the ninth run
(`runs/ninth.rst`, `runs/signoff_ninth.txt`, `runs/signoff_release_ninth.txt`).

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
chip team's notes are in `doc/integration.rst`, and the review table is `doc/design_review.rst`.

**RTL freeze.** The RTL is frozen at commit 560362c. After it, an RTL change needs a reason
from a report, a review row or a failing test.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput | one 64-byte beat a cycle, 100% | 100% | bench `workload` |
| latency, first beat in to first beat out | at most 24 cycles | 20 on every frame, spread 0 | bench, every run |
| memory BIST through the TAP | pass on all 12 macros within 50,000 cycles | pass, done read 2,670 core cycles after BIST_RUN (2,567 to done) on an idle pipe, on the final netlist from four initial states; `bist_fail` sets only the faulty macro's bit; `bist_traffic` passes on a loaded pipe | sign-off `gatesim` (`bist`, `bist_fail`, `bist_traffic`) |
| function mends of release 1.0 | the six faults gone | bench runs `config_traffic`, `bist_traffic` and `limits` pass on the RTL and on the synthesized and final netlists (each fails on release 1.0's RTL) | sign-off `bench`, `gatesim` |
| header window | 144 to 192 bytes | 144 bytes | `runs/place_window160.rst` |
| placed instances | about 50,000 (estimate) | 87,595 logic instances, 12 macros; no accepted window comes near 50,000 | `scripts/check_targets.py` |
| die | 1.5 to 1, 48,900 to 49,400 um2 | 272.16 x 181.44 um, 49,381 um2 | `scripts/check_floorplan.py`, sign-off `goals` |
| starting utilization | 50% | 50.3% at the floorplan, 57.5% routed without fill | `scripts/check_floorplan.py`, `scripts/check_targets.py` |
| scan chains | 24, lengths within 2% | 24 of 793 to 794 flops (0.13%), two lockup latches where chain 0 passes into and out of clk_ctrl | `scripts/check_floorplan.py` |
| scan shift simulation | no bit lost in any chain | 24 of 24 chains intact on the final netlist, 19,263 bits, 4 latch probes | `scripts/scan_shift_sim.py` |
| SLVT share | at most 35% of instances | 1.1% | `scripts/check_targets.py` |
| hold buffers | under 8% of cell area | 3.12%, 4,231 cells | `scripts/check_targets.py` |
| detailed route | no marker | 0 markers after 6 iterations, 79 min; no ECO needed | `runs/eleventh.rst` |
| DRC and layout trace of the GDS | pass | pass | sign-off `drc`, `lvs` |
| setup, every mode at SS, TT and FF | met | worst 20.1 ps (func, capture and bist at SS) | sign-off `slack` |
| hold, every mode at SS, TT and FF | met | worst 6.9 ps at FF, 22.5 ps at SS | sign-off `slack` |
| port-register skew | within 5% of the period of the mean | 31.7 ps at SS (limit 50) | sign-off `clocks` |
| clock slew | at most 60 ps at TT | 25.0 ps | sign-off `clocks` |
| slew and capacitance | Liberty and SDC limits | met in every mode and corner, worst slew 308.5 ps at SS (limit 320), worst capacitance 20.3 fF (limit 23.0) | sign-off `electrical` |
| port buffers | a buffer at every digital port | met | sign-off `electrical` |
| static IR drop | 3% per rail at 1.25x workload power (2.4% at the workload) | VDD 1.45%, VSS 1.93% of 0.70 V at 95.6 mW | sign-off `ir` |
| equivalence, RTL match, gate-level bench, crossings, structure | pass | pass on the final netlist | sign-off |
| RTL coverage | 90% of lines and branches | 99.7% of lines, 97.8% of branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control logic | 100%, 90% in control logic (18 of 20) | sign-off `mutants` |
| four-state reset simulation | no control output unknown after reset | 0 unknown of 132,886 samples | `scripts/reset_xcheck.py` |

## Exit criteria

| criterion | shown by | result |
|---|---|---|
| every mode closes at both corners | the run of record's `slack`, `clocks` and `electrical` items | pass, 84 of 84 slack items, every mode at SS, TT and FF |
| memory BIST through the TAP on the final netlist, every macro, within 50,000 core cycles | sign-off `gatesim`, `final/test=bist` and `final/test=bist_fail` | pass, 2,670 cycles |
| latency measured on every packet at full throughput | bench `workload` in sign-off `bench` | 20 cycles on every frame, 100% throughput |
| hand-off views and the build signing off from a clean checkout | `make views` in the run of record, SIGNOFF PASS | views written by the run of record's own `make signoff` |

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
its generated cases; the RTL, frozen with the six function mends; the self-checking
testbench, with a run for each mend that fails on release 1.0; mutants and coverage at their
bars, in CI; the four-state reset simulation; constraints for the four modes; the flow from
synthesis to GDS with every mode repaired in the layout stages, the port registers balanced
at the tree and the ECO stage kept for residue; the floorplan check in CI, which fails on
plain flops and on a placed design without scan flops; the run of record of the current RTL
(eleventh run) with SIGNOFF PASS, its hand-off views and release bars. No ECO script or metal patch was
made for the function mends: the new layout was built from synthesis.

Open:
1. Setup and hold margins at sign-off are small (20.1 and 6.9 ps) and rest partly on the
   macros' typical-only view with a 10% derate, so macro paths are estimates. The worst slew
   (308.5 ps at an input port's register, limit 320) has 3.6% to spare.
2. The placed instance count stays far above the 50,000 estimate.
3. The port-register balance at the tree runs before the macro clocks and clock-net repair,
   so they can move port registers out again: the clock-tree stage ended at 28.9 ps on the
   placed estimate (31.7 ps at sign-off, limit 50) where the balance aims at 25.
4. The at-speed test reference is cited by subject and section: its stored copy has no title.
5. Mutants that survive on the current RTL: a core reset that leaves the translator's valid
   flag (equivalent at the minimum reset length of 16 cycles, which flushes the stage), and
   BIST done set while the last compare is still in flight. That compare still reaches the
   status in the same edge, so only done comes two core cycles early, which the bench, reading
   the status through the TAP in steps of one TCK period (20 core cycles), does not resolve.
6. The inner IPv4 option walk is about 1,650 cells and its walk cycle is the parser's longest
   path (about 650 ps unplaced at SS). Its timing has been seen at the 144-byte window only;
   from 156 bytes its second half has six group steps (about 930 ps unplaced), so a build at
   such a window would first move part of the walk into cycle 5. The sign-off bench runs the
   144-byte window only, since it cannot set parameters; all runs passed at 192 bytes by hand
   with the parser of commit 642fa4b.
7. The bench checks the loaded-pipe BIST bound at the resolution of a TCK period (20 core
   cycles), and the configuration window of 36 cycles at one phase of `clk_ctrl` to
   `clk_core`.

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
