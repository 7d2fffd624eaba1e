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
route dropped as malformed. The bench, mutants and coverage pass on it in CI. This RTL is
**not yet signed off**: the tenth layout run (RTL of 69104d1) missed setup in the bist and
capture views on its repaired global routes (-67.4 ps, `runs/tenth.rst`), and commit 560362c
removes the cause. The eleventh run, from synthesis in a clean clone of 560362c, routed the
die with 0 markers and met setup by 20.1 ps and hold by 6.9 ps in the flow's own timing
(`runs/eleventh.rst`); its GDS, views and sign-off run had not ended at this commit.

**Release 1.0** (tag v1.0, commit f6ebb35) is the last signed-off layout. Its run of record,
the ninth layout run, was built by `make signoff SIGNOFF_ARGS=--record` from a clean clone of
commit a31c635 with an empty build folder and ended with **SIGNOFF PASS** (27 checks passed,
an empty pending list; `runs/record.rst`, `runs/signoff_record.txt`), and the release bars
on that build ended with **SIGNOFF PASS** (29 checks; `runs/signoff_release.txt`). The layout
figures below are that run's, on the RTL of release 1.0, unless a row names another run.

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
chip team's notes are in `doc/integration.rst`, and the review table is `doc/design_review.rst`.

**RTL freeze.** The RTL is frozen at commit 560362c. After it, an RTL change needs a reason
from a report, a review row or a failing test.

## Current RTL

What has been shown on the RTL of commit 560362c so far. The eleventh layout run is the one
that is to sign it off.

| item | result | run |
|---|---|---|
| bench, 12 runs (the three that fail on release 1.0: `config_traffic`, `bist_traffic`, `limits`) | pass, 100% throughput, 20 cycles on every frame, BIST done read 2,670 cycles after BIST_RUN on an idle pipe | CI dry run at commit 8e5985e |
| coverage | 99.7% of lines, 97.8% of branches | CI dry run at commit 8e5985e |
| mutants | 30 of 30, 18 of 20 in control logic (two survivors, open item 6) | CI dry run at commit 8e5985e |
| four-state reset simulation | 0 unknown of 132,886 samples | CI dry run at commit 8e5985e |
| scan chains at global placement | 24 of 793 to 794 flops, two lockup latches in chain 0 | eleventh run, `scripts/check_floorplan.py` |
| utilization at the floorplan | 50.3% | eleventh run |
| setup after placement repair, every view at SS | 0.3 ps | eleventh run, `place.rpt` |
| clock tree | port-register skew 28.9 ps at SS after the balance (34.5 as built), setup -2.0 ps and hold 9.2 ps before the global routes | eleventh run, `cts.rpt` |
| setup on the repaired global routes | func 28.4 ps, bist and capture -67.4 ps, mended by commit 560362c | tenth run, `runs/tenth.rst` |
| setup and hold on the repaired global routes | setup 41.1 ps in func, bist and capture (-297.8 before repair in all three), hold 10.0 ps at FF in func and the test view, no overflow | eleventh run, `route.rpt` |
| detailed route | 0 markers after six iterations, 79 min; setup 20.1 ps in every view, hold 6.9 ps at FF, no slew or capacitance miss, so no ECO | eleventh run, `runs/eleventh.rst` |

## Targets and results

Layout figures from release 1.0's run of record (RTL of commit 32c83b5, flow of commit
a31c635; `runs/record.rst`, main sign-off figures in `runs/signoff.csv`), unless the last
column names another run. Bench figures are those of the current RTL in CI.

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
its generated cases; the RTL, frozen with the six function mends; the self-checking
testbench, with a run for each mend that fails on release 1.0; mutants and coverage at their
bars, in CI; the four-state reset simulation; constraints for the four modes; the flow from
synthesis to GDS with every mode repaired in the layout stages, the port registers balanced
at the tree and the ECO stage kept for residue; the floorplan check in CI, which fails on
plain flops and on a placed design without scan flops; release 1.0's run of record with
SIGNOFF PASS, its hand-off views and release bars.

Open:
1. The RTL with the function mends has no signed-off layout yet. The eleventh run lays out
   commit 560362c; until it ends with SIGNOFF PASS, the layout figures, views and chain table
   stand for release 1.0's RTL (the chain table already gives the new chains).
2. Setup and hold margins at sign-off are small (7.8 and 2.9 ps) and rest partly on the
   macros' typical-only view with a 10% derate, so macro paths are estimates.
3. The placed instance count stays far above the 50,000 estimate.
4. The port-register balance at the tree runs before the macro clocks and clock-net repair,
   which took the worst port register from at most 25 ps back to 33.5 ps on the placed
   estimate (31.6 ps at sign-off, limit 50).
5. The at-speed test reference is cited by subject and section: its stored copy has no title.
6. Mutants that survive on the current RTL: a core reset that leaves the translator's valid
   flag (equivalent at the minimum reset length of 16 cycles, which flushes the stage), and
   BIST done set while the last compare is still in flight. That compare still reaches the
   status in the same edge, so only done comes two core cycles early, which the bench, reading
   the status through the TAP in steps of one TCK period (20 core cycles), does not resolve.
7. The inner IPv4 option walk is about 1,650 cells and its walk cycle is the parser's longest
   path (about 650 ps unplaced at SS). Its timing has been seen at the 144-byte window only;
   from 156 bytes its second half has six group steps (about 930 ps unplaced), so a build at
   such a window would first move part of the walk into cycle 5. The sign-off bench runs the
   144-byte window only, since it cannot set parameters; all runs passed at 192 bytes by hand
   with the parser of commit 642fa4b.
8. The bench checks the loaded-pipe BIST bound at the resolution of a TCK period (20 core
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
