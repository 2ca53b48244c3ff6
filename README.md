# Sorrel-SRSC

Sorrel-SRSC is the angle-delay SRS channel compressor of a 5G massive-MIMO baseband SoC.
It takes one user port's channel estimate at a time (32 antenna ports by 64 frequency points, 16-bit I/Q, two samples per beat on a valid-only AXI4-Stream), turns it into 64 beams by a spatial DFT, corner-turns it through two ping-pong sets of four 256x128 SRAMs, transforms every beam into 64 delay taps, and reports the strongest taps of the first 32 delays with the matrix's total power on a second stream.
It is one flat ASAP7 hard macro clocked at 1.0625 GHz (941 ps at SS), with eight `fakeram_256x128` macros, one matrix per 1,024 cycles and a fixed latency of 1,084 cycles.

![Final placement, run r17](runs/r17_placed.png)

Run r17's final placement, drawn by its `make signoff` (`make flow-image FLOW_IMAGE_ODB=6_final.odb`, `runs/r17_make.rst`), each cell coloured by the unit that it serves (`flow/layout_image.py` follows the netlist from the cells that carry a unit's name): the eight SRAMs in one row across the middle, the spatial DFT in the west behind the input pins, the corner turn between the SRAMs, the delay IDFT above and below the row, power, top-K and output framer in the east before the output pins; clock, reset and scan pins are on the south edge. Run r12's routed GDS picture is `runs/r12_routed.png`.

## Status

