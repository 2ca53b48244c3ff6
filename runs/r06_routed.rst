==========================================================
r06 first routed layout: detailed routing, GDS, sign-off
==========================================================

Run r06 takes r05's globally routed database (RTL and placement of commit 775d495, clock tree and global routing of af59623 with the pins of e34a48e, ``runs/r05_routed.rst``) to a routed layout, a GDS and the first whole sign-off run in both modes.
It ran in a work folder of its own (``build/r06``) with OpenROAD-flow-scripts' steps called one by one: the clock-slew step and global routing of commit 970b37d, detailed routing with 12 threads, the rest with 8.
It is not what ``make`` builds from a clean checkout, which builds the clock tree again from the placement with the SRAM repeater of commit e432a37; r06 reuses r05's tree and global-route repair to reach a routed layout in about five hours.

SRAM clock repeaters
====================

r05's tree drove each SRAM's clock pin (25 fF) from a buffer beside an upper tree buffer, through the whole wire to the macro.
``flow/clock_slew_eco.tcl`` with ``SRSC_CLOCK_MACROS_ONLY=1`` put a BUFx4 repeater at the macro's edge on each of the four worst, which took those SRAM clock pins from 139 to 357 ps of slew down to 79 to 102 ps at SS (placement parasitics, M5 clock wires).
A BUFx4 behind the slow wire is too weak for 60 ps; a larger repeater is left to the ECO stage.

The same step can also give slow clock nets copies of their buffer, one for each group of sinks.
Tried on r05's database, that moved the long wires to the nets above (75 nets over 55 ps at SS became 22, the worst upper net rose to 119 ps) and took the placement estimate of setup from +7.7 to -69.0 ps and of hold from -58.7 to -112.8 ps, so r06 does not use it.

The step read the constraints before estimating any wire load, and the register from which the port budgets count (the one nearest the mean clock arrival when the SDC is read) came out about 60 ps early on the global routes.
The input ports' hold budget was therefore about 60 ps short in the flow, and the repair below added 514 hold buffers on them (``u_in_framer.port_data``, -61 ps before repair).
Commit a7628db reads the constraints after the parasitics; sign-off reads its own constraints and is not affected, but the buffers stay in r06.

Global routing
==============

Global routing with the M2 and M3 adjustment of ``flow/grt_pre.tcl`` left no overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              843424        337092           39.97%             0 /  0 /  0
    M3             1533323        509037           33.20%             0 /  0 /  0
    M4             1718341        302320           17.59%             0 /  0 /  0
    M5             1798844        138528            7.70%             0 /  0 /  0
    M6             1285470         63511            4.94%             0 /  0 /  0
    M7             1320259          1454            0.11%             0 /  0 /  0
    Total          8499661       1351942           15.91%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1047412 um

