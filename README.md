# Sorrel-SRSC

Sorrel-SRSC is the angle-delay SRS channel compressor of a 5G massive-MIMO baseband SoC.
It takes one user port's channel estimate at a time (32 antenna ports by 64 frequency points, 16-bit I/Q, two samples per beat on a valid-only AXI4-Stream), turns it into 64 beams by a spatial DFT, corner-turns it through two ping-pong sets of four 256x128 SRAMs, transforms every beam into 64 delay taps, and reports the strongest taps of the first 32 delays with the matrix's total power on a second stream.
It is one flat ASAP7 hard macro clocked at 1.0625 GHz (941 ps at SS), with eight `fakeram_256x128` macros, one matrix per 1,024 cycles and a fixed latency of 1,084 cycles.

![Routed design, run r06](runs/r06_routed.png)

The routed design of run r06 (sign-off at commit b644d09), signal layers M2 to M7: the macro row across the middle, the spatial DFT on the west, the delay IDFT, power, top-K and output framer on the east.

## Status

The block is **not signed off**.
The RTL is frozen at commit 775d495.
Run r06 is the first routed layout: r05's clock tree and global routes (commits af59623 and e34a48e on the r04 placement), SRAM clock repeaters and global routing again (970b37d), detailed routing capped at five passes, which left 8 violations, fill, the final report and the GDS.
The first whole `signoff run` on it, in both modes at every corner, took 90 minutes and ends SIGNOFF FAIL, since its misses were not yet listed as pending when it ran; they now are, each with its figure, in `signoff/pending`. 22 checks pass (design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, drc, corners, parasitics, electrical, power, sdc, constrained, exceptions, goals and lock); routing, lvs, slack, clocks and ir fail and size is open; antenna, frozen, rebuilt, levels, faults and record have nothing to judge. The routing and lvs misses are the router's last 8 violations, and the ECO stage that should mend them and the last timing misses has not run.
Run r06 is not yet what `make` builds from a clean checkout, which builds the clock tree again from the placement with the SRAM repeater of commit e432a37; from a clean checkout the flow has run through global placement (in CI), and its later stages only in the work folders of runs r05 and r06.
The block is flat, so its own timing is the flat timing.
What is closed and what is open stands in the table below and, with every figure, in `signoff/pending` and `runs/r06_routed.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | setup -17.2 ps at SS in func, 61 of 31,685 endpoints (-0.38 ns); met in shift and at TT and FF | r06 sign-off, b644d09 |
| Hold | met at every corner, 8 ps uncertainty | -24.8 ps at SS (40 endpoints), -16.4 ps at TT (51), -22.1 ps at FF (362, SRAM write data), in both modes | r06 sign-off, b644d09 |
| Throughput | one matrix per 1,024 cycles, at least 512 per 0.5 ms slot | 1,024 cycles (518 per slot at 941 ps) | bench, r06 sign-off |
| Latency | fixed, at most 1,120 cycles | 1,084 for every matrix of every run | bench, r06 sign-off |
| Corner-turn stalls | 0 | 0 | bench, r06 sign-off |
| Outline | 2:1, 46% starting utilization | 372.06 x 186.03 um die, 46.0%; 50% after routing | r04, 775d495; floorplan check on r06 |
| Pins | input west, output east, clock, reset and scan south | as required, bit 0 southmost | floorplan check on r06 |
| Routing layers | M1 to M7 | routed on M2 to M7; 8 router violations left, one of them the short that lvs finds | r06 |
| Vt mix | SLVT at most 35% of cells | 3.1% of 182,577 logic cells | vt-mix on r06, a85c105 |
| Clock tree | port registers within 30 ps of the mean; clock slew at most 60 ps at TT (sign-off) | port registers within 17 ps (input) and 40 ps (output, over the 30 ps budget; within the sign-off's 5%) of the mean at SS, within 22 ps at TT and FF; clock-pin slew at TT 84.6 ps at one of 15,276 register pins, the rest at most 60 | r06 sign-off and clock report, b644d09 |
| Static IR drop | at most 2% per rail, SRAMs at 3 mW | 2.14% on VSS, 2.05% on VDD, next to the macro row | r06 sign-off, b644d09 |
| Cells | about 52,000 as placed; at most 156,000 after synthesis, buffers and ties aside | 160,250 after synthesis without buffers and ties (the size check fails); 182,577 logic cells as routed | r04, 775d495; r06 |
| Coverage | 90% of lines and branches | 100% of 727 lines and 227 branches, 34 unreachable case items left out with reasons | r06 sign-off, b644d09 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | r06 sign-off, b644d09 |
| Scan | 8 balanced chains, every flop but the synchronizer's two | 8 chains of 1,909 or 1,910 flops, 15,274 of 15,276 flops; shift simulation passes on the final netlist | floorplan check and scan shift on r06 |
| DRC, LVS, routing | clean | drc passes; routing finds the router's 8 violations and lvs the one short among them | r06 sign-off, b644d09 |
| Power | (workload at the signed-off period) | 126.1 mW, each SRAM at 3 mW | r06 sign-off, b644d09 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing, lvs, slack, clocks and ir fail, size open; 22 checks pass | r06 sign-off, b644d09 |

The cell count is three times the plan's estimate, and the plan's lane rule would then pick 2 lanes, which the locked throughput and latency limits do not allow; the design stays at 4 lanes and the conflict is listed in `signoff/pending` (see `runs/r03_placed.rst`).
The size check misses its bar by 2.7% since the timing fixes of r04 (`runs/r04_placed.rst`).

## RTL freeze

The RTL is frozen at commit 775d495, the last commit that changed it.
The bench, coverage, mutants and the sign-off's logic checks pass on it, and run r06 took it to a routed GDS and a whole sign-off run without a finding in the RTL (its misses are in timing, clock slew, drop and routing); the size check's 2.7% miss is the one report that may still call for an RTL change.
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
