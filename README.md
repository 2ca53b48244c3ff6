# Sorrel-SRSC

Sorrel-SRSC is the angle-delay SRS channel compressor of a 5G massive-MIMO baseband SoC.
It takes one user port's channel estimate at a time (32 antenna ports by 64 frequency points, 16-bit I/Q, two samples per beat on a valid-only AXI4-Stream), turns it into 64 beams by a spatial DFT, corner-turns it through two ping-pong sets of four 256x128 SRAMs, transforms every beam into 64 delay taps, and reports the strongest taps of the first 32 delays with the matrix's total power on a second stream.
It is one flat ASAP7 hard macro clocked at 1.0625 GHz (941 ps at SS), with eight `fakeram_256x128` macros, one matrix per 1,024 cycles and a fixed latency of 1,084 cycles.

![Placed design, run r07](runs/r07_placed.png)

Run r07 as placed by `make` (the picture comes from `make flow-image`; runs r08 to r10 had the same stage inputs up to placement): the eight SRAMs in one row across the middle, the spatial DFT (blue) in the west behind the input pins, the delay IDFT (purple) above and below the row, power (orange), top-K (brown) and output framer (pink) in the east before the output pins; grey cells are those that synthesis named without their unit. Clock, reset and scan pins are on the south edge. The routed layout of run r10, drawn from its GDS with the signal layers M2 to M7 (`flow/gds_image.py`), is in `runs/r10_routed.png`.

## Status

**Run r10 gives `SIGNOFF PASS` for level `srsc`, and the block does not yet meet its specification on one figure: the port-register clock skew at SS.**
Run r10 is `make signoff` from a fresh clone with an empty `build/` (`runs/r10_make.rst`): synthesis to the ECO stage ran at commit cf6bb41, where the finish stage stopped on setup (-6.6 ps after the ECO stage's reroute), and the same make, fast-forwarded to commit abc8102 (the finish stage mends such paths by Vt swaps), took over from the ECO stage's content-keyed stamp and ran the finish stage, the views, `signoff run -j 12 --record` and the project's checks.
Every figure below is from that run, final database at commit abc8102, unless a row names another run.
Commit f219c2e adds a finish-stage step for the port-register skew and has not yet run in make: run r11, a fresh make at 9569aa1 on a machine about half as fast, repeated r10's build to detailed routing and was stopped before the ECO stage, and a trial of that step on its routed database passes the clock report at every corner (`runs/r11_make.rst`). Commit fd6e7a5 adds a step to the ECO stage that pads a clock gate whose branch the extraction reads early (the delay IDFT's, 24.5 ps at SS, behind the earliest port registers), and commit 7ee01a1 has it buffer the two nets whose slew the finish stage had only just mended by Vt swaps (319.5 ps of 320 in run r10); both were tried on the same database through legalization and have not yet run in make.

Closed in run r10: setup and hold at every corner in both modes, routing to 0 violations at the router's own pass count, drc, lvs, the electrical limits, the clock-pin slew, static drop with a margin under 2%, the size, the outline goal, the bench, coverage, mutants, equivalence, the four-state run, the Vt mix, the floorplan and scan check, and the scan shift through all 8 chains; `runs/signoff.csv` is written from it.
Open, each with its figure in `signoff/pending`:

| Pending row | Figure |
|---|---|
| `clock_report` | the specification's 30 ps budget for the port registers' skew, missed at SS alone in run r10: the sign-off reads 36.1 ps (`u_out_framer.tap_word[14][8]`, a scan-chain end; its own bar is 47.05 ps), and the project's clock report +31.2 ps on the output-stream registers (3 of 54 over), so the clock check of `make signoff` fails; TT 26.0 ps and FF 21.0 ps pass. The finish stage of f219c2e swaps the leaves of the port registers over +18 ps for SLVT; on run r11's routed database, outside make, that took the clock report at SS from +35.6 ps to -29.4 ps, a pass at every corner with 0.6 ps to spare on the early side, which the ECO stage's gate pad of fd6e7a5 addresses (`runs/r11_make.rst`). It closes only with a make run through sign-off |
| `dr_memory` | the router peaks at 47.6 GB (r10 and r11 route stage) and 47.3 GB (r10 ECO), the whole of this 48.3 GB machine: r10 used up to 5.5 GB of a swap file made by hand and r11 0.5 GB, so a machine of this kind without swap does not yet run `make signoff`; five attempts, none enough |

