=====================================================================
r17 make signoff with the ECO stage's slew round
=====================================================================

Run r17 is ``SIGNOFF_CORES=8 SIGNOFF_RECORD=1 make signoff`` (``/usr/bin/time -v``) in a fresh ``git clone`` with an empty ``build/`` (a link to a folder under ``/var/cache``), on 2026-12-25, on a machine of this kind (15 cores, 47 GB, no swap).
It started at 04:45:41 at commit 885c18c.
Commit ce61eac added ``flow/eco_slew.tcl`` to the ECO stage's inputs in ``flow/flow.mk``, which the running make had already read, so the make was stopped at 06:59:29, when the route stage had written its stamp and the ECO stage had just begun, and started again at 06:59:47 at commit 597bd53 in the same clone: every stage up to detailed routing was up to date by its content stamp (no input of those stages changed between the two commits), and the ECO stage ran with main's input list.
Its flow is that of commit 597bd53. The views, the sign-off and the project's checks ran on the files of commit 3549eb6, which commits the Liberty models that the run built.

The stages through detailed routing repeat run r14's exactly: the synthesised netlist, the placed database, the tree stage's database and the route stage's filled database (``5_3_fillcell.odb``) have the same bytes as run r14's (the same MD5 sums), and the route stage's router ended its seven passes with 25,324, 5,764, 5,247, 198, 15, 1 and 0 violations, as in run r14.
The global routing stage's database differs in its bytes from run r14's while its log differs only in run times; what differs inside it was not looked into.

Stages
======

Times are each step's own (ORFS's line); the ECO stage's is the make's, from the restart to its stamp.

================  ============  =============  ===================================================================
Step              Wall time     Peak memory    Result
================  ============  =============  ===================================================================
synthesis         3 min 33 s    2.6 GB         166,937 cells with the macros, as in run r14
floorplan         1 min 23 s    1.5 GB         \
global place      8 min 20 s    3.1 GB         \
place             4 min 12 s    1.9 GB         \
clock tree        25 min 5 s    4.2 GB         \
global route      41 min 34 s   5.8 GB         \
detailed route    47 min 42 s   28.6 GB        0 violations after seven passes
ECO               79 min 39 s   28.6 GB        16 clock pins moved; 1,528 cells changed, 2,989 nets routed again; 2 drivers copied, 6 nets routed again; 0 violations
finish            about 11 min  7.0 GB         13 drivers swapped to SLVT; 0 pins over the slew limit
================  ============  =============  ===================================================================

The ECO stage's memory is the router's own largest figure in its log (``peak = 28623.62`` MB); the memory sampler of this run was stopped with the first start, so the machine's total in the ECO stage was not sampled.

ECO stage
=========

Rounds 1 and 2 repeat run r16's (``runs/r16_make.rst``): round 1 moved the 16 far clock pins of spatial DFT slot 0 and routed their four leaves (418, 19, 2, 2 and 0 violations), and round 2 padded the delay IDFT's clock gate, inserted 1,525 hold buffers and routed 2,989 nets (982, 302, 8 and 0 violations).
Round 3 made the clock trims on its own routed wires (the pad and one port leaf to SLVT), read the same figures as run r16's last round, and then copied the drivers of the two nets with pins over 95% of their slew limit (``flow/eco_slew.tcl``):

::

    ECO: round 3, setup -8.8 ps, hold -1.9 ps (13.8 ps at SS, -1.9 ps at FF) on the extraction of the ECO's routed wires
    ECO: slew place44046/A 321.6 ps (limit 320.0): place44055 (BUFx24_ASAP7_75t_SL) gets the copy eco_slew_0 at (37.4, 84.7) um for 49 of its 94 loads
    ECO: slew _208343_/B 311.3 ps (limit 320.0): place44066 (BUFx24_ASAP7_75t_L) gets the copy eco_slew_1 at (34.1, 131.3) um for 48 of its 81 loads
    ECO: round 3, 2 drivers copied for pins over 0.95 of their slew limit on the ECO's routed wires
    ECO: round 3, 2 cells new, moved or resized; 6 nets to route again (4 on those cells, 2 more whose pins changed), 4 of them with wires destroyed

The routing of those 6 nets took 17 min (190, 19 and 0 violations in 418, 434 and 139 s), nearly all of it the pass over the whole die that an incremental routing makes.
Round 4 only reported:

::

    ECO: round 4, setup 2.6 ps, hold -1.8 ps (13.5 ps at SS, -1.8 ps at FF) on the extraction of the ECO's routed wires
    ECO: done after round 4

Setup at SS went from -8.8 ps in round 3 to +2.6 ps in round 4, with the copies as the only change besides the trims made before round 3's figures; which paths gained was not traced.

Before the make, the slew round was tried by hand on run r16's routed ECO database: a first version that called ``repair_design`` at a 5% slew margin inserted one BUFx16f in series after ``place44066`` (80 of its 81 loads behind it) and left ``net44054`` as it was, which is why the stage copies drivers instead; the copy round of commit ce61eac, its routing, the reporting round and the finish stage, run by hand, gave the same lines as run r17, and ``signoff run --only electrical`` on that database passed every slew and capacitance item (commit 9285ee6).

Finish stage
============

