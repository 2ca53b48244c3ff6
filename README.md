# Sorrel-SRSC

Sorrel-SRSC is the angle-delay SRS channel compressor of a 5G massive-MIMO baseband SoC.
It takes one user port's channel estimate at a time (32 antenna ports by 64 frequency points, 16-bit I/Q, two samples per beat on a valid-only AXI4-Stream), turns it into 64 beams by a spatial DFT, corner-turns it through two ping-pong sets of four 256x128 SRAMs, transforms every beam into 64 delay taps, and reports the strongest taps of the first 32 delays with the matrix's total power on a second stream.
It is one flat ASAP7 hard macro clocked at 1.0625 GHz (941 ps at SS), with eight `fakeram_256x128` macros, one matrix per 1,024 cycles and a fixed latency of 1,084 cycles.

![Placed design, run r04](runs/r04_placed.png)

The placed design of run r04 (commit 775d495): spatial DFT in blue on the west, the macro row with its channels, the delay IDFT in purple around the row, power, top-K and output framer on the east.

## Status

The block is **not signed off**.
The RTL, reference model, testbench, constraints and flow through detailed placement are in place and pass CI; the clock tree, routing, GDS, hand-off views and the full `signoff run` are still open.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | WNS -9.5 ps, TNS -0.10 ns after detailed placement, ideal clock (within the 47 ps allowed before the clock tree) | r04, 775d495 |
| Hold | met at FF, 8 ps uncertainty | -5.8 ps at FF after placement, before hold repair | r04, 775d495 |
| Throughput | one matrix per 1,024 cycles, at least 512 per 0.5 ms slot | 1,024 cycles (518 per slot at 941 ps) | bench workload, 11987e7 |
| Latency | fixed, at most 1,120 cycles | 1,084 for every matrix of every run | bench, 11987e7 |
| Corner-turn stalls | 0 | 0 | bench workload, 11987e7 |
| Outline | 2:1, 46% starting utilization | 372.06 x 186.03 um die, 46.0% | r04, 775d495 |
| Pins | input west, output east, clock, reset and scan south | as required, bit 0 southmost | r04 floorplan check |
| Routing layers | M1 to M7 | M7 is the top routing layer of the flow; not routed yet | r04 |
| Vt mix | SLVT at most 35% of cells | 0.1% SLVT after placement | r04, 775d495 |
| Static IR drop | at most 2% per rail, SRAMs at 3 mW | not run | open |
| Cells | about 52,000 as placed; at most 156,000 after synthesis, buffers and ties aside | 166,883 synthesized (160,250 without buffers and ties: the size check fails) | r04, 775d495 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | signoff mutants, c21fc45 |
| Sign-off | SIGNOFF PASS | not run: no routed layout | open |

The cell count is three times the plan's estimate, and the plan's lane rule would then pick 2 lanes, which the locked throughput and latency limits do not allow; the design stays at 4 lanes and the conflict is listed in `signoff/pending` (see `runs/r03_placed.rst`).
The size check misses its bar by 2.7% since the timing fixes of r04 (`runs/r04_placed.rst`), and the clock-tree trial on r04 converges in setup but not yet in hold (`runs/r04_cts.rst`).
The block is flat, so its own timing is the flat timing.

## Running it

Tools that the project needs, as installed on the build machine: the sign-off command `signoff`, Yosys (with its built-in `read_slang`), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and Python 3 (standard library only).
Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model self-test, checks that the committed cases match the generator, runs the four-state Icarus simulation, runs `signoff run signoff/srsc.toml --only lock,design,bench,mutants`, runs the flow through global placement with its own checks (unconstrained endpoints, constraints that match nothing, macros, supplies), runs `signoff run --early` on the placed database and the floorplan and scan check, and ends with a line `N passed, N failed`.
On this machine it takes 35 to 40 minutes, over the 20-minute aim: synthesis and global placement of the full design take most of it.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the bench on the RTL under `signoff` |
| `make synth floorplan global_place place cts route finish` | the flow stages; each is redone only when the content of its inputs changes |
| `make early`, `make floorplan-check`, `make vt-mix` | early sign-off, floorplan and scan targets, Vt mix of a database |
| `make fourstate` | the four-state Icarus run |

`build/` holds every result and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `srsc` |
| `tb/` | the self-checking bench, the project's own SRAM model, the four-state bench, behavioural cell models for Icarus |
| `model/` | the bit-exact Python reference model, its self-test and the case generator |
| `tests/cases/` | generated cases (input lines, expected beats with their cycles, latency references) |
| `constraints/` | SDC by mode: `srsc_func.sdc`, `srsc_shift.sdc`, and `srsc_flow.sdc` for the flow |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl for floorplan, macros, pins, power grid, scan and clock tree |
| `scripts/` | the project's own checks: floorplan and scan targets, four-state run, Vt mix, CI |
| `signoff/` | `srsc.toml`, the locked `srsc.limits.toml`, and `pending` |
| `doc/` | specification, interface description, design review, integration notes |
| `runs/` | the runs table and a record of each run that decided something |
