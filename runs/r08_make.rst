=====================================================================
r08 make from a clean build/ to sign-off
=====================================================================

Run r08 is ``make grt`` followed by ``SIGNOFF_RECORD=1 make signoff`` from an empty ``build/`` on a fresh machine (48 GB, 15 cores, no swap until a 24 GB swap file was added for safety at the start), in one session.
Synthesis to global routing ran at commit c87ad32, whose stage inputs are those of run r07 (28879c2 and the commits before it); ``make signoff`` took over from global routing's content-keyed stamp at commit 7f3c2d0, which adds jemalloc and 12 threads to the route and ECO stages (``flow/flow.mk``).
Every stage up to global routing repeated run r07 exactly: the same 160,253 cells after synthesis, the same clock-tree lines (6 gate buffers, 40 clock buffers upsized, 2,602 hold buffers, -0.72 / +7.10 ps) and the same global routes (1,091,921 um, 1,055 setup endpoints repaired to +0.088 ps, 1,354 hold buffers), so r07's analysis of those stages (``runs/r07_make.rst``) stands for r08.

Stages
======

Wall times from the stamps' times, peak memory from ORFS's own lines; the machine ran nothing else during synthesis to placement.

==============  =============  ================  ==============================================================
Stage           Wall time      Peak memory       Result
==============  =============  ================  ==============================================================
synth           5 min 43 s     2.6 GB            160,253 cells buffers and ties aside, as r07
floorplan       2 min 8 s      1.5 GB            372.06 x 186.03 um, 46.0%
global_place    11 min 10 s    3.1 GB            as r07
place           6 min 49 s     1.9 GB            as r07
cts             30 min 58 s    4.1 GB            setup -0.72 ps, hold +7.10 ps, 2,602 hold buffers, as r07
grt             64 min 34 s    5.9 GB            no overflow; repair took 57 min 25 s of it (setup -37.6 ps on 1,055 endpoints to +0.088 ps, 1,354 hold buffers)
route           1 h 48 min     47.6 GB           0 violations after six passes (below)
eco             2 h 11 min     48.9 GB           fourth run: whole block rerouted to 0, setup +6.23 ps, hold +5.36 ps (below)
finish          16 min 11 s    7.0 GB            fill step's copy, final report 14 min 14 s, GDS
signoff         67 min 11 s    -                 ``signoff run`` at 12 jobs; then views and the project's checks (below)
==============  =============  ================  ==============================================================

Synthesis, floorplan and global placement took 19 min 1 s on the idle machine, against 31 min 20 s in r07, which shared the machine with a CI rehearsal; the CI's own run of the same three stages took 29 min 24 s beside this run's global-routing repair.
The longest stage before routing is the repair on the global routes: 57 minutes of single-threaded ``repair_timing`` for 1,055 setup endpoints that the tree step had left at -0.72 ps and the global routes' estimate put at -37.6 ps.

Detailed routing
================

The route stage (``do-5_2_route`` with the fill and the final copies, 12 threads, jemalloc preloaded) took 1 h 48 min 46 s, of which the router took 1 h 45 min 31 s, and ended at 0 violations after six passes at the router's own pass count, with 0 antenna violations, so the antenna round did not route again.

======  ===========  ===========  ====================
Pass    Violations   Wall time    Peak memory so far
======  ===========  ===========  ====================
0       33,884       33 min 30 s  47.6 GB
1       5,314        43 min 6 s   47.6 GB
2       4,103        17 min 20 s  47.6 GB
3       185          9 min 42 s   47.6 GB
4       3            1 min 43 s   47.6 GB
5       0            under 1 min  47.6 GB
======  ===========  ===========  ====================

