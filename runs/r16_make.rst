=====================================================================
r16 make signoff with the far registers of clock leaves moved
=====================================================================

Run r16 is ``SIGNOFF_CORES=8 SIGNOFF_RECORD=1 make signoff`` in a fresh ``git clone`` on 2026-12-25, on a machine of this kind (15 cores, 47 GB, no swap), whose ``build/`` (a link to a folder under ``/var/cache``) held run r14's stages.
Every stage up to detailed routing was up to date by its content stamp, since commit 8a64bf8 changes no input of those stages against run r14's commit d47b4c1: the make reported ``flow: synth is up to date`` through ``flow: route is up to date`` and started at the ECO stage, from run r14's routed and filled database.
Its flow is that of commit 8a64bf8: the ECO stage's first round moves the far registers of clock leaves and routes those leaves (``flow/clock_leaves.tcl``), and the finish stage leaves slew misses that no Vt swap mends to the sign-off.
The views, the sign-off and the project's checks ran on the files of commit 0f97caa, which commits the Liberty models that the run built.

Run r14's one miss
==================

Run r14's sign-off failed only on the clock-pin slew at TT: 16 of 15,276 register clock pins over 60 ps, up to 85.6 ps, all under the clock gate of spatial DFT slot 0, eight in each half (``runs/r14_make.rst``).
On run r14's routed database the leaf ``clknet_3_4_0`` of that gate's tree, in each half, drove its buffer's own neighbours and eight registers 55 to 88 µm away, while the leaf ``clknet_3_2_0`` of the same gate, at the same depth, had its buffer 10 to 26 µm from those eight (in ``g_half[1]``: a BUFx24 at (91.0, 138.0) µm, the eight registers at x 27.5 to 39.5 µm).
``flow/clock_leaves.tcl`` moves a register clock pin whose slew at SS exceeds 63 ps to the nearest leaf of the same gate and depth, if that leaf's buffer is at most half as far; a trial of it alone on run r14's ``5_3_fillcell.odb`` with the route stage's extraction moved exactly those 16 pins, and left no pin over 63 ps.

Two starts that stopped
=======================

Run r15, at commit 21ad0e3, moved the pins in the ECO stage's repair round itself, from 00:07 to 01:01.
The repair judged the two leaves on their extracted wires from before the move, so the leaf that had lost its far registers still read late; once routed it clocked ``u_spatial_dft.g_half[0].g_slot[0].g_first.settings[5]`` about 20 ps earlier, and its scan-chain path into the delay IDFT's late branch read -4.8 ps of hold at FF after the ECO stage:

::

    ECO: round 2, setup 0.7 ps, hold -4.8 ps (13.5 ps at SS, -4.8 ps at FF) on the extraction of the ECO's routed wires
    finish_vt: 51 drivers swapped to SLVT; 0 pins over the limit; setup 0.68 -> 3.12 ps, hold -4.79 -> -0.71 ps
    Error: density_fill.tcl, 18 finish_vt: timing fails after the swaps

Commit 4065f50 gives the move a round of its own ahead of the repair, and run r16 started at 01:07 with it.
Its ECO stage ended at setup -8.8 ps and hold -1.9 ps at FF, and its finish stage's swaps brought them to +5.09 and +2.23 ps, but three loads of ``net44054`` stayed over the slew limit on the ECO's extraction, and the stage stopped again at 02:22:

::

    finish_vt: place44046/A 321.56 ps (limit 320.00): place44055 is SLVT already
    Error: density_fill.tcl, 18 finish_vt: pins still over their slew limit: {place44046/A 320.00 321.80} {place44049/A 320.00 321.59} {place44053/A 320.00 320.97}

``net44054`` has 94 loads over 23 by 37 µm, driven by the BUFx24 ``place44055``, whose own output read 32.6 ps: the slew is the wire's, and no Vt swap mends it.
In run r14 the finish stage had found no pin over 304 ps, and its sign-off had read that net's worst load, ``place44046/A``, at 298.0 ps at FF.
Commit 8a64bf8 makes the finish stage list such pins and go on, so that the sign-off's electrical check judges them on its own extraction; the make was started again in the same clone at 02:36, with the ECO stage up to date.

Stages
======

