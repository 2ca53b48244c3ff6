=====================================================================
r10 make signoff from a fresh clone at cf6bb41
=====================================================================

Run r10 is ``SIGNOFF_CORES=12 SIGNOFF_RECORD=1 make signoff`` on a fresh ``git clone`` of commit cf6bb41 with an empty ``build/``, started at 14:02 on 2026-12-22 on a fresh machine of this kind (48.3 GB, 15 cores).
The machine has no swap; a 24 GB swap file was added by hand before the run, since runs r08 and r09 had needed up to 5.6 GB of it in the route and ECO stages (``dr_memory``).
A memory sampler logged the machine's used memory and swap every 20 s (``free -m``).

Stages
======

Wall times from the stages' content-keyed stamps; peak memory from ORFS's own lines (the router's own peak for route and ECO).

================  ============  ===========  =============================================================================================================================================
Stage             Wall time     Peak memory  Result
================  ============  ===========  =============================================================================================================================================
synth             2 min 33 s    2.6 GB       yosys 2 min 14 s
floorplan         1 min 3 s     1.5 GB       372.06 x 186.03 um
global_place      5 min 37 s    3.1 GB
place             3 min 21 s    1.9 GB
cts               14 min 23 s   4.1 GB       6 gate buffers, 40 clock buffers upsized, setup repair of 959 endpoints (13 buffers), 2,650 hold buffers; -0.72 / +7.10 ps after legalization
grt               25 min 46 s   5.9 GB       no overflow, 1,092,456 um; repair 1,361 s: 1,053 setup endpoints, 79 buffers, 1,349 hold buffers
route             51 min 1 s    47.6 GB      router 49 min 20 s, 0 violations after six passes, 0 antenna violations
eco               69 min 10 s   47.3 GB      setup -17.9 to -6.6 ps, hold -26.5 to +5.8 ps; whole block rerouted to 0 violations in eight passes
finish (cf6bb41)  stopped       -            finish_vt: setup -6.60 ps after the slew swaps, 'timing fails after the swaps'
finish (abc8102)  12 min 27 s       7.1 GB   35 cells to SLVT (2 slew drivers, 33 on 2 setup paths), setup -6.60 to +5.82 ps; final report, GDS
views             9 min 4 s     -            every view PASS; six stand-alone SDCs within 0.001 ps of constraints/ at 154 ports
signoff run       36 min 43 s        -            SIGNOFF PASS srsc, 28 checks passed, at 12 jobs
project checks    7 min 23 s        -            four-state, Vt mix, floorplan and scan shift pass; clock report fails at SS (+31.2 ps)
================  ============  ===========  =============================================================================================================================================

Clock tree
==========

The tree stage repeated the lines of cf6bb41's trial on run r09's tree: the port registers (138, with the scan-chain ends and the reset synchronizer) stood from -25.3 to +27.3 ps of their mean as built (the flow's estimate at SS), and the balancing lifted 2 port leaves, put 2 BUFx4 delay buffers ahead of 2 others and undid 5 changes that would have left their registers further from the mean, leaving no unloaded buffer.
Balanced and repaired, the port registers stood from -12.6 ps (``u_delay_idft.lane[1].w64_multiply.u_w64.common_low[20]``) to +26.9 ps (``u_reset_sync.sync_second``).
The tree's own report, as printed:

::

    Clock tree port registers as built: 138 port registers, mean 581.4 ps, earliest -25.3 ps (u_delay_idft.lane\[3\].w64_multiply.u_w64.out_im\[3\]$_DFF_P_), latest +27.3 ps (u_reset_sync.sync_second$_DFF_PN0_)
    Clock tree: port leaf clkbuf_3_2_0_u_spatial_dft.g_half\[1\].g_slot\[8\].slot_clk lifted (clkbuf_0_u_spatial_dft.g_half\[1\].g_slot\[8\].slot_clk), +19.8 to +13.2 ps
    Clock tree: port leaf clkbuf_leaf_359_u_delay_idft.lane\[0\].u_w16.clk delayed (clkpad_8), -22.0 to +9.1 ps
    Clock tree: port leaf clkbuf_leaf_261_u_delay_idft.lane\[0\].u_w16.clk delayed (clkpad_9), -25.2 to +5.8 ps
    Clock tree: port leaf clkbuf_3_0_0_u_spatial_dft.g_half\[1\].g_slot\[8\].slot_clk lifted (clkbuf_0_u_spatial_dft.g_half\[1\].g_slot\[8\].slot_clk), +62.5 to +20.3 ps
    Clock tree: 2 port leaf buffers fed from one level up, 2 delay buffers ahead of port leaves, 5 changes undone
    Clock tree port registers repaired: 138 port registers, mean 581.7 ps, earliest -12.6 ps (u_delay_idft.lane\[1\].w64_multiply.u_w64.common_low\[20\]$_DFF_P_), latest +26.9 ps (u_reset_sync.sync_second$_DFF_PN0_)

A weakness that these lines show: the first lift in the gated branch of ``u_spatial_dft.g_half[1].g_slot[8]`` made the branch's other leaves later, so that its other port leaf stood at +62.5 ps (at most +27.3 ps as built) before it was lifted in turn, and the branch's 64 registers ended at a mean of 643.6 ps against 598.2 ps as built (at most 658.6 ps, 77 ps after the port registers' mean). The lift hangs a leaf on the branch's root net, whose buffer then drives more load; the log gives the arrivals, not that cause, which was not traced further.
The rule that undoes a change looks only at the leaf that it changed, not at the leaves beside it, and the specification's skew budget holds only the port registers, so nothing in the flow judges that shift; the repair after the tree met setup with it.

Synthesis to placement took 13 minutes, with the same stage inputs as runs r07 to r09 (160,253 cells after synthesis); the clock tree's lines differ from r09's only from the port balancing on, as cf6bb41 intends.

Detailed routing
================

The route stage (12 threads, jemalloc preloaded) reached 0 violations at the router's own pass count, with 0 antenna violations.

======  ===========  ===========
Pass    Violations   Wall time
======  ===========  ===========
0       33,829       15 min 21 s
1       5,286        19 min 1 s
2       3,900        8 min 54 s
3       184          4 min 42 s
4       11           1 min 13 s
5       0            5 s
======  ===========  ===========

810,459 um of wire and 1,613,816 vias.
The router's peak was 47,570 MB, in the first pass.
The machine's used memory reached 48,256 MB of its 48,330 MB with nothing in swap, and 580 MB went to the swap file ten minutes later.

ECO stage
=========

On its own extraction of the routed block the ECO stage read setup -17.91 ps (TNS -29.16 ps, 6 endpoints) and hold -26.51 ps (515 endpoints), repaired setup to +0.64 ps by resizing 4 cells and hold to +10.0 ps with 297 hold buffers, legalized 503 new, moved or resized cells, and routed all 182,050 signal nets again from their global routes:

======  ===========  ===========
Pass    Violations   Wall time
======  ===========  ===========
0       33,684       16 min 27 s
1       5,264        25 min 18 s
2       4,110        12 min 37 s
3       122          4 min 38 s
4       16           55 s
5       5            6 s
6       5            3 s
7       0            16 s
======  ===========  ===========

The router took 1 h 0 min 26 s and peaked at 47,331 MB; the machine's used memory reached 47,908 MB with 5,455 MB in the swap file, which is where the second pass lost its time against r09's (15 min 55 s).
After the reroute the stage's extraction read setup -6.60 ps (TNS -6.93 ps) and hold +5.85 ps:

::

    ECO: the router ended with 0 violations
    ECO: after
    worst slack max -6.60
    worst slack min 5.85
    tns max -6.93
    ECO: setup -17.9 -> -6.6 ps, hold -26.5 -> 5.8 ps

The repair met setup on the old routes' extraction, and the new routes of the same nets came out slower on two paths (one of them launched by ``u_topk.entry_power[0][161]``, whose scan flop the finish stage then swapped); run r09's reroute had gone the other way (+2.48 ps).

Finish stage
============

At commit cf6bb41 the finish stage swapped the two slew drivers (``_298993_`` NOR2x1 at 371.2 ps and ``place46408`` BUFx6f at 337.4 ps on their loads, against 320 ps) and then stopped on its own setup check, as it must where timing fails:

::

    finish_vt: before, setup -6.60 ps, hold 5.85 ps
    finish_vt: 2 drivers swapped to SLVT; 0 pins over the limit; setup -6.60 -> -6.60 ps, hold 5.85 -> 5.85 ps
    Error: density_fill.tcl, 18 finish_vt: timing fails after the swaps

Commit abc8102 lets the finish stage mend such paths by the same Vt swaps (specification, section Finish stage).
``make signoff`` was started again in the same clone after a fast-forward to abc8102, and took over from the ECO stage's content-keyed stamp: synthesis to ECO are the stages above, and only the finish stage and what follows ran again.

::

    finish_vt: before, setup -6.60 ps, hold 5.85 ps
    finish_vt: round 1, 58 pins over 0.95 of their slew limit
    finish_vt: place42001/A 371.24 ps (limit 320.00): _298993_ NOR2x1_ASAP7_75t_R -> NOR2x1_ASAP7_75t_SL
    finish_vt: place46407/A 337.44 ps (limit 320.00): place46408 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
    finish_vt: round 2, 43 pins over 0.95 of their slew limit
    finish_vt: place46407/A 319.50 ps (limit 320.00): place46408 is SLVT already
    finish_vt: setup round 1, 2 endpoints within 3.0 ps, worst -6.60 ps, 37 cells on their paths
    finish_vt: setup round 2, 0 endpoints within 3.0 ps, worst 5.82 ps, 0 cells on their paths
    finish_vt: 33 cells on setup paths swapped to SLVT
    finish_vt: 35 drivers swapped to SLVT; 0 pins over the limit; setup -6.60 -> 5.82 ps, hold 5.85 -> 5.85 ps
    Took 141 seconds: source /work/release/flow/finish_vt.tcl

Sign-off
========

``make signoff`` at abc8102 took 1 h 5 min 37 s from the ECO stage's stamp (``/usr/bin/time``: 18.8 GB at most in one process, in the sign-off's tools).
``signoff run signoff/srsc.toml -j 12 --record`` gave **SIGNOFF PASS** for level ``srsc``, its last lines as printed:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 50 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 62 s
    PASS  bench        14 of 14 items passed, 63 s
    PASS  coverage     37 of 37 items passed, 82 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  placement    4 of 4 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 294 s
    PASS  mutants      2 of 2 items passed, 351 s
    PASS  gatesim      22 of 22 items passed, 542 s
    PASS  lvs          7 of 7 items passed, 730 s
    PASS  power        3 of 3 items passed, 839 s
    PASS  rtl          6 of 6 items passed, 899 s
    PASS  drc          3 of 3 items passed, 1119 s
    PASS  crossings    4 of 4 items passed, 1145 s
    PASS  electrical   13 of 13 items passed, 1241 s
    PASS  parasitics   3 of 3 items passed, 1242 s
    PASS  slack        42 of 42 items passed, 1244 s
    PASS  corners      11 of 11 items passed, 1244 s
    PASS  grid         7 of 7 items passed, 1263 s
    PASS  exceptions   3 of 3 items passed, 1628 s
    PASS  constrained  19 of 19 items passed, 1629 s
    PASS  sdc          20 of 20 items passed, 1629 s
    PASS  clocks       10 of 10 items passed, 1629 s
    PASS  macros       7 of 7 items passed, 1629 s
    PASS  ir           2 of 2 items passed, 1735 s
    PASS  routing      5 of 5 items passed, 2201 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS srsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, from ``report.json``: setup +5.8 ps at SS in func (+226.5 ps at TT, +290.9 ps at FF; +1.372 ns at SS in shift); hold +8.2 ps at SS, +11.0 ps at TT and +5.8 ps at FF in both modes; clock-pin slew at TT 51.7 ps at most over 15,276 register pins (limit 60); port-register skew 36.1 ps at SS (``u_out_framer.tap_word[14][8]``, against the sign-off's 47.05 ps), 26.0 ps at TT and 21.0 ps at FF; slew 319.5 ps at most at SS against 320 ps (``place46407/A``, the net whose driver the finish stage swapped); static drop 1.26% on VSS and 1.19% on VDD; 97.7 mW at TT on the workload with 1.13 mW of leakage and 9.0 mW in the clock network; 160,253 cells after synthesis and 182,229 placed (50.1% of the core); 811,281 um of wire, 1,617,674 vias, 0 router violations and 0 of 183,050 signal nets open; drc: 258 rules on 145 of the die's 722 windows, 0 violations; lvs: 0 shorts and 0 of 183,052 nets open.
The release clone was at abc8102, which lists no ``[[rebuilt]]`` view, so ``rebuilt`` was not applicable in this run; commit 232fdd2 commits the two Liberty models of this run's ``make views`` and lists them, and ``signoff run --only rebuilt`` on this run's views passed 2 of 2 items.
``--record`` wrote ``runs/signoff.csv`` from this run (19 figures), which the next run's ``record`` check compares with.

Project checks
==============

``scripts/signoff.sh`` ran the project's own checks on the final database after the sign-off command, with these verdicts:

::

    signoff: PASS command
    signoff: PASS fourstate
    signoff: PASS vt_mix
    signoff: PASS floorplan
    signoff: PASS scan_shift
    signoff: FAIL clock (exit 2, log build/signoff/clock.log)

- four-state: ``FOURSTATE PASS: control outputs known after reset, 10 beats and 2 headers with known data``.
- Vt mix: ``VT MIX PASS: SLVT 2.0% of 182229 cells, at most 35.0%``.
- floorplan and scan: ``FLOORPLAN CHECK PASS``, 8 chains of 1,909 or 1,910 flops (15,274 of 15,276 flops), 153 pins in the order of ``doc/pin_order.csv``, signals up to M7.
- scan shift: ``SCAN PASS: 8 chains, 3852 shift cycles``, every flop in place, on ``6_final.v``.
- clock report, on the sign-off's extraction at each corner in a session of its own:

::

    CLOCK corner=slow budget=port_skew group=input value=+15.9 limit=30.0 over=0 n=67 pin=u_in_framer.port_data[62]$_DFF_P_/CLK verdict=pass
    CLOCK corner=slow budget=port_skew group=output value=+31.2 limit=30.0 over=3 n=54 pin=u_out_framer.m_axis_tdata[32]$_SDFF_PN0_/CLK verdict=fail
    CLOCK corner=fast budget=port_skew group=output value=+9.6 limit=30.0 over=0 n=54 pin=u_out_framer.m_axis_tdata[32]$_SDFF_PN0_/CLK verdict=pass
    CLOCK corner=typical budget=port_skew group=output value=+16.8 limit=30.0 over=0 n=54 pin=u_out_framer.m_axis_tdata[32]$_SDFF_PN0_/CLK verdict=pass
    CLOCK corner=typical budget=clock_slew group=flops value=51.7 limit=60.0 over=0 n=15276 pin=u_reset_sync.hold_first$_DFF_P_/CLK verdict=pass
    CLOCK corner=typical budget=clock_slew group=sram value=31.0 limit=60.0 over=0 n=8 pin=u_corner_turn.g_bank[3].u_set_b.u_macro/clk verdict=pass
    CLOCK FAIL slow: port skew budget missed by the output registers, +31.2 ps from the mean arrival at u_out_framer.m_axis_tdata[32]$_SDFF_PN0_/CLK against 30 ps (3 of 54 registers over)

The report's port groups are the stream registers (67 input and 54 output); the sign-off's port registers (136) also hold the scan-chain ends, and its worst, ``u_out_framer.tap_word[14][8]`` at +36.1 ps, is over the specification's 30 ps too. That the report leaves the scan-chain ends out is a weakness of the report, listed in the ``clock_report`` row.
The gated branch of ``u_spatial_dft.g_half[1].g_slot[8]`` that the tree's lift moved (above) reads 597.1 to 656.3 ps at SS on extraction, the latest registers of the block, 73 ps after the mean.

Trial after the run: the output framer's leaf clock buffers
==============================================================

A Vt swap moves no wire, so the late output registers can be brought earlier on the routed database.
As a trial outside the flow (an OpenROAD session on r10's final database, not committed), the 35 leaf clock buffers that drive the output-stream registers and ``u_out_framer.tap_word[14]`` (all ``BUFx8_ASAP7_75t_R``) were swapped for their SLVT twins, and the project's clock report and a timing session per corner were run on the sign-off's extraction.
The timing session reproduced the sign-off's figures on the unchanged database exactly (+5.82 ps setup and +8.16 ps hold at SS, +5.85 ps hold at FF).

=============================================  =======================  =======================
Figure (sign-off's extraction)                 r10 final database       leaves swapped
=============================================  =======================  =======================
Output registers from the mean, SS             +7.2 to +31.2 ps (fail)  -11.6 to +7.2 ps (pass)
Output registers from the mean, FF             -7.2 to +9.6 ps          -13.6 to +0.5 ps
Setup at SS, func                              +5.82 ps                 -9.91 ps
Hold at SS / FF, func                          +8.16 / +5.85 ps         +4.35 / +2.48 ps
=============================================  =======================  =======================

The swap closes the skew budget at every corner, and costs setup on the paths that the output registers capture, which are now clocked about 20 ps earlier.
The next attempt at ``clock_report`` is therefore a finish-stage step that swaps only the leaves of registers over about +20 ps on the ECO stage's extraction, ahead of the setup swaps that then mend the paths into them, with hold checked at FF after both.

What r10 leaves
===============

- The specification's port-skew budget: 36.1 ps at SS by the sign-off, +31.2 ps by the project's clock report (``clock_report``).
- The route and ECO stages needed the hand-made swap file: 580 MB and 5,455 MB of it (``dr_memory``).
- The ECO stage's repair has no setup margin for its own rerouting; the finish stage's Vt swaps now take up what it leaves (33 cells here).
- The gated branch that one lift made 45 ps later, which nothing judges.
- ``signoff run signoff/srsc.toml --release -j 12`` on this run's results, from the release clone fast-forwarded to 232fdd2 (the committed Liberty models under ``[[rebuilt]]``), gave ``SIGNOFF PASS srsc: 30 passed; not applicable: frozen, antenna, levels, faults`` in 29 min, ``rebuilt`` (2 of 2) and ``record`` (21 of 21) among them; it does not count the project's own rows, which stay open.