::

    finish_vt: round 1, 0 pins over 0.95 of their slew limit
    finish_vt: clock gate u_delay_idft.u_clock_gate.u_icg ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_SL, hold 2.26 ps at worst
    finish_vt: 13 drivers swapped to SLVT; 0 pins over the limit; setup 2.55 -> 5.06 ps, hold -1.82 -> 2.26 ps

Run r16's finish stage swapped 115 drivers, 113 of them on setup paths that the copies have now made faster.

Views
=====

``make -j 4 views VIEWS_THREADS=1`` ran from 08:30 to 08:40, and every view's own check passed, among them ``SDC COMPARE PASS`` on all six stand-alone SDCs (154 ports each) and ``SCAN PASS 8 chains of 1909 or 1910 flops``.
A watcher committed the two Liberty models when the picture step started (commit 3549eb6, at 08:40:33, with ``signoff/srsc.toml``'s note of their run) and pulled that commit into the run's clone before the ``signoff run`` step started at 08:41, so that its ``rebuilt`` check compares them with the ones that this run built.

The output stream's drop
========================

The same query as in runs r14 and r16, on run r17's final database with the flow's SPEF (``6_final.spef``), mode ``func``'s SDC and the timer's clear arcs turned on, at SS:

::

    380.0 1017.0 v input external delay
     21.6 1038.6 v rst_n (in)
    113.0 1190.8 ^ u_reset_sync.output_enable$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
     58.9 1392.3 v u_out_framer.u_output_gate.g_bit[27].u_and/Y (AND2x2_ASAP7_75t_R)
     52.8 1445.2 v output116/Y (BUFx2_ASAP7_75t_L)
          1448.8   data arrival time, m_axis_tdata[27]
             8.2   slack (MET) against the 1,882 ps bound less the 425 ps output budget

So the stream falls 410.2 ps after ``rst_n`` falls at its pin, as in run r16.

``make leakage`` on the final database: 1.770 mW at SS (0.739 mW of standard cells), 1.116 mW at TT and 1.084 mW at FF, the SRAMs at their one corner's 1.031 mW.

The sign-off
============

``signoff run -j 8 --record`` ran from 08:41 to 09:26 on the files of commit 3549eb6, and the project's checks after it to 09:35.
The restarted make took 2 h 34 min 55 s and exited with status 0:

::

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

The slew items, run r16's miss::

    slew/func/SS: 0 pins over; worst place44620/A 0.3019 ns (at most 0.32)
    slew/func/TT: 0 pins over; worst place44620/A 0.291 ns (at most 0.32)
    slew/func/FF: 0 pins over; worst place44620/A 0.2977 ns (at most 0.32)

``signoff/pending`` is empty since commit 9285ee6, which removed run r16's slew row, so no pending row applied.

=====================================  ==========================  ================================
Figure                                 r16 (sign-off at 0f97caa)   r17 (sign-off at 3549eb6)
=====================================  ==========================  ================================
Setup, func, SS (register paths)       +5.09 ps                    +5.06 ps
Setup, func, TT / FF (register paths)  +228.7 / +331.6 ps          +255.6 / +363.4 ps
Setup, shift, SS: setup / recovery     +6.64 / +1.331 ns           +6.65 / +1.331 ns
Hold, SS / TT / FF                     +11.31 / +15.65 / +2.23 ps  +11.40 / +15.44 / +2.26 ps
Port-register skew, SS / TT / FF       16.8 / 18.9 / 25.4 ps       16.7 / 19.0 / 25.5 ps
Clock-pin slew at TT                   56.8 ps                     56.8 ps
Slew at SS / TT / FF                   301.9 / 302.0 / 321.8 ps    301.9 / 291.0 / 297.7 ps
Static drop, VSS / VDD                 1.23% / 1.14%               1.23% / 1.14%
Power at TT                            96.9 mW                     96.9 mW
Placed cells                           181,034                     181,036
SLVT cells                             1.7%                        1.6%
LVS                                    0 of 181,852 nets open      0 of 181,854 nets open
=====================================  ==========================  ================================

Every check passed: the 12 bench runs on the RTL and, from four starts each, on the synthesised and final netlists, coverage, mutants (28 of 30 and 19 of 20), equivalence, crossings, drc on 145 of 722 windows, lvs, routing, the grid and drop, the clocks, and ``rebuilt`` on the models committed at 3549eb6.
The project's clock report passed at every corner: port registers -9.7 to +16.7 ps from the mean at SS, -18.9 to +25.5 ps at FF and -15.4 to +19.0 ps at TT, clock-pin slew 56.8 ps at TT (64.8 ps at SS, which no limit judges).
``--record`` rewrote ``runs/signoff.csv`` with this run's figures.

Not run or not judged
=====================

* ``signoff run --release``: not run on run r17; release 1.1 waits for the hold margin below.
* The hold margin of +6 ps that the hand-off aims at is missed at FF (+2.26 ps): the delay IDFT's padded branch, balanced at SS, stands late at FF, as in runs r14 and r16.
* The drop of the output stream after ``rst_n`` has no timing check (section The output stream's drop); the figure above is a query of the flow's extraction, not the sign-off's.
* Which setup paths gained from the copies between the ECO stage's rounds 3 and 4 was not traced.
* The global routing stage's database differs in its bytes from run r14's with the same log; the cause was not looked into.
* The memory sampler stopped with the first start, so the machine's total in the ECO stage was not sampled.