`signoff run signoff/srsc.toml --release -j 12` on run r10's results, from the release clone at commit 232fdd2 (which names the committed models under `[[rebuilt]]`), gave `SIGNOFF PASS srsc: 30 passed`, `rebuilt` and `record` among them. The sign-off does not count the project's own rows, so its release bars pass while the two rows above stay open.

| Target | Specification | Measured (run r10, abc8102, unless named) |
|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | setup +5.8 ps at SS in func (+226.5 ps at TT, +290.9 ps at FF); +1.37 ns at SS in shift |
| Hold | met at every corner, 8 ps uncertainty | +8.2 ps at SS, +11.0 ps at TT, +5.8 ps at FF, in both modes |
| Throughput | one matrix per 1,024 cycles, at least 512 per 0.5 ms slot | 1,024 cycles (518.9 per slot at 941 ps) |
| Latency | fixed, at most 1,120 cycles | 1,084 for every matrix of every run |
| Corner-turn stalls | 0 | 0 |
| Outline | 2:1, 46% starting utilization; die at most 69,215 um2 | 372.06 x 186.03 um (69,214 um2), fixed in the floorplan; 50.1% of the core as placed |
| Pins | input west, output east, clock, reset and scan south | as required, bit 0 southmost; pin order in `doc/pin_order.csv`, which the floorplan check and `make views` compare with the database |
| Routing layers | M1 to M7 | routed on M2 to M7; 0 nets above M7 |
| Vt mix | SLVT at most 35% of cells | 2.0% of 182,229 cells (`make vt-mix` on the final database) |
| Clock tree | port registers within 30 ps of the mean; clock slew at most 60 ps at TT | clock-pin slew at TT 51.7 ps at most over 15,276 register pins, 31.0 ps at the SRAMs; port-register skew 36.1 ps at SS (**over the budget**), 26.0 ps at TT, 21.0 ps at FF (sign-off); the project's clock report: +31.2 ps at SS on the output registers (**fails**), +15.9 ps on the input registers |
| Static IR drop | at most 2% per rail, SRAMs at 3 mW | 1.26% on VSS, 1.19% on VDD, with the SoC's feed every 50 um |
| Cells | about 165,000 as placed; at most 495,000 after synthesis, buffers and ties aside | 160,253 after synthesis (the size check passes), 182,229 placed |
| Coverage | 90% of lines and branches | 100% of lines and branches, 34 unreachable case items left out with reasons |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 |
| Scan | 8 balanced chains, every flop but the synchronizer's two | 8 chains of 1,909 or 1,910 flops, 15,274 of 15,276 flops; shift simulation passes on the final netlist (3,852 shift cycles) |
| DRC, LVS, routing | clean | drc: 258 rules on 145 of the die's 722 windows, 0 violations; lvs: 0 shorts, 0 opens; routing: 0 violations, 0 of 183,050 nets open |
| Electrical | the library's limits | 0 pins over at every corner; worst slew 319.5 ps against 320 ps at SS |
| Power | (workload at the signed-off period) | 97.7 mW at TT on the workload, 1.13 mW of it leakage and 9.0 mW the clock network, each SRAM at 3 mW; leakage at SS 1.82 mW (run r11's routed database, SRAMs at their single-corner 1.03 mW) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not applicable in this run) |

The sign-off checks drc on a sample of windows (its note: 145 of 722); the rest of the die was not run through the deck.
The planned size was corrected at the RTL freeze: the first estimate was 52,000 cells, the first full synthesis measured three times it, and the design keeps 4 lanes at the planned rate, since the limits held the 4-lane throughput and latency (specification, section Sizing parameter).

## Release 1.0

Release 1.0 is not made yet. The sign-off's release bars pass on run r10, but the project's own clock report fails at SS and the route and ECO stages still need swap on a 48 GB machine (the two rows above), and the release waits for both.
What it is to hand over is built and checked: `make signoff` builds every view of issue 10 from the final database into `build/flow/results/asap7/srsc/base/views` (`make views` alone on an existing final database), and run r10's views all passed their own checks (`doc/integration.rst`, section Hand-off views).
The timing models that it hands over are committed as `views/srsc_SS.lib` and `views/srsc_FF.lib` from run r10 and named under `[[rebuilt]]`, so every later sign-off run compares its own models with them.
Known limitations: the port-register skew at SS above, the router's memory above, SRAMs without layout (the platform's `fakeram_256x128` has none), and what `doc/integration.rst` lists under What was not checked.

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
CI's own run of the landing at commit 9569aa1 passed in 661 s (11 min 1 s), within the 20-minute aim; its machine's load is not known here.
Rehearsals of `.ci/run` on clean clones with an empty HOME on run r11's machine, about half as fast as r10's, gave `8 passed, 0 failed` in 28 min 30 s (1,710 s) at commit f219c2e beside that run's global placement and placement, and in 22 min 28 s (1,348 s) at commit 0041db7 beside a trial of the ECO stage; the aim is not met on that machine under load.
At commit b0bdb36, with nothing else running there, it gave `8 passed, 0 failed` in 27 min 0 s (1,620 s), of which the flow step (synthesis, floorplan and global placement of the full block) took 23 min 18 s alone, so on a machine of that speed synthesis and global placement by themselves exceed the 20-minute aim.
A rehearsal of `.ci/run` at commit 232fdd2 on a clean clone with an empty HOME gave `8 passed, 0 failed` in 18 min 54 s (1,134 s) beside run r10's `signoff run` at 12 jobs: the flow step took 17 min 24 s of it, synthesis to global placement, while the bench, coverage and mutants (5 min 38 s) ran beside it.
Earlier rehearsals on a machine about half as fast were over the aim: 28 min 29 s at 2afb117 beside the finish stage of a `make signoff` (28 min 39 s at 36afd11 beside an ECO routing run, 32 min 49 s at 36aac85, 39 min 21 s before the steps ran side by side). The flow step takes most of the time: synthesis, floorplan and global placement took 29 min 24 s in the 2afb117 rehearsal and 19 min 1 s in run r08 on an otherwise idle machine of that kind; the early sign-off after them takes 1.5 to 3.5 min.

`make signoff` rebuilds the block from a clean checkout to GDS and the hand-off views, runs `signoff run signoff/srsc.toml` and the project's own checks on the final database, and ends with each verdict.
It runs outside CI. Run r10 on this machine (15 cores, 48 GB) adds up to about 4 h from a clean checkout: 53 min to global routing, 51 min of detailed routing, 69 min for the ECO stage, which repairs and then routes the whole block again, 12 min for the finish, 9 min for the views, 37 min for `signoff run` at 12 jobs and 7 min for the project's checks. Run r11's stages through routing took 3 h 36 min on a machine about half as fast (r10: 1 h 44 min), and run r08's stages on such a machine added up to about 7 h 50 min, more than one session; a run resumes from the content-keyed stages in `build/`. The route and ECO stages need about 48 GB and, on a 48 GB machine, a swap file (`dr_memory`).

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
| `views/` | the Liberty models at SS and FF that the release hands over, written by `make views` (run r10) and compared with each run's own by the sign-off |
| `doc/` | specification, interface description, design review, integration notes |
| `runs/` | the runs table and a record of each run that decided something |