**Run r17 gives `SIGNOFF PASS srsc: 29 passed` (not applicable: frozen, antenna, levels, faults, record), and every project check passes: the block is signed off with main's flow. The hold margin that the hand-off aims at stays open (below).**
Run r17 (`runs/r17_make.rst`) is `SIGNOFF_CORES=8 SIGNOFF_RECORD=1 make signoff` in a fresh clone with an empty `build/`, on a machine of this kind (15 cores, 47 GB, no swap), started at commit 885c18c and started again in the same clone at commit 597bd53 when the route stage had written its stamp (commit ce61eac had added `flow/eco_slew.tcl` to the ECO stage's inputs, a list that the running make had already read); every stage up to detailed routing was then up to date by its content stamp, so the flow is commit 597bd53's.
The views, the sign-off and the project's checks ran on the files of commit 3549eb6, which commits the Liberty models that the run built. The first start ran 2 h 13 min 48 s, to the end of detailed routing; the restart ran 2 h 34 min 55 s and exited 0 (`/usr/bin/time`, 29.3 GB largest process).

    signoff: PASS flow
    signoff: PASS views
    signoff: PASS picture
    signoff: PASS command
    signoff: PASS fourstate
    signoff: PASS vt_mix
    signoff: PASS floorplan
    signoff: PASS scan_shift
    signoff: PASS clock
    SIGNOFF PASS srsc: 29 passed; not applicable: frozen, antenna, levels, faults, record

`runs/signoff.csv` is written from this run (`--record`), and every figure below is run r17's unless a row names another run.
Run r12 (`runs/r12_make.rst`, commit 4b001ec) was the last run before it to give `SIGNOFF PASS`; its layout is not main's, since the RTL changed.

The stages through detailed routing repeat run r14's (the synthesised netlist and the placed, tree and routed-and-filled databases have the same MD5 sums as run r14's; the global-route database differs in its bytes while its log differs only in run times), and the ECO stage's first two rounds repeat run r16's.
The ECO stage first moves every register clock pin whose slew at SS is over 63 ps to the nearest leaf of its clock gate and depth, in a round of its own that routes only those leaves (`flow/clock_leaves.tcl`); it then swaps the late port leaves, repairs once on the extraction (hold to 12 ps beyond the uncertainty), and routes only the nets that the repair touched; on its own routed wires it makes the clock trims and gives each net with a pin over 95% of its slew limit a copy of its driver for its far loads, in one more round routed like the repair's (`flow/eco_slew.tcl`), without another timing repair; its last round only reports. The finish stage makes the trims and its Vt swaps again on its own extraction, and lists any pin that stays over its slew limit for the sign-off's electrical check (specification, sections ECO stage and Finish stage).
In run r17 the slew round copied the drivers of `net44054` (run r16's miss: 321.8 ps at FF) and `net44065`, and the sign-off's worst slew is now 297.7 ps at FF; the finish stage swapped 13 drivers to SLVT where run r16's swapped 115.

Since run r12, the output stream is gated by the reset synchronizer's second stage, so in the RTL it is 0 in every cycle whose closing edge sees `rst_n` low (interface description, section Reset), and in the layout it falls 410.2 ps after `rst_n` at SS, a path that no timing check covers (integration notes, section Reset); also, `make signoff` exits 1 when any check fails or when the sign-off's last verdict is not `SIGNOFF PASS`.

Closed in run r17: the slew at every corner (run r16's miss), the clock-pin slew at TT (run r14's miss), setup and hold at every corner in both modes, routing to 0 violations, drc, lvs, capacitance, the port-register skew at every corner, static drop under 2%, the size, the outline goal, the bench, coverage, mutants, equivalence, the gate-level runs, the crossings, and the project's four-state run, Vt mix, floorplan and scan check, scan shift simulation through all 8 chains, and the clock report.

**Open: the hold margin of the hand-off.** Run r17's hold is met with +2.3 ps at FF, +11.4 ps at SS and +15.4 ps at TT beyond the 8 ps uncertainty, short of the +6 ps that the hand-off aims at, since hold inside a block reads 4 to 6 ps worse in flat timing.
As in runs r13 to r16, the ECO stage pads the delay IDFT's clock gate so that its branch stands near the free registers at SS, which leaves it late at FF, and the finish stage's SLVT gate brings hold at FF only to +2.3 ps. Balancing that branch at both corners in the clock tree, or repairing hold into it with a larger margin at FF, is the next step; release 1.1 is not made, and `signoff run --release` has not been run on run r17.

| Target | Specification | Measured (run r17, flow at 597bd53, sign-off at 3549eb6, unless named) |
|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | setup +5.1 ps at SS in func (+255.6 ps at TT, +363.4 ps at FF on register paths; +246.3 and +307.2 ps at the output ports); in shift +6.65 ns at SS on register setup, and +1.33 ns on the recovery check of the synchronizer's clears from `rst_n`, the report's shift figure |
| Hold | met at every corner, 8 ps uncertainty | +11.4 ps at SS, +15.4 ps at TT, +2.3 ps at FF, in both modes |
| Throughput | one matrix per 1,024 cycles, at least 512 per 0.5 ms slot | 1,024 cycles (518.9 per slot at 941 ps) |
| Latency | fixed, at most 1,120 cycles | 1,084 for every matrix of every run |
| Corner-turn stalls | 0 | 0 |
| Outline | 2:1, 46% starting utilization; die at most 69,215 um2 | 372.06 x 186.03 um (69,214 um2), fixed in the floorplan; 46.00% starting utilization (floorplan check) |
| Pins | input west, output east, clock, reset and scan south | as required, bit 0 southmost; pin order in `doc/pin_order.csv`, which the floorplan check (153 pins in order) and `make views` compare with the database |
| Routing layers | M1 to M7 | routed on M2 to M7; 0 nets above M7 |
| Vt mix | SLVT at most 35% of cells | 1.6% of 181,036 cells (`make vt-mix` on the final database) |
| Clock tree | port registers within 30 ps of the mean; clock slew at most 60 ps at TT | port-register skew 16.7 ps at SS, 19.0 ps at TT, 25.5 ps at FF (sign-off, 137 registers); the project's clock report: inputs -8.6 to +8.6 ps and outputs -9.7 to +16.7 ps at SS, -12.8 to +25.5 and -18.9 to +24.1 ps at FF, -9.4 to +19.0 and -15.4 to +14.7 ps at TT (139 registers); clock-pin slew at TT 56.8 ps at worst, 0 of 15,276 register pins over 60 ps |
| Static IR drop | at most 2% per rail, SRAMs at 3 mW | 1.23% on VSS, 1.14% on VDD, with the SoC's feed every 50 um |
| Cells | about 165,000 as placed; at most 495,000 after synthesis, buffers and ties aside | 160,307 after synthesis, buffers and ties aside (the count that the size check judges), 181,036 placed |
| Coverage | 90% of lines and branches | 100% of lines and branches, 34 unreachable case items left out with reasons |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 |
| Scan | 8 balanced chains, every flop but the synchronizer's two | 8 chains of 1,909 or 1,910 flops, 15,274 of 15,276 flops (`make views`' scan description and the floorplan check); shift simulation on the final netlist passes inside `make signoff` (3,852 shift cycles, every flop in place) |
| DRC, LVS, routing | clean | drc: 258 rules on 145 of the die's 722 windows, 0 violations; lvs: 0 shorts, 0 of 181,854 nets open; routing: 0 violations, 0 of 181,852 signal nets open |
| Electrical | the library's limits | 0 pins over the slew limit: 301.9 ps at worst at SS, 291.0 ps at TT, 297.7 ps at FF against 320 ps; 0 pins over the capacitance limit |
| Power | (workload at the signed-off period) | 96.9 mW at TT on the workload, each SRAM at 3 mW; leakage 1.77 mW at SS, 0.74 mW of it the standard cells, 1.12 mW at TT (`make leakage` on the final database, SRAMs at their single-corner 1.03 mW) |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed (frozen, antenna, levels, faults and record not applicable) |

