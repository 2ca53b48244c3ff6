# Sorrel-SRSC

Sorrel-SRSC is the angle-delay SRS channel compressor of a 5G massive-MIMO baseband SoC.
It takes one user port's channel estimate at a time (32 antenna ports by 64 frequency points, 16-bit I/Q, two samples per beat on a valid-only AXI4-Stream), turns it into 64 beams by a spatial DFT, corner-turns it through two ping-pong sets of four 256x128 SRAMs, transforms every beam into 64 delay taps, and reports the strongest taps of the first 32 delays with the matrix's total power on a second stream.
It is one flat ASAP7 hard macro clocked at 1.0625 GHz (941 ps at SS), with eight `fakeram_256x128` macros, one matrix per 1,024 cycles and a fixed latency of 1,084 cycles.

![Placed design, run r07](runs/r07_placed.png)

Run r07 as placed by `make` (the picture comes from `make flow-image`; run r08 repeated r07's placement exactly): the eight SRAMs in one row across the middle, the spatial DFT (blue) in the west behind the input pins, the delay IDFT (purple) above and below the row, power (orange), top-K (brown) and output framer (pink) in the east before the output pins; grey cells are those that synthesis named without their unit. Clock, reset and scan pins are on the south edge. The routed layout of run r08, drawn from its GDS with the signal layers M2 to M7 (`flow/gds_image.py`), is in `runs/r08_routed.png`.

## Status

**The block is not signed off.**
Its last complete sign-off run (`make signoff` at commit 129f8e6) ended `SIGNOFF FAIL` on the slew of 8 pins at SS alone; the finish stage mends those since commit 2afb117, and no complete sign-off run has read that yet.
The RTL is frozen at commit 775d495.
The figures below are from run r08's first sign-off run (`make signoff` at commit 129f8e6, `runs/r08_make.rst`) unless a row names another run.

Run r08 is `make` from an empty `build/` on one machine of this kind, resumed over four sessions from the stages' content-keyed stamps; the checkout was the working one, not a fresh clone, and the ECO and finish stages ran again where their inputs changed.
Synthesis to global routing ran at commit c87ad32 and repeated run r07 exactly (2 h 1 min); detailed routing at 7f3c2d0 reached 0 violations at the router's own pass count (six passes, 1 h 48 min at 12 threads); the ECO stage (`flow/eco.tcl`, run at 129f8e6) repaired the routed block on its own extraction (setup -13.56 to +6.23 ps, hold -27.07 to +5.36 ps, with 4 Vt swaps and 431 hold buffers), then destroyed every signal wire, kept the global routes and routed the whole block again to **0 violations** in eight passes (2 h 11 min).
The first sign-off run on that layout (`make signoff` at 129f8e6) passed routing, lvs, drc, slack, clocks and drop, and failed one check: 8 input pins over the slow corner's 320 ps slew limit on two nets that the ECO's timing repair does not look at. The finish stage now swaps such a net's driver for its SLVT twin on the routed database, which moves no wire (`flow/finish_vt.tcl`, commit 2afb117; in a trial on that layout, 2 drivers swapped, 0 pins left over, slack unchanged).
The second sign-off run (`make signoff` at commit 8cd2ad2), which was to read that, was cut off by a machine stop inside `signoff run`, before its verdict, and its results went with that machine's `build/`; `runs/signoff.csv` stays from the first run.
The machine after it started with an empty `build/`, so the next complete run starts again from synthesis.
The router peaks at 47.8 GB at 12 threads in the route and ECO stages, the whole of this 48.3 GB machine, with up to 5.4 GB in a swap file that no checkout makes: a machine of this kind without swap does not yet run them (`dr_memory`).
Besides the electrical miss above, which has no pending row because the next sign-off run judges its fix, what is open stands, each with its figure, in `signoff/pending`:

| Pending row | Figure |
|---|---|
| `clock_report` | the specification's 30 ps budget for the output-port registers' skew: the sign-off reads 42.9 ps at SS on r08 (within the tool's 47.05 ps); r06's clock report read 40.1 ps |
| `dr_memory` | the router peaks at 47.6 GB (r08 route stage) and 47.8 GB (ECO), at this machine's memory; five attempts, none enough (3 threads: 13.1 GB before 10% against 16.8 at 10% with 12; half-step routing cells: 32.7 GB through half the pass, no clear saving, for twice the time) |

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | setup +6.2 ps at SS in func (+252.6 ps at TT, +377.9 ps at FF); +6.67 ns in shift | r08 sign-off, 129f8e6 |
| Hold | met at every corner, 8 ps uncertainty | +8.3 ps at SS, +10.9 ps at TT, +5.4 ps at FF, in both modes | r08 sign-off, 129f8e6 |
| Throughput | one matrix per 1,024 cycles, at least 512 per 0.5 ms slot | 1,024 cycles (518.9 per slot at 941 ps) | bench, r08 sign-off |
| Latency | fixed, at most 1,120 cycles | 1,084 for every matrix of every run | bench, r08 sign-off |
| Corner-turn stalls | 0 | 0 | bench, r08 sign-off |
| Outline | 2:1, 46% starting utilization; die at most 69,215 um2 | 372.06 x 186.03 um (69,214 um2), fixed in the floorplan; 46.0% | r08 sign-off (goals), r07 floorplan |
| Pins | input west, output east, clock, reset and scan south | as required, bit 0 southmost; pin order in `doc/pin_order.csv` | floorplan check on r06 |
| Routing layers | M1 to M7 | routed on M2 to M7; 0 nets above M7 | r08 sign-off, 129f8e6 |
| Vt mix | SLVT at most 35% of cells | 3.1% of 182,577 logic cells | vt-mix on r06, a85c105 |
| Clock tree | port registers within 30 ps of the mean; clock slew at most 60 ps at TT | clock-pin slew at TT 48.9 ps at most over 15,276 register pins; port-register skew 42.9 ps at SS, 25.6 ps at TT, 20.3 ps at FF (the sign-off's figure; over the 30 ps budget at SS) | r08 sign-off, 129f8e6 |
| Static IR drop | at most 2% per rail, SRAMs at 3 mW | 1.25% on VSS, 1.19% on VDD, with the SoC's feed every 50 um | r08 sign-off, 129f8e6 |
| Cells | about 165,000 as placed; at most 495,000 after synthesis, buffers and ties aside | 160,253 after synthesis (the size check passes) | r08 sign-off, 129f8e6 |
| Coverage | 90% of lines and branches | 100% of 727 lines and 227 branches, 34 unreachable case items left out with reasons | r06 sign-off, b644d09; passes in r08's |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | r06 sign-off, b644d09; passes in r08's |
| Scan | 8 balanced chains, every flop but the synchronizer's two | 8 chains of 1,909 or 1,910 flops, 15,274 of 15,276 flops; shift simulation passes on the final netlist | floorplan check and scan shift on r06 |
| DRC, LVS, routing | clean | drc: 258 rules, clean; lvs: 0 shorts, 0 opens; routing: 0 violations, 0 of 182,994 nets open | r08 sign-off, 129f8e6 |
| Electrical | the library's limits | 8 input pins over the 320 ps slew limit at SS (worst 367.2 ps), the rest and capacitance within their limits at every corner; a trial of the finish stage's Vt swaps on that layout leaves 0 pins over (2afb117), not yet read by a sign-off run | r08 sign-off, 129f8e6 |
| Power | (workload at the signed-off period) | 97.7 mW at TT on the workload, each SRAM at 3 mW | r08 sign-off, 129f8e6 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on electrical (the 8 pins above); routing, lvs, slack and clocks failed only on pending rows that the same run showed were no longer needed, and which are removed | r08 sign-off, 129f8e6 |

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
CI's own run of the landing at commit cf6bb41 passed in 681 s (11 min 21 s), within the 20-minute aim; its machine's load is not known here.
A rehearsal of `.ci/run` at commit 2afb117 on a clean clone with an empty HOME gave `8 passed, 0 failed` in 28 min 29 s, beside the finish stage of a `make signoff` (28 min 39 s at 36afd11 beside an ECO routing run, 32 min 49 s at 36aac85, 39 min 21 s before the steps ran side by side); the commits after it change records and documents, which CI does not run. The rehearsals were over the 20-minute aim. The flow step takes most of it: synthesis, floorplan and global placement took 29 min 24 s in that rehearsal, beside the bench, coverage and mutants, and 19 min 1 s in run r08 on an otherwise idle machine; the early sign-off after them takes 3 to 3.5 min.

`make signoff` rebuilds the block from a clean checkout to GDS and the hand-off views, runs `signoff run signoff/srsc.toml` and the project's own checks on the final database, and ends with each verdict.
It runs outside CI. At run r08's stage times it adds up to about 7 h 50 min (2 h 1 min to global routing, 1 h 48 min of detailed routing, 2 h 11 min for the ECO stage, which repairs and then routes the whole block again, 19 min for the finish, 67 min for `signoff run` at 12 jobs and about half an hour for the views and the project's checks), more than one session, so a run resumes from the content-keyed stages in `build/`.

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