The routed design has 810,154 um of wire and 1,614,279 vias (r06: 775,761 um and 1,596,619 vias, 8 violations after five capped passes).
The first pass's violations by type and layer, as the router printed them:

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0      0    192      0    222      0     12      0      1
    EOL                  0      0   1739      0    171      0     89      0      6      0      2      0
    Metal Spacing      257      0    667      0   1463      0    266      0     79      0      3      0
    Recheck             25      0   6454      0   3723      0    798      0     88      0      3      0
    Short                0      4   1782     44    306     16    211     13    139      1      4      1
    eolKeepOut           0      0  13965      0    662      0    437      0     30      0      9      0

M2 still holds 24,607 of the 33,884, and its end-of-line keep-outs (13,965) are 4% fewer than r06's 14,547: padding every cell by a site in detailed placement did not thin M2 out in the first pass. The passes then ran as in r06 (5,314, 4,103 and 185 against 5,045, 4,038 and 159), and the router, no longer capped, reached 0 at its sixth pass, where r06 had been stopped after its fifth with 8.
So the router's time is set by the first two passes over the whole die, 76 of its 106 minutes.

Router memory
=============

Sampled every 20 s (resident size of ``openroad`` and the machine's used memory), the route stage's memory rises through each batch of workers and falls back to about 5 GB when the batch ends, since jemalloc now gives the freed memory back; glibc's allocator had kept it (r07: 44.6 GB at 80% of the first pass and no fall).
The peaks of the batches are not lower, though: 33.6 GB in the first phase of pass 0, 42.7 GB in its third and 47.6 GB (the router's own figure, ``peak = 47557.68 (MB)``) in its fourth, and 46.2 GB again in pass 1, when the machine's used memory reached 48.0 GB of its 48.3 GB and 0.8 GB went to the swap file.
A machine of this kind without swap would have had no room left at those peaks, so the ``dr_memory`` item stays open.

The reason is in the router's batching.
Each pass runs in four checkerboard phases, and each phase in batches of at most 1,024 workers (fixed in this release of the router); a worker covers 7 by 7 global-routing cells of 0.57 um with a 2 um margin, so this die has about 94 x 47 workers, some 1,100 a phase, and every worker of a batch keeps its data until the whole batch has routed.
The peak is therefore about 1,024 workers' data, some 42 MB each in the densest phase, whatever the thread count.
Two trials on the placed design's global routes (pre-clock-tree, 3 threads, jemalloc), run beside this stage and stopped when the machine's memory reached 40 GB, tested two ways to make a worker smaller:

=================================================  ===========  ===========  ======================================
Trial                                              at 10%       at 20%       Violations counted at 20%
=================================================  ===========  ===========  ======================================
M2 to M7 (the flow's layers)                       8.0 GB       13.6 GB      0
M2 to M6 only (global and detailed routing)        10.0 GB      15.6 GB      0
Global-routing cells of half the step (0.285 um)   7.3 GB       6.5 GB       7,995
=================================================  ===========  ===========  ======================================

Leaving out M7 made the memory larger, not smaller, so the routing grid's layer count is not what fills a worker.
Cells of half the step give workers a quarter of the routing area (56% with the margin), about 4,400 a phase, and batches of 1,024 that hold far less: the memory stayed near 7 GB through 20% of the pass, against 13.6 GB.
That trial also counted 7,995 violations at 20%, where the flow's grid counted none yet, and took 11 min 17 s to get there against 7 min 46 s, so its effect on the router's convergence and time is not known; it was stopped at 20%.
It is the next attempt at ``dr_memory``: the grid would be set in the route stage, after global routing, and judged on a whole route stage's peak, passes and time.

ECO stage
=========

``make signoff`` went on from the route stage's stamp into the ECO stage (``flow/eco.tcl``, 12 threads, jemalloc) at 18:02, its first run inside ``make``.
Its own extraction of the routed layout (the platform's via resistances, the SDC read after the parasitics), which gave the sign-off's figures on r06, and its repair:

::

    ECO: before
    worst slack max -13.56
    worst slack min -27.07
    tns max -31.48
    [INFO RSZ-0094] Found 8 endpoints with setup violations.
        final |       0 |       4 |        0 |      0 |     0 |    +0.0% |    0.821 |        0.0 |        0.0 |      0 | u_spatial_dft.stage1_im\[0\]\[48\]$_DFF_P_/D
    [INFO RSZ-0046] Found 558 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -27.071 | -373.932 | u_power.square_iq[10]$_DFF_P_/D
        final |       0 |     431 |            0 |    +0.1% |  10.029 |   0.000 | u_out_framer.tap_word[3][15]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 431 hold buffers.
    ECO: 1084 nets to route again

The setup misses were 8 endpoints in the spatial DFT, the output framer and the top-K list, cleared by 4 Vt swaps; the worst hold was in the power unit's squaring registers (``u_power.square_iq``), which the repair on the global routes had left at +10 ps; about 45 buffers took hold above 0 and the rest went to the 10 ps margin.
The repair took under 3 minutes. The stage then failed in its detailed routing:

* Its first pass, in the router's incremental mode over every worker of the die, counted 3,864,813 violations at its end (1,503,872 at 30%), where the route stage had ended at 0. It took 36 min 29 s, and its memory reached 47.4 GB resident with up to 9.5 GB more in the swap file.
* The router's connectivity check then printed 39,160 lines, most of them ``Error2: bp.y() >= ep.y()`` on zero-length segments, and ``Error: checkConnectivity break, net s_axis_tdata[52]``, and openroad ended with a segmentation fault (exit 139) at 18:48. ``make signoff`` stopped at the ECO stage, so the finish, the GDS, the views and the sign-off run did not run.

The violations covered the whole die, not the 1,084 nets and 431 new cells, so the incremental routing's reading of the routed wires is the first suspect, not the edits; the cause has not been found.
A diagnostic run then gave the route stage's routed database (``5_3_fillcell.odb``) to the router again with no edit at all, for one pass (``detailed_route -droute_end_iter 1``, 12 threads, jemalloc), to separate the two.
Its first pass ended at 431 violations, all metal spacing (217 on M1, 213 on M2, 1 on M3), against 3,864,813 in the ECO stage (132 against 1,503,872 at 30%), in 32 min 37 s and with a peak of 47.8 GB.
So reading and routing the routed wires again is not what floods the ECO's pass: one of its edits is (removing the fill, the incremental global routing around the 1,084 nets, the legalization of the 431 new buffers, or the wires destroyed), and finding which is the next step for ``eco_stage``.
The 431 spacing violations on an unchanged layout, and the incremental pass's peak near 48 GB even with nothing to route, are findings of their own for the same item and for ``dr_memory``.

ECO stage: the cause, and two more runs
=======================================

The cause of the flood is the stage's own extraction.
``extract_parasitics`` rewrites every routed wire of the database that it reads into the extractor's own order: a ``write_def`` of the route stage's ``5_3_fillcell.odb`` before and after it, in one session, differed on 4,091,068 lines, and the router's patches (``RECT`` shapes in the wires) fell from 291,198 to 158.
The ECO stage had extracted in the session that it then routed, and the router read those wires as broken, which gave the 3,864,813 violations, the zero-length segments of ``Error2: bp.y() >= ep.y()`` and the 10,517 broken nets of the first run; the diagnostic run, which did not extract, counted 431.
The stage now extracts in an openroad process of its own that writes only a SPEF (``flow/eco_extract.tcl``, commit f54f5f6), and writes its database before the report's extraction after the ECO, which also reads the written database in a process of its own.

Second run (``make eco`` at f54f5f6, 12 threads, jemalloc, 20:14 to 21:37): the extraction and the repair gave the first run's figures exactly (setup -13.56 ps, hold -27.07 ps, 4 Vt swaps and 431 hold buffers, 1,084 nets).
The router's first pass now counted 411 violations at 30% (1,503,872 before) and ended at 1,128, the second at 463, each in about 32 minutes over the whole die, with a peak of 47.3 GB (the router's figure) and up to 5.6 GB in the swap file:

::

    [INFO DRT-0199]   Number of violations = 1128.
    [INFO DRT-0267] cpu time = 06:07:03, elapsed time = 00:32:27, memory = 3464.65 (MB), peak = 47296.39 (MB)
    [INFO DRT-0199]   Number of violations = 463.
    [INFO DRT-0267] cpu time = 06:08:48, elapsed time = 00:32:47, memory = 4011.16 (MB), peak = 47296.39 (MB)
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_spatial_dft.g_half\[0\].g_slot\[10\].slot_data\[39\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_spatial_dft.g_product_row\[2\].g_product\[2\].g_w0.re_delayed\[11\]$_DFF_P_/SI does not have access point
    Error: eco.tcl, 128 DRT-1231

In its third pass, which visits only the workers with violations, the router stopped on two scan flops whose wires the stage had kept.
The stage's fallback for DRT-1231 looked for the pins in the error's text, which names none, so it gave up after 1 h 22 min.
In a trial that made the same edits and then ran ``pin_access`` alone, every signal pin of a standard cell had a preferred access point, these two flops' pins included, so what the router lacked in its third pass does not show in the database; why it lacked it is not known.
The stage now takes the nets of the cells beside every new, moved or resized cell as well (same row within 0.5 um, rows above and below), since a new neighbour changes which access points a cell can still use, and its fallback reads the pins from the router's log (commit 36afd11).

Third run (``make eco`` at 36afd11, 12 threads, jemalloc, from 22:02): the same extraction and repair (547 cells new, moved or resized, 1,084 nets), and with the neighbours 6,154 nets lost their wires (2,415 neighbouring cells), among them nets of many pins such as the clock leaves beside the new cells.
The router's first pass counted 12,519 violations (1,128 with the changed cells' nets alone) and its second 1,367, in 31 and 40 minutes; in its third pass it stopped again with DRT-1231, now only on ``u_spatial_dft.g_product_row[2].g_product[2].g_w0.re_delayed[11]$_DFF_P_/SI``, the pin that had stopped the second run too.
The fallback read the pin from the log, took the wires of its three routed nets (``_012661_``, ``u_spatial_dft.g_product_row[2].g_product[2].re[11]`` and ``_004688_``) and ran the router again from the stage's edited database, at 23:38:

::

    ECO: DRT-1231, 3 more nets to route again: _012661_ {u_spatial_dft.g_product_row\[2\].g_product\[2\].re\[11\]} _004688_

That routing counted 13,696, 2,526, 1,946, 1,176 and 1,160 violations in its first five passes (35 min 50 s, 32 min 23 s, 13 min 31 s, 7 min 57 s and 2 min 24 s), without a DRT-1231, and then ran its remaining 59 passes in no time at all with the count unchanged, ending at 1,160 (DRT's own report, ``reports/5_4_eco_drc.rpt``): 276 end-of-line keep-outs on M2 between signal nets, 241 rechecks on M2 and M3, 443 metal spacings, most of them on M1 and M2 between clock nets and the VDD or VSS rails, 56 shorts, and the rest end-of-line and cut spacings.
The whole routing took 1 h 32 min, the router's peak stayed 47.7 GB, and the machine's swap reached 12.8 GB (part of it while a 3-thread memory trial ran beside the second routing, stopped at once).
The stage then had no check on the router's count, so it went on: no antenna violation, fill, ``5_route.odb`` written, and the extraction after the ECO:

::

    ECO: after
    worst slack max 0.83
    worst slack min 5.41
    tns max 0.00
    ECO: setup -13.6 -> 0.8 ps, hold -27.1 -> 5.4 ps

``make eco`` took 3 h 9 min 21 s and wrote its stamp, so ``make`` counted a layout with 1,160 router violations as the ECO's result; no finish, GDS or sign-off ran from it.
The repair itself holds on the extracted layout after rerouting (setup +0.83 ps, hold +5.41 ps, from -13.56 and -27.07), so the repair is sound and the routing is what fails.

What follows from the three runs (commit c331482):

* Routing only the touched nets does not converge on this router: a routed database read again counts 431 violations on an unchanged layout, the router stopped twice on a pin whose wires it had kept, and once it had rerouted what it could, 59 passes changed nothing.
* The stage now destroys the wires of every signal net, keeps the global routes, and routes the whole block again as the route stage does (about 1 h 46 min and the route stage's peak memory at 12 threads), after a legalization that keeps the flow's one-site padding, which the ECO's own legalization had left out so that its new buffers abutted their neighbours.
* It stops with an error, writing no database, when the router ends with any violation, so ``make`` can no longer count a layout with router violations as the ECO's result. This check has not yet been seen to fail, since the stage has not run in this form.

Router memory: two more trials
==============================

Both on the grt stage's database of this run (``5_1_grt.odb``, the route stage's own input), first pass only, jemalloc, with the process's peak resident size sampled every 10 s; neither is part of the flow.

* The flow's grid at 3 threads, to see whether fewer threads lower the peak: run beside the ECO's second routing and stopped after 11 minutes, before 10% of the pass, when the machine ran short. It had reached 13.1 GB by then, where the route stage at 12 threads stood at 16.8 GB at 10%, so a quarter of the threads does not give anything like a quarter of the memory, as the batching explains.
* Global-routing cells of half the step (0.285 um) at 12 threads, the route stage's count, so that its figures compare with the route stage's own (16.8 GB at 10%, 29.1 GB at 20%, 6,400 violations at 30% after 7 min 42 s, first-phase peak 33.6 GB):

=====  ===========  ===========  ==========================
Pass   Elapsed      Violations   Peak resident so far
=====  ===========  ===========  ==========================
10%    4 min 22 s   3,671        24.7 GB
20%    8 min 42 s   9,051        24.7 GB
30%    14 min 55 s  17,850       28.2 GB
40%    20 min 20 s  22,849       29.0 GB
50%    26 min 40 s  30,934       32.7 GB
=====  ===========  ===========  ==========================

The first 10% ran beside the last step of a CI rehearsal; the rest had the machine to itself.
The route stage had reached 50% in 13 min 22 s with 11,469 violations.
The half step took twice the route stage's time for the same share of the pass and left nearly three times its violations, and its peak through half the pass (32.7 GB) is about the flow grid's first-phase peak (33.6 GB), so it saves next to nothing; the route stage's peak came in its fourth phase (47.6 GB), which this trial did not reach before it was stopped at 50% for the session's end.
It is not a fix for ``dr_memory``: it would lengthen the longest stage by about an hour with no clear saving and many more violations for the later passes to clear.

ECO stage: the whole block routed again
=======================================

Fourth run (``make eco`` at c331482, 12 threads, jemalloc, 02:13 to 04:25), from the route stage's stamp: the same extraction and repair as the runs before it (setup -13.56 ps on 8 endpoints, TNS -31.5 ps, hold -27.07 ps on 558 endpoints; 4 Vt swaps in 53 s, 431 hold buffers in 148 s), and a legalization with the flow's one-site padding that moved or placed 547 cells, all by the placer's first move, up to 6.5 um (575 um in all).
The stage then destroyed the wires of all 181,908 routed signal nets, kept their global routes (the router read 484,694 M1 and 470,949 M2 guides, against the route stage's 483,664 and 470,071), and routed the whole block again:

======  ===========  ===========  ====================
Pass    Violations   Wall time    Peak memory so far
======  ===========  ===========  ====================
0       33,860       36 min 11 s  47.8 GB
1       5,200        41 min 12 s  47.8 GB
2       4,099        21 min 0 s   47.8 GB
3       150          10 min 49 s  47.8 GB
4       7            3 min 15 s   47.8 GB
5       3            8 s          47.8 GB
6       3            8 s          47.8 GB
7       0            1 min 0 s    47.8 GB
======  ===========  ===========  ====================

The router took 1 h 53 min 50 s and ended at **0 violations** after eight passes at its own pass count, with 810,886 um of wire and 1,616,941 vias (route stage: 810,154 um and 1,614,279 vias); the antenna check found 0 net and 0 pin violations, so the antenna round did not route again, and the stage's check on the router's count let it write ``5_route.odb``.
The router's own peak was 47,756 MB and the process's maximum resident size 48.9 GB (``time -v``); the machine had 48.3 of its 48.3 GB in use at the peak and 5.4 GB in the swap file, sampled every 20 s (``dr_memory``).
The extraction of the written database in its own process then gave:

::

    ECO: the router ended with 0 violations
    [INFO DPL-0001] Placed 322244 filler instances.
    ECO: after
    worst slack max 6.23
    worst slack min 5.36
    tns max 0.00
    ECO: setup -13.6 -> 6.2 ps, hold -27.1 -> 5.4 ps

``make eco`` took 2 h 11 min 31 s and wrote its stamp.
The first pass had as many violations as the route stage's (33,860 against 33,884, by the same types and layers), so routing the whole block again costs the route stage's time once more: the ECO stage is now as long as detailed routing, and the closing make about 7 h 50 min.
Hold after rerouting (+5.36 ps in the flow's extraction) is under the 10 ps margin that the repair aims at, as in the third run (+5.41 ps), since the new wires differ from the old; the sign-off reads it with its own extraction (below).
The stage's check on the router's count has still not been seen to fail, since this run ended at 0; the third run (1,160 violations, before the check existed) is the case it guards against.

Sign-off
========

``SIGNOFF_CORES=12 SIGNOFF_RECORD=1 make signoff`` at commit 129f8e6, started at 04:25 by a script that waited for the fourth ECO run to end: ``make`` found every stage up to the ECO up to date by its content, ran the finish stage (16 min 11 s: the fill step's copy of ``5_route.odb``, the final report, the GDS) and then ``signoff run signoff/srsc.toml -j 12 --record`` (67 min 11 s), the views and the project's checks.
This is the first sign-off run on a layout that ``make`` built, from an empty ``build/`` (run r08's first session), resumed over three sessions from the stages' content-keyed stamps, with the ECO and finish stages run again where their inputs changed; the checkout was the working one, not a fresh clone.
The tool's own lines:

::

    FAIL  lvs          7 of 8 items passed, 1557 s
            fail pending/*: nothing fails under the pending row srsc:lvs: remove the row
    PASS  drc          3 of 3 items passed, 1791 s
    FAIL  electrical   11 of 13 items passed, 2139 s
            fail slew/func/SS: 8 pins over; worst place42001/A 0.3672 ns (at most 0.32), _298998_/A2 0.3611 ns (at most 0.32)
            fail slew/shift/SS: 8 pins over; worst place42001/A 0.3672 ns (at most 0.32), _298998_/A2 0.3611 ns (at most 0.32)
    FAIL  slack        42 of 43 items passed, 2147 s
            fail pending/*: nothing fails under the pending row srsc:slack: remove the row
    PASS  ir           2 of 2 items passed, 2328 s
    FAIL  clocks       10 of 11 items passed, 3195 s
            fail pending/*: nothing fails under the pending row srsc:clocks: remove the row
    FAIL  routing      5 of 6 items passed, 4026 s
            fail pending/*: nothing fails under the pending row srsc:routing: remove the row
    SIGNOFF FAIL srsc (not signed off): 23 passed; failed: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, lvs, slack and clocks fail only on their pending rows, which name misses that no longer occur: every item of theirs passes.
The figures, from the run's ``report.json``:

* Setup in func: +6.235 ps at SS (``u_spatial_dft.process_group[3]`` to ``u_spatial_dft.stage1_re[1][30]``), +252.6 ps at TT, +377.9 ps at FF; in shift +6.67 ns at SS.
* Hold: +8.26 ps at SS, +10.90 ps at TT, +5.36 ps at FF (``u_delay_idft.lane[1].w64_multiply.u_w64.out_im[12]`` to ``out_im[14]``, a scan link), the same in shift. The ECO stage's own extraction had given +6.23 and +5.36 ps, the same figures.
* Clocks: clock-pin slew at TT 48.9 ps at most (limit 60) at 15,276 register pins; port-register skew 42.9 ps at SS, 25.6 ps at TT and 20.3 ps at FF against the tool's 47.05 ps; mean arrival 583 ps at SS.
* Routing: 0 rule violations, 0 shorts, 0 of 182,994 nets open; lvs: 0 shorts, 0 of 182,996 nets open; drc: 258 rules run, clean.
* Static drop: 1.25% on VSS and 1.19% on VDD (at most 2%), with the SoC's feed points every 50 um and each SRAM at 3 mW.
* Power 97.7 mW at TT on the workload at 941 ps; 160,253 cells after synthesis, buffers and ties aside (at most 495,000); die 69,214 um2 (at most 69,215).
* Electrical: 8 input pins over the slow corner's 320 ps slew limit on two nets, in both modes: ``place42001/A`` (367.2 ps), ``_298998_/A2`` and ``_298994_/A2`` on net ``_082199_``, which a NOR2x1 in RVT drives over 85 um of wire to three loads, and five buffer inputs on ``net46407`` (up to 325.5 ps), which a BUFx6f in LVT drives to 71 loads. Neither net was touched by the ECO, whose repair looks at timing only. Capacitance and the other corners pass.

The electrical miss is mended at its cause in the finish stage (commit 2afb117, ``flow/finish_vt.tcl``): the driver of each net with a pin over 95% of its limit becomes its SLVT twin, which keeps the outline and pins, so no wire changes.
A trial of the fill step with that hook on this run's ``5_route.odb`` and the ECO's extraction (outside ``make``, in a work folder) swapped the two drivers and found no pin over the limit, with setup and hold unchanged:

::

    finish_vt: round 1, 50 pins over 0.95 of their slew limit
    finish_vt: place42001/A 367.18 ps (limit 320.00): _298993_ NOR2x1_ASAP7_75t_R -> NOR2x1_ASAP7_75t_SL
    finish_vt: place46407/A 325.49 ps (limit 320.00): place46408 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
    finish_vt: round 2, 3 pins over 0.95 of their slew limit
    finish_vt: place46407/A 306.87 ps (limit 320.00): place46408 is SLVT already
    finish_vt: 2 drivers swapped to SLVT; 0 pins over the limit; setup 6.23 -> 6.23 ps, hold 5.36 -> 5.36 ps

The flow's extraction read the same slews as the sign-off (367.18 and 325.49 ps), and the sign-off's own timer, given the same two swaps on this run's final database and its extraction, read 257.5 ps and 306.9 ps.
The first trial of the hook stopped with ``finish_vt: the timer listed no slew check``, since its report had been captured in a scope that lacked the report's count: the check against an empty report was seen to fail there. Its other stops (a driver with no faster twin, a pin still over its limit, timing failing after the swaps) have not been seen to fail.
The finish stage and the sign-off have not yet run in ``make`` with the hook; that is the next run (about 16 min, 67 min and the project's checks).

Second sign-off run, cut off
============================

``SIGNOFF_CORES=12 SIGNOFF_RECORD=1 make signoff`` at commit 8cd2ad2 (the finish stage's Vt swaps in) started at 05:54 on 2026-12-22 from the same ``build/``.
``make`` found every stage up to the ECO up to date by its content and ran the finish stage again, since its inputs had changed (19 min 14 s: the fill step's copy with the Vt swaps 4 min 7 s, the final report 13 min 40 s), then started ``signoff run signoff/srsc.toml -j 12 --record`` at 06:13.
The machine stopped about an hour later, inside that run and before its verdict, and its ``build/``, logs and report went with it.
No figure of this run is recorded, ``runs/signoff.csv`` stays from the first sign-off run, and the electrical fix has been read only by the trial above.
The next machine started with an empty ``build/``, so the next complete run starts again from synthesis.