Two cell counts after synthesis appear: the synthesised netlist has 166,937 instances, the eight SRAMs and 166,929 standard cells, and `runs/signoff.csv` records the standard cells as `synth_cells`; 6,620 of them are buffers and 2 are ties, and the 160,307 left are the count in the table, the one that the size check judges against its bar of buffers and ties aside. The figures were counted from run r14's synthesised netlist (`1_2_yosys.v`), which run r17's synthesis repeated byte for byte; the 54 more than runs r07 to r13 are the output gates.
The sign-off checks drc on a sample of windows (its note: 145 of 722); the rest of the die was not run through the deck.
Paths that touch the SRAMs are estimates, since their timing views are typical only (the sign-off's note).
The planned size was corrected at the RTL freeze: the first estimate was 52,000 cells, the first full synthesis measured three times it, and the design keeps 4 lanes at the planned rate, since the limits held the 4-lane throughput and latency (specification, section Sizing parameter).

## Release 1.0

Main has moved on since release 1.0: its route and ECO stages route pass by pass and the ECO stage routes only the nets that its repair touched, and its RTL gates the output stream, so `views/` holds run r17's Liberty models (commit 3549eb6), which run r17's sign-off signs off, and the figures above are run r17's; release 1.1 waits for the hold margin above.

**Release 1.0 is commit d1f410d** (tag `v1.0`): its README, runs table and integration notes carry run r11's figures, and `views/` holds the Liberty models that run built.

- Sign-off verdict: `signoff run signoff/srsc.toml --release -j 12` on run r11's results, from a clone at d1f410d with its own output folder, gave `SIGNOFF PASS srsc: 30 passed; not applicable: frozen, antenna, levels, faults`, with `rebuilt` 2 of 2 and `record` 21 of 21, in 1 h 6 min 43 s (`runs/r11_make.rst`, section Release bars).
- Run: r11, `make signoff` from a fresh clone, final database at commit 746bdfe, taken up at commit cff0680 from the finish stage's stamp (`runs/r11_make.rst`, section The make at cff0680): `SIGNOFF PASS srsc: 29 passed`, and PASS from flow, views, command, fourstate, vt_mix, floorplan, scan_shift and clock.
- An earlier `--release` run on the same results, from a clone at commit 84479c4, gave the same verdict; the sign-off does not count the project's own rows.
- Views: `make signoff` builds them from the final database, and `make views` alone on an existing one, into `build/flow/results/asap7/srsc/base/views`: `srsc.gds`, `srsc.lef`, `srsc_SS.lib` and `srsc_FF.lib` (committed as `views/srsc_SS.lib` and `views/srsc_FF.lib`, named under `[[rebuilt]]`), `srsc.v` (scan-inserted netlist), `srsc.spef` (the flow's extraction; the kit has one set of extraction rules, so one file serves every corner; with `VIEWS_SPEF_DIR`, `srsc_SS.spef`, `srsc_TT.spef` and `srsc_FF.spef` from the sign-off's extraction), the stand-alone SDCs `srsc_func_{SS,TT,FF}.sdc` and `srsc_shift_{SS,TT,FF}.sdc`, `srsc_pins.csv` (compared with the committed `doc/pin_order.csv`) and `srsc_scan.txt`; each view's own check passed in run r11 (`doc/integration.rst`, section Hand-off views).
- Known limitations:
  - `dr_memory` (release 1.0's flow only): detailed routing in the route and ECO stages peaks at about 47.8 GB, so `make signoff` at d1f410d needs a machine with more than 48 GB or a swap file; main's flow from c29c372 peaks at 28.0 and 32.6 GB (run r12) and needs neither.
  - The SRAMs are the platform's `fakeram_256x128`: no layout (empty cells in the GDS) and typical-only timing views, so paths that touch them are estimates.
  - The sign-off's drc ran the deck on 145 of the die's 722 windows.
  - Hold at FF has the smallest margin, +2.2 ps beyond the 8 ps hold uncertainty (+1.7 ps in run r12); the SoC should time hold flat across both edges.
  - What `doc/integration.rst` lists under What was not checked: flat timing with the neighbours, the models against flat paths, the abstract in an SoC tool, the SDCs in other tools, the scan description in ATPG and capture simulation, the SRAMs' leakage at SS and the SoC grid's drop.

## RTL freeze

The RTL was frozen at commit 775d495.
The bench, coverage, mutants and the sign-off's logic checks pass on it, and run r06 took it to a routed GDS and a whole sign-off run without a finding in the RTL (its misses are in timing, clock slew, drop and routing). The size check passes against the corrected plan, and the worst setup path of r06 (in the top-K list) is taken up by sizing its scan flop in the flow, so no report calls for an RTL change.
From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.
The one change since is commit d151a5e: the output stream went on for three cycles with `rst_n` low, against the AXI4-Stream rule that TVALID is low during reset, so the output registers now drive their pins through an AND gate with the reset synchronizer's second stage (case reset_cut, design review R13).

## Running it

Tools that the project needs, as installed on the build machine: the sign-off command `signoff`, Yosys (with its built-in `read_slang`), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3 (standard library only), and the allocator jemalloc (Debian's `libjemalloc2`), which detailed routing and the ECO stage preload so that the router hands its memory back after each batch of workers (`flow/flow.mk`; the stages stop if it is missing). It does not lower the router's peak; routing pass by pass with larger workers in the passes that route every net does (`flow/route_passes.tcl`).
Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model self-test, checks that the committed cases match the generator, runs the four-state Icarus simulation, runs `signoff run signoff/srsc.toml --only lock,design,bench,coverage,mutants`, runs the flow through global placement with its own checks (unconstrained endpoints, constraints that match nothing, macros, supplies), runs `signoff run --early` on the placed database and the floorplan and scan check, and ends with a line `N passed, N failed`.
Independent checks run side by side, and each step prints its start, end and seconds.
CI's own run of the landing at commit 9569aa1 passed in 661 s (11 min 1 s), within the 20-minute aim; its machine's load is not known here.
Rehearsals of `.ci/run` on clean clones with an empty HOME on run r11's machine, about half as fast as r10's, gave `8 passed, 0 failed` in 28 min 30 s (1,710 s) at commit f219c2e beside that run's global placement and placement, and in 22 min 28 s (1,348 s) at commit 0041db7 beside a trial of the ECO stage; the aim is not met on that machine under load.
At commit f9a6bee, at lower priority beside run r11's `signoff run` at 12 jobs, it gave `8 passed, 0 failed` in 37 min 34 s (2,254 s). At commit d1f410d, at lower priority beside the release run's `signoff run --release` at 12 jobs, it gave `8 passed, 0 failed` in 37 min 19 s (2,239 s), of which the flow step took 34 min 7 s.
At commit a51c988, with nothing else running, it gave `8 passed, 0 failed` in 17 min 13 s (1,033 s).
At commit 597bd53, at lower priority beside run r17's ECO stage, it gave `8 passed, 0 failed` in 15 min 40 s (940 s).
At commit e2829c9, with nothing else running, it gave `8 passed, 0 failed` in 15 min 12 s (912 s); its clone had no folder beside it that the sign-off's lock check compares with, so that check reported not applicable there.
At commit 2cc937a, at lower priority beside run r16's ECO stage (its router at 12 threads), it gave `8 passed, 0 failed` in 22 min 32 s (1,351 s).
At commit 91824dd, at lower priority beside run r14's `signoff run`, it gave `8 passed, 0 failed` in 22 min 43 s (1,363 s), and at d47b4c1 beside run r14's flow stages in 20 min 26 s (1,226 s).
At commit c29c372, at lower priority beside run r12's ECO stage (its router at 12 threads), it gave `8 passed, 0 failed` in 36 min 45 s (2,205 s), of which the flow step took 32 min 5 s.
At commit b0bdb36, with nothing else running there, it gave `8 passed, 0 failed` in 27 min 0 s (1,620 s), of which the flow step (synthesis, floorplan and global placement of the full block) took 23 min 18 s alone, so on a machine of that speed synthesis and global placement by themselves exceed the 20-minute aim.
A rehearsal of `.ci/run` at commit 232fdd2 on a clean clone with an empty HOME gave `8 passed, 0 failed` in 18 min 54 s (1,134 s) beside run r10's `signoff run` at 12 jobs: the flow step took 17 min 24 s of it, synthesis to global placement, while the bench, coverage and mutants (5 min 38 s) ran beside it.
Earlier rehearsals on a machine about half as fast were over the aim: 28 min 29 s at 2afb117 beside the finish stage of a `make signoff` (28 min 39 s at 36afd11 beside an ECO routing run, 32 min 49 s at 36aac85, 39 min 21 s before the steps ran side by side). The flow step takes most of the time: synthesis, floorplan and global placement took 29 min 24 s in the 2afb117 rehearsal and 19 min 1 s in run r08 on an otherwise idle machine of that kind; the early sign-off after them takes 1.5 to 3.5 min.

`make signoff` rebuilds the block from a clean checkout to GDS and the hand-off views, runs `signoff run signoff/srsc.toml` and the project's own checks on the final database, and ends with each verdict.
It exits 1 when any check fails or when the sign-off's last verdict line is missing or is not `SIGNOFF PASS`.
It runs outside CI. Run r10 on a machine of this kind (15 cores, 48 GB) added up to about 4 h from a clean checkout: 53 min to global routing, 51 min of detailed routing, 69 min for the ECO stage, which repairs and then routes the whole block again, 12 min for the finish, 9 min for the views, 37 min for `signoff run` at 12 jobs and 7 min for the project's checks. Run r11, on a machine about half as fast, took 3 h 36 min through routing (r10: 1 h 44 min), 1 h 38 min for the ECO stage, and 2 h 7 min from the ECO stage's stamp to the end (finish, views, 71 min of `signoff run` at 12 jobs, and the project's checks), more than one session in all; a run resumes from the content-keyed stages in `build/`. Run r12, on r11's machine with its swap turned off, took 1 h 27 min for the route stage and 1 h 40 min for the ECO stage (a CI rehearsal ran beside it), whose router passes peaked at 28.0 GB and 32.6 GB, where run r11's peaked at 47.6 and 47.8 GB; a 48 GB machine without swap runs them (`runs/r12_make.rst`). Run r14, on a machine of this kind with 15 cores and no swap, took 4 h 44 min from a fresh clone with an empty `build/`: 3 h 25 min for the flow stages (detailed routing 1 h 3 min, the ECO stage 34 min), about 12 min for the views, 56 min for `signoff run` at 8 jobs and about 7 min for the project's checks, with 29.4 GB at most. Run r16, on the same machine, took up run r14's stages at the ECO stage: 71 min for the ECO stage, whose first round routes only the moved clock leaves (24 min of it), about 14 min for the finish, 10 min for the views, 41 min for `signoff run` at 8 jobs and about 10 min for the project's checks. Run r17, on the same machine, took 4 h 49 min from a fresh clone with an empty `build/`, in two starts (`runs/r17_make.rst`): 2 h 14 min through detailed routing (47 min 42 s of it), 79 min 39 s for the ECO stage with its slew round, about 11 min for the finish, 10 min for the views, 44 min for `signoff run` at 8 jobs and 9 min for the project's checks.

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
| `make leakage` | leakage of a database by power group at SS, TT and FF, one session a corner (a report) |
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
| `views/` | the Liberty models at SS and FF, written by `make views` (run r17) and compared with each run's own by the sign-off |
| `doc/` | specification, interface description, design review, integration notes |
| `runs/` | the runs table and a record of each run that decided something |

Four scripts in `flow/` are outside `make` and CI, kept for the runs that used them: `clock_slew_eco.tcl`, the clock-slew step that run r06 ran on run r05's globally routed database (commit a7628db); `cts_trial.tcl`, the tree-builder trials behind the clock tree's cluster settings (commit 2e31408); `gds_image.py`, which drew the GDS pictures of runs r06 to r12 (run r12's landed at commit 4d160ac); and `power_sources.tcl`, which writes the supply points of `signoff/srsc.toml` from a floorplan and runs again only when the outline changes.