================  ============  =============  ===================================================================
Step              Wall time     Peak memory    Result
================  ============  =============  ===================================================================
up to routing     \             \              up to date (run r14's stages)
ECO               70 min 42 s   23.4 GB        16 clock pins moved; 1,528 cells changed, 2,989 nets routed again; 0 violations
finish            about 14 min  7.0 GB         115 drivers swapped to SLVT; 3 pins over the slew limit listed
================  ============  =============  ===================================================================

The ECO stage's memory is the largest process that a sampler saw every 30 s (``ps``); the machine's use peaked at 32.8 GB.

ECO stage
=========

Round 1 read setup -14.66 ps and hold -14.64 ps on the route stage's extraction, as in run r14, and moved the 16 pins:

::

    clock_leaves: clknet_3_2_0_u_spatial_dft.g_half\[0\].g_slot\[0\].slot_clk now clocks 22 registers
    clock_leaves: clknet_3_2_0_u_spatial_dft.g_half\[1\].g_slot\[0\].slot_clk now clocks 22 registers
    clock_leaves: worst register clock slew 89.2 ps at SS; 16 pins moved, 0 over 63.0 ps stay
    ECO: round 1 moves clock pins only; 4 nets to route again, 4 of them with wires destroyed

The router took 24 min for those four nets (418, 19, 2, 2 and 0 violations in 516, 562, 191, 15 and 68 s), most of it in the pass over the whole die that each incremental routing makes.
Round 2 read setup -14.39 ps and hold -14.18 ps on the new wires, padded the delay IDFT's clock gate (``eco_clkpad_0``, branch at 580.4 ps at SS), resized 2 cells for setup and inserted 1,525 hold buffers; the routing of its 2,989 nets took 27 min (982, 302, 8 and 0 violations).
Round 3, on its own routed wires, gave the pad its SLVT twin and one port leaf its SLVT twin:

::

    ECO: round 3, setup -8.8 ps, hold -1.9 ps (13.8 ps at SS, -1.9 ps at FF) on the extraction of the ECO's routed wires
    ECO: done after round 3

Finish stage
============

The finish stage gave the delay IDFT's clock gate its SLVT twin for the 2 hold misses at FF (-1.85 ps, both into the padded branch), then took 113 cells on the setup paths to SLVT:

::

    finish_vt: 115 drivers swapped to SLVT; 3 pins over the limit; setup -8.85 -> 5.09 ps, hold -1.85 -> 2.23 ps
    finish_vt: pins still over their slew limit on the flow's extraction, left to the sign-off's electrical check: {place44046/A 320.00 321.80} {place44049/A 320.00 321.59} {place44053/A 320.00 320.97}

The port registers stood -9.7 to +16.8 ps from the mean arrival at SS on the flow's extraction.

Views
=====

``make -j 4 views VIEWS_THREADS=1`` ran from 02:50 to 03:00, and every view's own check passed, among them ``SDC COMPARE PASS`` on all six stand-alone SDCs (154 ports each) and ``SCAN PASS 8 chains of 1909 or 1910 flops``.
A watcher committed the two Liberty models when the picture step started (commit 0f97caa, at 03:00:38, with ``signoff/srsc.toml``'s note of their run) and pulled that commit into the run's clone before the ``signoff run`` step started, so that its ``rebuilt`` check compares them with the ones that this run built.

The output stream's drop
========================

The same query as in run r14, on run r16's final database with the flow's SPEF (``6_final.spef``), mode ``func``'s SDC and the timer's clear arcs turned on, at SS:

::

    380.0 1016.8 v input external delay
     21.6 1038.4 v rst_n (in)
    113.0 1190.6 ^ u_reset_sync.output_enable$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
     58.9 1392.1 v u_out_framer.u_output_gate.g_bit[27].u_and/Y (AND2x2_ASAP7_75t_R)
     52.8 1445.0 v output116/Y (BUFx2_ASAP7_75t_L)
          1448.6   data arrival time, m_axis_tdata[27]
             8.4   slack (MET) against the 1,882 ps bound less the 425 ps output budget

So the stream falls 410.2 ps after ``rst_n`` falls at its pin.

``make leakage`` on the final database: 1.774 mW at SS (0.742 mW of standard cells), 1.116 mW at TT and 1.085 mW at FF, the SRAMs at their one corner's 1.031 mW.

The sign-off
============

``signoff run -j 8 --record`` ran from 03:01 to 03:42 on the files of commit 0f97caa, and the project's checks after it to 03:52.
The restarted make took 1 h 16 min 2 s and exited with status 2:

::

    signoff: PASS flow
    signoff: PASS views
    signoff: PASS picture
    signoff: FAIL command (exit 1, log build/signoff/command.log)
    signoff: PASS fourstate
    signoff: PASS vt_mix
    signoff: PASS floorplan
    signoff: PASS scan_shift
    signoff: PASS clock
    SIGNOFF FAIL srsc (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, levels, faults, record

The two misses::

    fail slew/func/FF: 3 pins over; worst place44046/A 0.3218 ns (at most 0.32), place44049/A 0.3216 ns (at most 0.32)
    fail slew/shift/FF: 3 pins over; worst place44046/A 0.3218 ns (at most 0.32), place44049/A 0.3216 ns (at most 0.32)
    fail pending/slew/*/TT: nothing fails under the pending row srsc:clocks:slew/*/TT: remove the row

The clock-pin slew passed in both modes (``slew/func/TT: 56.792 ps (at most 60), u_delay_idft.lane[3].w64_multiply.u_w64.out_im[1]$_DFF_P_/CLK; 0 of 15276 pins over``), and ``clocks`` failed only on the row of ``signoff/pending`` that listed run r14's miss; the project's clock report read the same 56.8 ps at TT and passed.
The slew miss is the one that the finish stage listed, at the same three pins and within 0.1 ps of the flow's figures; it now stands in ``signoff/pending`` in place of the clock row.

=====================================  ==========================  ================================
Figure                                 r14 (sign-off at 91824dd)   r16 (sign-off at 0f97caa)
=====================================  ==========================  ================================
Setup, func, SS / TT / FF              +3.40 / +234.3 / +342.3 ps  +5.09 / +228.7 / +331.6 ps
Setup, shift, SS: setup / recovery     +6.64 / +1.330 ns           +6.64 / +1.331 ns
Hold, SS / TT / FF                     +10.93 / +15.38 / +2.18 ps  +11.31 / +15.65 / +2.23 ps
Port-register skew, SS / TT / FF       16.9 / 18.7 / 25.3 ps       16.8 / 18.9 / 25.4 ps
Clock-pin slew at TT                   85.6 ps (fails)             56.8 ps
Slew at SS / TT / FF                   301.9 / 290.9 / 298.0 ps    301.9 / 302.0 / 321.8 ps (fails)
Static drop, VSS / VDD                 1.23% / 1.14%               1.23% / 1.14%
Power at TT                            96.9 mW                     96.9 mW
Placed cells                           181,067                     181,034
LVS                                    0 of 181,885 nets open      0 of 181,852 nets open
=====================================  ==========================  ================================

The setup figures are the sign-off's register-to-register items; in mode ``shift`` its report figure (``setup_slack_shift_SS_ns``) also counts the recovery check of the synchronizer's clears from ``rst_n`` under the 5,000 ps bound, +1.331 ns here and +1.330 ns in run r14.
Run r14's record set its +6.64 ns item beside run r12's +1.368 ns, the report figure of that run, and called the difference unexplained; run r14's own report figure was +1.330 ns, so the shift figures did not move.
Every other check passed: the 12 bench runs on the RTL and, from four starts each, on the synthesised and final netlists, coverage (727 of 727 lines, 227 of 227 branches), mutants (28 of 30 and 19 of 20), equivalence, crossings, drc on 145 of 722 windows, lvs, routing, the grid and drop, and ``rebuilt`` on the models committed at 0f97caa.
``--record`` rewrote ``runs/signoff.csv`` with this run's figures.

Not run or not judged
=====================

* ``signoff run --release``: not run, since the sign-off fails.
* Why ``net44054`` reads 321.8 ps at FF here against 298.0 ps in run r14 was looked into only this far: in both final databases it has the same 94 pins, the same driver and loads at the same places and of the same cells, and its wire differs (wire segments by layer: M2 350 against 367, M3 190 against 174, M4 33 against 27), so one of the ECO stage's routings in run r16 routed it again; which one, and why, was not traced. The net lies at x 20 to 43 and y 73 to 110 µm; the two leaves that gained registers lie at x 17 to 40 and y 104 to 136 µm.
* The drop of the output stream after ``rst_n`` has no timing check (section The output stream's drop); the figure above is a query of the flow's extraction, not the sign-off's.
* The hold margin of +6 ps that the hand-off aims at is missed at FF (+2.23 ps): the delay IDFT's padded branch, balanced at SS, stands 27 ps late at FF, as in run r14.
* The commit that lands this record also changes a comment of ``constraints/srsc_flow.sdc``, an input of the synthesis, tree and ECO stages, so a ``make`` at main builds every stage again.