Pin access took 12 minutes and the whole step 29, against 100 in r05, since the netlist had already been repaired on r05's global routes.
Repair (``TNS_END_PERCENT=20``, setup at SS, hold over both corners with the flow's 10 ps margin):

::

    [INFO RSZ-0094] Found 66 endpoints with setup violations.
           0* | ... |   -9.556 |      -59.2 |     -157.4 |     66 | u_power.square_im\[2\]\[27\]$_DFF_P_/D
        final | ... |    0.146 |        0.0 |        0.0 |      0 | u_power.total_power\[36\]$_DFF_PP_/D
    [INFO RSZ-0046] Found 341 endpoints with hold violations.
            0 | ... | -61.090 | -3624.426 | u_in_framer.port_data[57]$_DFF_P_/D
        final | ... |  10.016 |   0.000 | u_corner_turn.g_bank[2].u_set_a.u_macro/wd_in[11]
    [INFO RSZ-0032] Inserted 514 hold buffers.
    [INFO ANT-0002] Found 0 net violations.

Detailed routing
================

Detailed routing ran with 12 threads and was capped (``DETAILED_ROUTE_END_ITERATION=4``, which gives five passes), without the antenna round after it (``SKIP_ANTENNA_REPAIR_POST_DRT=1``), so that it would end in bounded time however many violations were left; the flow's own setting is the router's default of 64 passes and one antenna round.
Pin access took 11 minutes.
The first pass took 42 minutes, 7.4 hours of CPU time and a peak of 47.8 GB (the machine's whole memory and some of a 24 GB swap file), and left 34,649 violations, 17% fewer than r05's first pass with the old adjustment, still mostly the end-of-line keep-out on M2:

::

    [INFO DRT-0199]   Number of violations = 34649.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0      0    226      0    181      0     11      0      0
    EOL                  0      0   1852      0    186      0     92      0      7      0      0      0
    Metal Spacing      236      0    714      0   1452      0    242      0     64      0      3      0
    Recheck             39      0   6463      0   3649      0    733      0     73      0      6      0
    Short                0      1   1949     42    328     14    194     14    110      2     17      1
    eolKeepOut           0      0  14547      0    701      0    470      0     30      0      0      0
    Total wire length = 780327 um.

The second pass took 51 minutes and left 5,045:

::

    [INFO DRT-0199]   Number of violations = 5045.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0     66      0     27      0
    EOL                  0    510      0     33      0     12      0      3
    Metal Spacing       45    109      0    481      0     24      0      0
    Recheck             12    299      0    185      0     20      0      0
    Short                0    240      2     75      0     34      0      0
    eolKeepOut           0   2682      0    117      0     60      0      9

The third pass took 25 minutes and left 4,038; the fourth 12 minutes and left 159, and the fifth 2 minutes and left 8:

::

    [INFO DRT-0199]   Number of violations = 8.
    Viol/Layer          M2     M3
    Metal Spacing        0      1
    Short                1      0
    eolKeepOut           6      0
    [INFO DRT-0267] cpu time = 22:57:29, elapsed time = 02:11:42, memory = 42688.18 (MB), peak = 47806.86 (MB)
    [INFO ANT-0002] Found 0 net violations.
    Design area 33663 um^2 50% utilization.

The router's cap counts from its first pass, so ``DETAILED_ROUTE_END_ITERATION=4`` gave five passes.
The whole step took 2 hours 25 minutes, and 775,761 um of wire and 1,596,619 vias.
Fill took 1 minute (241,673 filler and decap cells), and the final report and the GDS 17 minutes.

Layout
======

.. image:: r06_routed.png

The die with the signal layers M2 to M7 (``flow/gds_image.py`` on the GDS, the kit's layer colours): the eight macros in their row, M4 and M5 over the macros carrying the write and read buses, and the dense M2 and M3 of the logic around them.

.. image:: r06_routed_window.png

A window of 30 by 15 um in the west logic region (spatial DFT), M1 to M4 with their vias.

Sign-off
========

``signoff run signoff/srsc.toml -D results=build/r06/results/asap7/srsc/base -j 12 --record`` at commit b644d09, on the routed database, its GDS and the synthesized netlist, in both modes (func and shift) at SS, TT and FF, on the one level ``srsc``.
The block is flat, so its own timing is the flat timing.

The run took 90 minutes and ended:

::

    FAIL  routing      3 of 7 items passed, 5362 s
            fail rules/Lef58EolKeepOut/M2: 6 in .../routing/violations.txt: _068188_ and net40723 at 126.630 146.952 um, ... and 3 more
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and net40723 at 126.713 146.324 um
            fail rules/Short/M2: 1 in .../routing/violations.txt: _030336_ and _030742_ at 323.262 73.053 um
            fail shorts: 1 shorts: _030336_ to _030742_ on M2 at 323.262 73.053 um
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=69214 core_area_um2=66822 cell_area_um2=22193 wire_length_um=7.7576e+05 power_mw=126.13 period_ns=0.941 setup_slack_ns=-0.017223 hold_slack_ns=-0.024823 timed_endpoints=63498 ...
    SIGNOFF FAIL srsc (not signed off): 22 passed; failed: routing, ir, lvs, slack, clocks; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing check's markers are the router's own 8 violations, at two places; the lvs short is one of them.
The run's pending list was still that of the unrouted layout, so its misses counted as failures; they are now listed in ``signoff/pending``, each with its figure, and ``runs/signoff.csv`` holds the run's figures for the next run's record check.

Checks that pass: design, bench (1,024 cycles a matrix, latency 1,084 cycles, no stall), coverage, mutants, gatesim (synthesized and final netlists), equiv, rtl, structure, crossings, placement, macros, grid, drc, corners, parasitics, electrical, power, sdc, constrained, exceptions and goals; lock passes against the locked limits.
The drc check ran the flow's deck on 145 of the die's 722 windows and left out 88,482 markers in the 16 rules that stock blocks break too, as the command does on this kit; lvs traced the GDS's metal to every pin with the SRAMs as black boxes.
antenna, frozen, rebuilt, levels, faults and record had nothing to judge (the kit has no antenna rules; nothing is frozen; no rebuilt view, hardened block or fault is listed; the record was written, not compared). The router's own antenna check found no violation.

Misses:

::

    OPEN  size         1 of 2 items passed, 179 s
            fail cells: 1.6025e+05 cells (at most 1.56e+05), buffers and ties aside; 104000 planned
    FAIL  lvs          6 of 7 items passed, 1368 s
            fail shorts: 1 shorts: _030336_ to _030742_
    FAIL  slack        35 of 42 items passed, 1614 s
            fail setup/func/SS: -0.017223 ns (at least 0), u_topk.beats[1][7]$_DFF_P_/QN to u_topk.entry_iq[1][38]$_DFF_P_/D; 61 of 31685 endpoints miss, by 0.382 ns in all
            fail hold/func/SS: -0.024823 ns (at least 0), u_delay_idft.tap_beam[3]$_DFF_P_/QN to u_topk.held_tag$_DFFE_PP_/SI; 40 of 31685 endpoints miss, by 0.4044 ns in all
            fail hold/func/TT: -0.016375 ns (at least 0), u_delay_idft.tap_beam[3]$_DFF_P_/QN to u_topk.held_tag$_DFFE_PP_/SI; 51 of 31685 endpoints miss, by 0.2686 ns in all
            fail hold/func/FF: -0.022059 ns (at least 0), u_corner_turn.g_bank[1].write_data[19]$_DFFE_PP_/QN to u_corner_turn.g_bank[1].u_set_a.u_macro/wd_in[19]; 362 of 31685 endpoints miss, by 2.191 ns in all
            fail hold/shift/SS, hold/shift/TT, hold/shift/FF: the same as in func
    FAIL  ir           0 of 2 items passed, 2241 s
            fail drop/VSS: 2.1436 % (at most 2), 15 mV at clkslew_2_0 (207.063, 135.54)
            fail drop/VDD: 2.0523 % (at most 2), 14.4 mV at clkbuf_5_8_0_u_delay_idft.lane[0].u_w16.clk (154.548, 113.67)
    FAIL  clocks       8 of 10 items passed, 2604 s
            fail slew/func/TT: 84.608 ps (at most 60), u_delay_idft.lane[0].w64_bypass.delay_re[0][42]$_DFF_P_/CLK; 1 of 15276 pins over
            fail slew/shift/TT: 84.608 ps (at most 60), u_delay_idft.lane[0].w64_bypass.delay_re[0][42]$_DFF_P_/CLK; 1 of 15276 pins over

Worst path of each mode and corner, from the sign-off's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

=====  ======  ==========  =============================================================================
Mode   Corner  Slack       Worst path
=====  ======  ==========  =============================================================================
func   SS      -17.2 ps    setup: u_topk.beats[1][7] to u_topk.entry_iq[1][38]
func   SS      -24.8 ps    hold: u_delay_idft.tap_beam[3] to u_topk.held_tag (scan link)
func   TT      +240.4 ps   setup: u_spatial_dft.g_half[1].g_slot[13].slot_data[4] to scan_out[0]
func   TT      -16.4 ps    hold: u_delay_idft.tap_beam[3] to u_topk.held_tag (scan link)
func   FF      +306.2 ps   setup: u_spatial_dft.g_half[1].g_slot[13].slot_data[4] to scan_out[0]
func   FF      -22.1 ps    hold: u_corner_turn.g_bank[1].write_data[19] to the SRAM's wd_in[19]
shift  SS      +1351.8 ps  setup: rst_n to u_reset_sync.sync_second (the shift period is 10 ns)
shift  SS      -24.8 ps    hold: u_delay_idft.tap_beam[3] to u_topk.held_tag
shift  TT      +1532.0 ps  setup: rst_n to u_reset_sync.sync_second
shift  TT      -16.4 ps    hold: u_delay_idft.tap_beam[3] to u_topk.held_tag
shift  FF      +1637.3 ps  setup: rst_n to u_reset_sync.sync_second
shift  FF      -22.1 ps    hold: u_corner_turn.g_bank[1].write_data[19] to the SRAM's wd_in[19]
=====  ======  ==========  =============================================================================

The hold misses at FF are SRAM write-data inputs, where the macro's Liberty asks for about 50 ps of hold. Those at SS and TT are led by a scan link from the delay IDFT to the top-K list (``u_delay_idft.tap_beam[3]`` to ``u_topk.held_tag``); the registers behind the delay IDFT's clock gate come about 24 ps before the free registers at SS on the routed clock (595 against 619 ps mean), which shortens such links.
The setup miss is inside the top-K list (``u_topk.beats`` to ``u_topk.entry_iq``), 17 ps short after extraction; its path has not been read further yet.

Own checks on the final database and netlist (logs in ``build/signoff/r06own``):

::

    FOURSTATE PASS: control outputs known after reset, 10 beats and 2 headers with known data
    VT MIX PASS: SLVT 3.1% of 182577 cells, at most 35.0%
    FLOORPLAN CHECK PASS
    SCAN PASS: 8 chains, 3852 shift cycles
    CLOCK PASS

The clock report (``make clock-report`` with the sign-off's extracted SPEF of each corner) gives the register latency (ps) and the largest clock-pin slew:

=====================  ============================  ============================  ============================
Registers              SS                            FF                            TT
=====================  ============================  ============================  ============================
All flops (15,276)     547.7 609.1 680.1, slew 97    311.0 338.7 386.5, slew 80    398.0 437.8 494.7, slew 85
Free flops (5,674)     568.5 619.4 680.1, slew 77    311.0 338.6 386.5, slew 52    405.1 441.2 494.7, slew 60
Delay IDFT gate        547.7 595.3 633.4, slew 97    311.4 336.9 368.5, slew 80    398.0 431.8 466.6, slew 85
SRAMs (8)              563.5 639.8 708.0, slew 101   313.0 352.2 394.9, slew 58    405.2 457.6 510.2, slew 72
Input registers (67)   +0.9 to +16.8 from the mean   -6.1 to +4.8                  -3.9 to +8.8
Output registers (54)  +4.5 to +40.1 from the mean   -2.9 to +12.2                 -0.3 to +21.5
=====================  ============================  ============================  ============================

The hand-off views were written from the final database, a session a corner (``flow/views.tcl``): ``srsc_slow.lib``, ``srsc_fast.lib`` and the abstract ``srsc.lef`` in ``build/r06/results/asap7/srsc/base/views``.

Next
====

- The ECO stage (``flow/eco.tcl``) on r06's routed database: hold buffers on the SRAM write data and the scan links, the top-K setup path, the one slow clock pin, a larger SRAM repeater, and the router again around the 8 violations.
- The drop is 0.14 points over next to the macro row: the straps there, or the feed points, are the next thing to read in the drop map.
- ``make`` from a clean checkout has run only through global placement (in CI); its clock tree differs from r06's (e432a37's repeater instead of r06's step on r05's tree).
