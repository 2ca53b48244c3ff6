# Sorrel-SRSC

Sorrel-SRSC is the angle-delay SRS channel compressor of a 5G massive-MIMO baseband SoC.
It takes one user port's channel estimate at a time (32 antenna ports by 64 frequency points, 16-bit I/Q, two samples per beat on a valid-only AXI4-Stream), turns it into 64 beams by a spatial DFT, corner-turns it through two ping-pong sets of four 256x128 SRAMs, transforms every beam into 64 delay taps, and reports the strongest taps of the first 32 delays with the matrix's total power on a second stream.
It is one flat ASAP7 hard macro clocked at 1.0625 GHz (941 ps at SS), with eight `fakeram_256x128` macros, one matrix per 1,024 cycles and a fixed latency of 1,084 cycles.

![Placed design, run r04](runs/r04_placed.png)

The placed design of run r04 (commit 775d495), which run r05 took on: spatial DFT in blue on the west, the macro row with its channels, the delay IDFT in purple around the row, power, top-K and output framer on the east.

## Status

The block is **not signed off**.
The RTL is frozen at commit 775d495.
Run r05 (commits af59623 and e34a48e on the r04 placement) is the first full pass so far: the clock tree and global routing are done, with setup and hold met on the global routes, but detailed routing was stopped after its first pass with 41,696 violations, most of them on M2.
No routed database, GDS or final netlist exists yet, so the layout, extraction, power, IR, DRC, LVS and timing checks of `signoff run` have not run, and the hand-off views have not been built.
The block is flat, so its own timing is the flat timing.
What is closed and what is open stands in the table below and, with every figure, in `signoff/pending` and `runs/r05_routed.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | -0.1 ps on one endpoint after repair on the global routes; not extracted or signed off | r05 global route, af59623 |
| Hold | met at FF, 8 ps uncertainty | +10.0 ps over both corners after repair on the global routes; not extracted or signed off | r05 global route, af59623 |
| Throughput | one matrix per 1,024 cycles, at least 512 per 0.5 ms slot | 1,024 cycles (518 per slot at 941 ps) | bench workload, 5a2076d |
| Latency | fixed, at most 1,120 cycles | 1,084 for every matrix of every run | bench, 5a2076d |
| Corner-turn stalls | 0 | 0 | bench workload, 5a2076d |
| Outline | 2:1, 46% starting utilization | 372.06 x 186.03 um die, 46.0% | r04, 775d495; floorplan check on r05 |
| Pins | input west, output east, clock, reset and scan south | as required, bit 0 southmost | floorplan check on r05, e34a48e |
| Routing layers | M1 to M7 | global routing on M2 to M7, no overflow; detailed routing stopped after its first pass with 41,696 violations | r05, af59623 |
| Vt mix | SLVT at most 35% of cells | 2.9% SLVT after global routing | r05, af59623 |
| Clock tree | port registers within 30 ps of the mean; clock slew at most 60 ps at TT (sign-off) | port registers within 20 ps of the mean at SS, FF and TT; slew at TT 96 ps in the gated tree, and 343 ps at the SRAMs, which came to 52 ps with the repeater of e432a37 (placement parasitics) | r05 clock tree, af59623 and e432a37 |
| Static IR drop | at most 2% per rail, SRAMs at 3 mW | not run | open |
| Cells | about 52,000 as placed; at most 156,000 after synthesis, buffers and ties aside | 166,883 synthesized (160,250 without buffers and ties: the size check fails); 182,058 after global routing | r04, 775d495; r05 |
| Coverage | 90% of lines and branches | 100% of 727 lines and 227 branches, 34 unreachable case items left out with reasons | signoff coverage, 1e47093 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | signoff mutants, c21fc45 and 1e47093 |
| Scan | 8 balanced chains, every flop but the synchronizer's two | 8 chains of 1,909 or 1,910 flops, 15,274 of 15,276 flops; shift simulation passes | floorplan check and scan shift on r05's clock-tree netlist |
| Sign-off | SIGNOFF PASS | not run on a layout: no routed database yet | open |

The cell count is three times the plan's estimate, and the plan's lane rule would then pick 2 lanes, which the locked throughput and latency limits do not allow; the design stays at 4 lanes and the conflict is listed in `signoff/pending` (see `runs/r03_placed.rst`).
The size check misses its bar by 2.7% since the timing fixes of r04 (`runs/r04_placed.rst`).

## RTL freeze

The RTL is frozen at commit 775d495, the last commit that changed it.
The bench, coverage, mutants and the sign-off's logic checks pass on it, and run r05 took it into detailed routing without a finding in the RTL; the size check's 2.7% miss is the one report that may still call for an RTL change.
From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.

## Running it

Tools that the project needs, as installed on the build machine: the sign-off command `signoff`, Yosys (with its built-in `read_slang`), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and Python 3 (standard library only).
Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model self-test, checks that the committed cases match the generator, runs the four-state Icarus simulation, runs `signoff run signoff/srsc.toml --only lock,design,bench,coverage,mutants`, runs the flow through global placement with its own checks (unconstrained endpoints, constraints that match nothing, macros, supplies), runs `signoff run --early` on the placed database and the floorplan and scan check, and ends with a line `N passed, N failed`.
On this machine it takes about 32 minutes, over the 20-minute aim: synthesis and global placement of the full design take most of it.

`make signoff` rebuilds the block from a clean checkout to GDS and the hand-off views, runs `signoff run signoff/srsc.toml` and the project's own checks on the final database, and ends with each verdict.
It takes several hours and runs outside CI.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the bench on the RTL under `signoff` |
| `make synth floorplan global_place place cts grt route eco finish` | the flow stages; each is redone only when the content of its inputs changes |
| `make views` | hand-off views of the final database: Liberty at SS and FF, abstract LEF, GDS, netlist, SPEF and the mode SDCs |
| `make signoff` | the flow to GDS, the views, the sign-off command and the project's own checks |
| `make early`, `make floorplan-check`, `make vt-mix` | early sign-off, floorplan and scan targets, Vt mix of a database |
| `make fourstate` | the four-state Icarus run |
| `make scan-shift`, `make scan-shift-selftest` | shift simulation through all eight chains of the final netlist, and the same on a broken netlist, which must fail |
| `make clock-report` | clock insertion delay and skew at the slow, fast and typical corners, by register group and at the port registers |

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
