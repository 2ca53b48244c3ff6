# Sorrel-SRSC

Sorrel-SRSC is the angle-delay SRS channel compressor of a 5G massive-MIMO baseband SoC.
It takes one user port's channel estimate at a time (32 antenna ports by 64 frequency points, 16-bit I/Q, two samples per beat on a valid-only AXI4-Stream), turns it into 64 beams by a spatial DFT, corner-turns it through two ping-pong sets of four 256x128 SRAMs, transforms every beam into 64 delay taps, and reports the strongest taps of the first 32 delays with the matrix's total power on a second stream.
It is one flat ASAP7 hard macro clocked at 1.0625 GHz (941 ps at SS), with eight `fakeram_256x128` macros, one matrix per 1,024 cycles and a fixed latency of 1,084 cycles.

![Placed design, run r07](runs/r07_placed.png)

Run r07 as placed by `make` (the picture comes from `make flow-image`): the eight SRAMs in one row across the middle, the spatial DFT (blue) in the west behind the input pins, the delay IDFT (purple) above and below the row, power (orange), top-K (brown) and output framer (pink) in the east before the output pins; grey cells are those that synthesis named without their unit. Clock, reset and scan pins are on the south edge. The routed layout of run r06 is in `runs/r06_routed.png`.

## Status

The block is **not signed off**.
The RTL is frozen at commit 775d495.
The figures below are from run r06, the last whole sign-off run (commit b644d09), unless a row names run r07 or r08.
Run r06 was built by hand in a work folder from an older clock tree; it is not what `make` builds.

Run r08 (synthesis to global routing at commit c87ad32, routing at 7f3c2d0) is `make` from a clean `build/` with every stage keyed on its inputs' content (`runs/r08_make.rst`), carrying run r07's fix at the cause of each of r06's misses (`runs/r07_make.rst`): a clock wire model fitted to r06's extraction, gate and port-register balancing and clock-slew sizing after the tree, scan flops sizable by repair, a denser M8 mesh, the SRAMs' power counted once, and padded detailed placement for M2 pin access.
Synthesis to global routing repeated r07 exactly (2 h 1 min), and detailed routing reached **0 violations** at the router's own pass count (six passes, 1 h 46 min at 12 threads), where r06 was stopped at 8.
The ECO stage ran three times inside `make` on that routed layout (at commits 7f3c2d0, f54f5f6 and 36afd11; `runs/r08_make.rst`). Its repair on extraction works: setup -13.56 ps and hold -27.07 ps before, **+0.83 ps and +5.41 ps** on the extracted layout after 4 Vt swaps, 431 hold buffers and rerouting (run r08, 36afd11). Its routing does not yet: the first run extracted in the session that it then routed, which rewrote every routed wire, and crashed (fixed in f54f5f6: the extraction now runs in a process of its own); the second stopped in the router's third pass on DRT-1231 at a pin whose wires it had kept; the third, rerouting the neighbours' nets as well, stopped there again and after its fallback ended at **1,160 router violations**, its last 59 passes changing nothing. Routing only the touched nets does not converge on this router, so the stage now routes the whole block again from the kept global routes after a padded legalization, and stops on any router violation (c331482); that form has **not run yet**.
The router peaks at 47.6 GB (48.0 GB of this 48.3 GB machine in use, 0.8 GB to a swap file), and the ECO stage's routing, which also runs its first two passes over the whole die, at 47.3 GB with up to 5.6 GB in swap (second ECO run; 47.7 GB in the third): a machine of this kind without swap does not yet run the route and ECO stages (`dr_memory`; the cause and the next attempt are in `runs/r08_make.rst`).
The finish, the GDS, the views and the sign-off run of that make have not run yet, so none of r07's fixes is yet proven by the sign-off on a routed layout.
What is open stands, each with its figure, in `signoff/pending`:

| Pending row | Figure |
|---|---|
| `srsc:slack` | r06 sign-off: setup -17.2 ps at SS, hold -24.8 ps at SS, -16.4 ps at TT and -22.1 ps at FF; r08 before ECO (the ECO's extraction): setup -13.56 ps, hold -27.07 ps |
| `srsc:clocks` | r06 sign-off: clock-pin slew 84.6 ps at TT at one of 15,276 register pins; r08 not yet read |
| `srsc:routing`, `srsc:lvs` | r06 sign-off: 8 router violations after a capped router, one of them a short; r08 routed to 0, not yet read by the sign-off |
| `eco_stage` | r08: repair on extraction to +0.83/+5.41 ps, but rerouting the touched nets ended at 1,160 router violations (third run); the whole-block reroute of c331482 not yet run |
| `make_flow` | r08 ran from clean through detailed routing (0 violations); no ECO layout without router violations yet, so no GDS, views or sign-off from make |
| `clock_report` | r06: output registers 40.1 ps after the mean (30 ps budget), clock-pin slew 84.6 ps (registers) and 71.9 ps (SRAMs) at TT |
| `dr_memory` | the router peaks at 47.6 GB (r08 route stage) and 47.7 GB (ECO), at this machine's memory; five attempts, none enough (3 threads: 13.1 GB before 10% against 16.8 at 10% with 12; half-step routing cells: 32.7 GB through half the pass, no clear saving, for twice the time) |

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | setup -17.2 ps at SS in func, 61 of 31,685 endpoints (-0.38 ns); met in shift and at TT and FF | r06 sign-off, b644d09 |
| Hold | met at every corner, 8 ps uncertainty | -24.8 ps at SS (40 endpoints), -16.4 ps at TT (51), -22.1 ps at FF (362, SRAM write data), in both modes | r06 sign-off, b644d09 |
| Throughput | one matrix per 1,024 cycles, at least 512 per 0.5 ms slot | 1,024 cycles (518 per slot at 941 ps) | bench, r06 sign-off |
| Latency | fixed, at most 1,120 cycles | 1,084 for every matrix of every run | bench, r06 sign-off |
| Corner-turn stalls | 0 | 0 | bench, r06 sign-off |
| Outline | 2:1, 46% starting utilization; die at most 69,215 um2 | 372.06 x 186.03 um (69,214 um2), fixed in the floorplan; 46.0% | r07 floorplan |
| Pins | input west, output east, clock, reset and scan south | as required, bit 0 southmost; pin order in `doc/pin_order.csv` | floorplan check on r06 |
| Routing layers | M1 to M7 | routed on M2 to M7 to 0 router violations (r06: 8 left, one of them the short that lvs finds) | r08 route stage, 7f3c2d0; r06 |
| Vt mix | SLVT at most 35% of cells | 3.1% of 182,577 logic cells | vt-mix on r06, a85c105 |
| Clock tree | port registers within 30 ps of the mean; clock slew at most 60 ps at TT | output registers up to 40.1 ps after the mean at SS; clock-pin slew at TT 84.6 ps at one of 15,276 register pins and 71.9 ps at two of the 8 SRAMs | r06 sign-off and clock report, b644d09 |
| Static IR drop | at most 2% per rail, SRAMs at 3 mW | 1.76% on VSS, 1.70% on VDD with each SRAM counted once (the r06 run read 2.14% and 2.05% with each counted twice); the denser M8 of r07 is estimated at about 40% less in the mesh | r06 layout, sign-off ir check at 37e2aa4 |
| Cells | about 165,000 as placed; at most 495,000 after synthesis, buffers and ties aside | 160,253 after synthesis (the size check passes); 182,577 logic cells as routed | r07 synthesis, 91f44f8; r06 |
| Coverage | 90% of lines and branches | 100% of 727 lines and 227 branches, 34 unreachable case items left out with reasons | r06 sign-off, b644d09 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | r06 sign-off, b644d09 |
| Scan | 8 balanced chains, every flop but the synchronizer's two | 8 chains of 1,909 or 1,910 flops, 15,274 of 15,276 flops; shift simulation passes on the final netlist | floorplan check and scan shift on r06 |
| DRC, LVS, routing | clean | drc passes; routing finds the router's 8 violations and lvs the one short among them | r06 sign-off, b644d09 |
| Power | (workload at the signed-off period) | 102.1 mW with each SRAM at 3 mW (the r06 sign-off's 126.1 mW counted the SRAMs twice); leakage 1.13 mW at TT | r06 sign-off, b644d09 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing, lvs, slack, clocks and ir fail, size open; 22 checks pass | r06 sign-off, b644d09 |

The planned size was corrected at the RTL freeze: the first estimate was 52,000 cells, the first full synthesis measured three times it, and the design keeps 4 lanes at the planned rate, since the limits held the 4-lane throughput and latency (specification, section Sizing parameter).

## RTL freeze

The RTL is frozen at commit 775d495, the last commit that changed it.
The bench, coverage, mutants and the sign-off's logic checks pass on it, and run r06 took it to a routed GDS and a whole sign-off run without a finding in the RTL (its misses are in timing, clock slew, drop and routing). The size check passes against the corrected plan, and the worst setup path of r06 (in the top-K list) is taken up by sizing its scan flop in the flow, so no report calls for an RTL change.
From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.

## Running it

Tools that the project needs, as installed on the build machine: the sign-off command `signoff`, Yosys (with its built-in `read_slang`), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3 (standard library only), and the allocator jemalloc (Debian's `libjemalloc2`), which detailed routing and the ECO stage preload so that the router hands its memory back after each batch of workers (`flow/flow.mk`; the stages stop if it is missing). It does not lower the router's peak (item `dr_memory`).
Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model self-test, checks that the committed cases match the generator, runs the four-state Icarus simulation, runs `signoff run signoff/srsc.toml --only lock,design,bench,coverage,mutants`, runs the flow through global placement with its own checks (unconstrained endpoints, constraints that match nothing, macros, supplies), runs `signoff run --early` on the placed database and the floorplan and scan check, and ends with a line `N passed, N failed`.
Independent checks run side by side, and each step prints its start, end and seconds.
A rehearsal of `.ci/run` at commit 36afd11 on a clean clone with an empty HOME gave `8 passed, 0 failed` in 28 min 39 s, beside the last passes of an ECO routing run at 12 threads and, at its end, a router memory trial (32 min 49 s at 36aac85 beside run r08's repair on the global routes, 39 min 21 s before the steps ran side by side); the commits after it change the ECO stage, documents and records, which CI does not run. That is over the 20-minute aim. The flow step takes most of it: synthesis, floorplan and global placement took 29 min 24 s in that rehearsal, beside the bench, coverage and mutants, and 19 min 1 s in run r08 on an otherwise idle machine; the early sign-off after them takes 3 to 3.5 min.

`make signoff` rebuilds the block from a clean checkout to GDS and the hand-off views, runs `signoff run signoff/srsc.toml` and the project's own checks on the final database, and ends with each verdict.
It runs outside CI. At run r08's stage times it adds up to about 7 h 40 min (2 h to global routing, 1 h 50 min of detailed routing, about as much again for the ECO stage's whole-block reroute, 20 min for the finish and 1 h 30 min for the sign-off; the ECO figure is an estimate, since that form has not run), more than one session, so a run resumes from the content-keyed stages in `build/`.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the bench on the RTL under `signoff` |
| `make synth floorplan global_place place cts grt route eco finish` | the flow stages; each is redone only when the content of its inputs changes |
| `make views` | hand-off views of the final database (`flow/views.mk`): Liberty at SS and FF, abstract LEF, GDS, netlist, SPEF, stand-alone SDC of each mode and corner, pin order and scan description; see `doc/integration.rst` |
| `make signoff` | the flow to GDS, the views, the sign-off command and the project's own checks |
| `make early`, `make floorplan-check`, `make vt-mix` | early sign-off, floorplan and scan targets, Vt mix of a database |
| `make fourstate` | the four-state Icarus run |
| `make scan-shift`, `make scan-shift-selftest` | shift simulation through all eight chains of the final netlist, and the same on a broken netlist, which must fail |
| `make clock-report` | clock insertion delay and skew at the slow, fast and typical corners, by register group and at the port registers, judged against the port-register skew and clock-slew budgets |
| `make floorplan-check-selftest`, `flow-check-selftest`, `clock-report-selftest`, `vt-mix-selftest`, `fourstate-selftest` | each of the project's checks fed bad inputs, which must fail |

`build/` holds every result and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `srsc` |
| `tb/` | the self-checking bench, the project's own SRAM model, the four-state bench, behavioural cell models for Icarus |
| `model/` | the bit-exact Python reference model, its self-test and the case generator |
| `tests/cases/` | generated cases (input lines, expected beats with their cycles, latency references) |
| `constraints/` | SDC by mode: `srsc_func.sdc`, `srsc_shift.sdc`, and `srsc_flow.sdc` for the flow |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl for floorplan, macros, pins, power grid, scan, clock tree, routing, ECO and views |
| `scripts/` | the project's own checks: floorplan and scan targets, four-state run, Vt mix, scan shift simulation, clock-tree report; CI and `make signoff` |
| `signoff/` | `srsc.toml`, the locked `srsc.limits.toml`, and `pending` |
| `doc/` | specification, interface description, design review, integration notes |
| `runs/` | the runs table and a record of each run that decided something |
